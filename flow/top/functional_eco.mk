# Functional ECO: an RTL change patched into the routed top

# The change is a patch in eco/ (ECO_PATCH=eco/NAME.patch), applied to a copy of rtl/. The ECO
# synthesises that copy with the top's settings, compares both netlists cone by cone, and patches
# the top's database after its threshold-voltage stage. The tile is not touched. Release 1.1 was
# built this way from release 1.0 with eco/a4_ring_request.patch, which rtl/ now holds.
FIX := $(TOP)_eco
FIX_BUILD := $(BUILD)/$(FIX)
FIX_ORFS := $(FIX_BUILD)/synth/orfs
FIX_ORFS_RESULTS := $(FIX_ORFS)/results/asap7/$(TOP)/base
FIX_BASE := $(TOP_BUILD)/vt/$(TOP).odb
FIX_CONFIG ?= signoff/$(FIX).toml
FIX_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RL]VT_SS_nldm_2*.lib*)
ECO_PATCH ?=
FIX_RTL := $(patsubst $(ROOT)/rtl/%,$(FIX_BUILD)/rtl/%,$(TOP_RTL))

# settings every stage of the patched top reads, as the top's own
$(FIX_BUILD)/%: export DESIGN_NAME := $(TOP)
$(FIX_BUILD)/%: export STAGE_SDC := $(TOP_SDC)
$(FIX_BUILD)/%: export FLOW_VT := $(TOP_VT)
$(FIX_BUILD)/%: export FLOW_CLOCK_VT := $(TOP_CLOCK_VT)
$(FIX_BUILD)/%: export FLOW_CORNERS := slow fast
$(FIX_BUILD)/%: export FLOW_SIGNAL_LAYERS := M2-M7
$(FIX_BUILD)/%: export FLOW_CLOCK_LAYERS := M4-M7
$(FIX_BUILD)/%: export TOP_TILE_LEF := $(TOP_TILE_VIEWS)/$(TILE).lef
$(FIX_BUILD)/%: export TOP_TILE_LIB_SLOW := $(TOP_TILE_VIEWS)/$(TILE)_ss.lib
$(FIX_BUILD)/%: export TOP_TILE_LIB_FAST := $(TOP_TILE_VIEWS)/$(TILE)_ff.lib
$(FIX_BUILD)/eco/$(TOP).odb $(FIX_BUILD)/final/$(TOP).odb: override THREADS := $(TOP_ROUTE_THREADS)

.PHONY: fix-synth fix-patch fix-eco fix-final fix-gds fix-signoff fix-routed-picture

fix-synth: $(FIX_BUILD)/synth/$(TOP).v
fix-patch: $(FIX_BUILD)/patch/$(TOP).patch
fix-eco: $(FIX_BUILD)/eco/$(TOP).odb
fix-final: $(FIX_BUILD)/final/$(TOP).odb
fix-gds: $(FIX_BUILD)/final/$(TOP).gds
fix-routed-picture: $(FIX_BUILD)/final/$(TOP).png

# the changed RTL
$(FIX_BUILD)/keys/rtl.key: FORCE
	@test -n "$(ECO_PATCH)" || { echo "functional ECO: name the change, ECO_PATCH=eco/NAME.patch"; exit 1; }
	$(call content_key,$(TOP_RTL) $(ROOT)/$(ECO_PATCH),)

$(FIX_BUILD)/rtl/copied: $(FIX_BUILD)/keys/rtl.key
	rm -rf $(FIX_BUILD)/rtl
	mkdir -p $(FIX_BUILD)/rtl
	cp $(ROOT)/rtl/*.sv $(FIX_BUILD)/rtl/
	patch -p1 --no-backup-if-mismatch -d $(FIX_BUILD) -i $(ROOT)/$(ECO_PATCH)
	touch $@

# keys of the patched top
$(FIX_BUILD)/keys/synth.key: $(FIX_BUILD)/rtl/copied FORCE
	$(call content_key,$(FIX_RTL) $(FLOW)/top/config.mk $(TOP_TILE_VIEWS)/$(TILE)_ss.lib,$(TOP_PERIOD) $(TOP_VT) $(TOP_DONT_USE) $(shell yosys -V))

$(FIX_BUILD)/keys/patch.key: $(FIX_BUILD)/keys/synth.key $(TOP_BUILD)/keys/synth.key FORCE
	$(call content_key,$(filter-out FORCE,$^) $(FLOW)/top/netlist_dump.tcl $(FLOW)/top/eco_patch.py $(TOP_SCRIPTS),$(FIX_LIBERTY))

$(FIX_BUILD)/keys/eco.key: $(FIX_BUILD)/keys/patch.key $(TOP_BUILD)/keys/vt.key FORCE
	$(call content_key,$(filter-out FORCE,$^) $(FLOW)/top/functional_eco.tcl $(FLOW)/top/eco_round.tcl $(TOP_SCRIPTS) $(ECO_COMMON) $(TOP_SDC),$(TOP_ROUTE_THREADS))

$(FIX_BUILD)/keys/final.key: $(FIX_BUILD)/keys/eco.key FORCE
	$(call content_key,$< $(FLOW)/top/finish.tcl $(TOP_SCRIPTS) $(FLOW)/common/finish.tcl $(TOP_SDC),)

$(FIX_BUILD)/keys/gds.key: $(FIX_BUILD)/keys/final.key FORCE
	$(call content_key,$< $(FLOW)/common/stream_gds.py $(FLOW)/top/wire_shapes.py $(TILE_BUILD)/final/$(TILE).gds,$(TILE_GDS_SETTINGS))

# synthesis of the fixed RTL with the release's settings
$(FIX_BUILD)/synth/$(TOP).v: $(FIX_BUILD)/keys/synth.key
	rm -rf $(FIX_ORFS)
	mkdir -p $(FIX_ORFS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FLOW)/top/config.mk WORK_HOME=$(FIX_ORFS) NUM_CORES=$(THREADS) \
	  TOP_RTL_FILES="$(FIX_RTL)" TOP_SDC=$(TOP_SDC) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  TOP_TILE_LIB=$(TOP_TILE_VIEWS)/$(TILE)_ss.lib \
	  $(FIX_ORFS_RESULTS)/1_2_yosys.v 2>&1 | tee $(@D)/synth.log
	cp $(FIX_ORFS)/reports/asap7/$(TOP)/base/synth_stat.txt $(@D)/synth_stat.txt
	cp $(FIX_ORFS_RESULTS)/1_2_yosys.v $@

# netlist patch: the cones that changed between the two synthesised netlists
$(FIX_BUILD)/patch/$(TOP).patch: $(FIX_BUILD)/keys/patch.key | $(FIX_BUILD)/synth/$(TOP).v $(TOP_BUILD)/synth/$(TOP).v
	mkdir -p $(@D)
	cd $(@D) && STAGE_INPUT=$(TOP_BUILD)/synth/$(TOP).v NETLIST_DUMP=$(@D)/base.dump \
	  $(OPENROAD) $(FLOW)/top/netlist_dump.tcl > $(@D)/dump_base.log 2>&1
	cd $(@D) && STAGE_INPUT=$(FIX_BUILD)/synth/$(TOP).v NETLIST_DUMP=$(@D)/changed.dump \
	  $(OPENROAD) $(FLOW)/top/netlist_dump.tcl > $(@D)/dump_changed.log 2>&1
	python3 $(FLOW)/top/eco_patch.py $(@D)/base.dump $(@D)/changed.dump $@.partial \
	  --liberty $(FIX_LIBERTY) 2>&1 | tee $(@D)/eco_patch.log
	mv $@.partial $@

# the patch on the routed top
$(FIX_BUILD)/eco/$(TOP).odb: export ECO_PATCH = $(FIX_BUILD)/patch/$(TOP).patch
$(FIX_BUILD)/eco/$(TOP).odb: $(FIX_BUILD)/keys/eco.key | $(FIX_BUILD)/patch/$(TOP).patch $(FIX_BASE)
	$(call openroad_stage,$(FLOW)/top/functional_eco.tcl,$(FIX_BASE))

# finish: fill, checks, database, DEF, netlist and SPEF
$(FIX_BUILD)/final/$(TOP).odb: $(FIX_BUILD)/keys/final.key | $(FIX_BUILD)/eco/$(TOP).odb
	$(call openroad_stage,$(FLOW)/top/finish.tcl,$(FIX_BUILD)/eco/$(TOP).odb)

# GDS, with the tiles' GDS, as the top's
$(FIX_BUILD)/final/$(TOP).gds: $(FIX_BUILD)/keys/gds.key | $(FIX_BUILD)/final/$(TOP).odb
	cd $(@D) && STAGE_INPUT=$(FIX_BUILD)/final/$(TOP).odb SHAPES=$(@D)/$(TOP)_wires.txt \
	  openroad -python -no_init -no_splash -exit $(FLOW)/top/wire_shapes.py 2>&1 | tee $(@D)/wire_shapes.log
	klayout -zz -r $(FLOW)/common/stream_gds.py -rd top=$(TOP) -rd def_file=$(FIX_BUILD)/final/$(TOP).def \
	  -rd tech=$(GDS_TECH) \
	  -rd lefs="$(GDS_LEFS) $(TOP_TILE_VIEWS)/$(TILE).lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef" \
	  -rd cells="$(GDS_CELLS)" -rd blocks=$(TILE_BUILD)/final/$(TILE).gds \
	  -rd black_boxes=fakeregfile_64x64 -rd shapes=$(@D)/$(TOP)_wires.txt -rd out=$@ 2>&1 | tee $(@D)/stream_gds.log

# picture of the patched top
$(FIX_BUILD)/final/$(TOP).png: $(FIX_BUILD)/final/$(TOP).gds
	klayout -zz -r $(FLOW)/common/routed_picture.py -rd gds=$< -rd out=$@

# signoff's full run on the patched top
# Its configuration holds the change's design files and a [frozen] table against FIX_BASE.
fix-signoff: fix-gds
	cd $(ROOT) && signoff run $(FIX_CONFIG) --out $(BUILD)/signoff/$(FIX)_full

# hand-off views of the patched top, checked as the top's
# Its Vt report reads the top before its Vt stage and after the patch.
.PHONY: fix-handoff
fix-handoff: fix-gds
	$(MAKE) --no-print-directory THREADS=$(THREADS) top-handoff HANDOFF_DIR=$(FIX_BUILD)/handoff \
	  HANDOFF_SOURCE=$(FIX_BUILD)/final/$(TOP).odb HANDOFF_SPEF=$(FIX_BUILD)/final/$(TOP).spef \
	  HANDOFF_NETLIST=$(FIX_BUILD)/final/$(TOP).v HANDOFF_GDS=$(FIX_BUILD)/final/$(TOP).gds \
	  HANDOFF_VT_INPUTS="$(TILE_BUILD)/eco/$(TILE).odb $(TILE_BUILD)/vt/$(TILE).odb $(TOP_BUILD)/swap/$(TOP).odb $(FIX_BUILD)/eco/$(TOP).odb"
