# Top level: synthesis, floorplan and placement

# top sources and settings
TOP := egcf_top
TOP_BUILD := $(BUILD)/$(TOP)
TOP_RTL ?= $(filter-out %/$(TILE).sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
TOP_SDC := $(ROOT)/constraints/$(TOP)_func.sdc
TOP_PERIOD = $(shell sed -n 's/^create_clock -name core_clk .*-period \([0-9.]*\).*/\1/p' $(TOP_SDC))
TOP_SCRIPTS := $(TILE_COMMON) $(FLOW)/top/top_stage.tcl
TOP_VT := RVT LVT
TOP_CLOCK_VT := SLVT
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# tile views
# The tile flow writes them once the tile is placed; TOP_TILE_VIEWS can point at other views.
TOP_TILE_VIEWS ?= $(TILE_BUILD)/views
TOP_TILE_FILES = $(TOP_TILE_VIEWS)/$(TILE).lef $(TOP_TILE_VIEWS)/$(TILE)_ss.lib $(TOP_TILE_VIEWS)/$(TILE)_ff.lib \
  $(TOP_TILE_VIEWS)/$(TILE)_ss.clock $(TOP_TILE_VIEWS)/$(TILE)_ff.clock

# settings every top stage reads
$(TOP_BUILD)/%: export DESIGN_NAME := $(TOP)
$(TOP_BUILD)/%: export STAGE_SDC := $(TOP_SDC)
$(TOP_BUILD)/%: export FLOW_VT := $(TOP_VT)
$(TOP_BUILD)/%: export FLOW_CLOCK_VT := $(TOP_CLOCK_VT)
$(TOP_BUILD)/%: export FLOW_CORNERS := slow fast
# Signals route on M2 to M7; M8 and M9 carry power only.
$(TOP_BUILD)/%: export FLOW_SIGNAL_LAYERS := M2-M7
$(TOP_BUILD)/%: export FLOW_CLOCK_LAYERS := M4-M7
$(TOP_BUILD)/%: export TOP_TILE_LEF := $(TOP_TILE_VIEWS)/$(TILE).lef
$(TOP_BUILD)/%: export TOP_TILE_LIB_SLOW := $(TOP_TILE_VIEWS)/$(TILE)_ss.lib
$(TOP_BUILD)/%: export TOP_TILE_LIB_FAST := $(TOP_TILE_VIEWS)/$(TILE)_ff.lib

.PHONY: top-synth top-floorplan top-place top-picture top-early clean-top

# thread counts
# Each stage runs on a fixed count, whatever THREADS says, so that it repeats exactly.
TOP_PLACE_THREADS := 4
TOP_ROUTE_THREADS := 8
TOP_VT_THREADS := 4
$(TOP_BUILD)/place/$(TOP).odb: override THREADS := $(TOP_PLACE_THREADS)

top-synth: $(TOP_BUILD)/synth/$(TOP).v
top-floorplan: $(TOP_BUILD)/pdn/$(TOP).odb
top-place: $(TOP_BUILD)/place/$(TOP).odb

# top keys
$(TOP_BUILD)/keys/synth.key: FORCE
	$(call content_key,$(TOP_RTL) $(FLOW)/top/config.mk $(TOP_TILE_VIEWS)/$(TILE)_ss.lib,$(TOP_PERIOD) $(TOP_VT) $(TOP_DONT_USE) $(shell yosys -V))

$(TOP_BUILD)/keys/floorplan.key: $(TOP_BUILD)/keys/synth.key FORCE
	$(call content_key,$< $(FLOW)/top/floorplan.tcl $(FLOW)/top/pins.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_TILE_FILES),$(FLOW_CORNERS) $(TOP_CLOCK_VT))

$(TOP_BUILD)/keys/scan.key: $(TOP_BUILD)/keys/floorplan.key FORCE
	$(call content_key,$< $(FLOW)/top/scan_swap.tcl $(TOP_SCRIPTS) $(TOP_SDC),)

$(TOP_BUILD)/keys/pdn.key: $(TOP_BUILD)/keys/scan.key FORCE
	$(call content_key,$< $(FLOW)/top/pdn.tcl $(TOP_SCRIPTS) $(TOP_SDC),)

$(TOP_BUILD)/keys/place.key: $(TOP_BUILD)/keys/pdn.key FORCE
	$(call content_key,$< $(FLOW)/top/place.tcl $(FLOW)/top/scan_stitch.tcl $(FLOW)/top/pins.tcl $(TOP_SCRIPTS) $(TOP_SDC),$(TOP_PLACE_THREADS))

# top synthesis
# The tile enters as a black box read from its slow Liberty.
TOP_ORFS := $(TOP_BUILD)/synth/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS)/results/asap7/$(TOP)/base

$(TOP_BUILD)/synth/$(TOP).v: $(TOP_BUILD)/keys/synth.key
	rm -rf $(TOP_ORFS)
	mkdir -p $(TOP_ORFS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FLOW)/top/config.mk WORK_HOME=$(TOP_ORFS) NUM_CORES=$(THREADS) \
	  TOP_RTL_FILES="$(TOP_RTL)" TOP_SDC=$(TOP_SDC) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  TOP_TILE_LIB=$(TOP_TILE_VIEWS)/$(TILE)_ss.lib \
	  $(TOP_ORFS_RESULTS)/1_2_yosys.v 2>&1 | tee $(@D)/synth.log
	cp $(TOP_ORFS)/reports/asap7/$(TOP)/base/synth_stat.txt $(@D)/synth_stat.txt
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@

# top floorplan, scan flops and power grid
$(TOP_BUILD)/floorplan/$(TOP).odb: $(TOP_BUILD)/keys/floorplan.key | $(TOP_BUILD)/synth/$(TOP).v
	$(call openroad_stage,$(FLOW)/top/floorplan.tcl,$(TOP_BUILD)/synth/$(TOP).v)

$(TOP_BUILD)/scan/$(TOP).odb: $(TOP_BUILD)/keys/scan.key | $(TOP_BUILD)/floorplan/$(TOP).odb
	$(call openroad_stage,$(FLOW)/top/scan_swap.tcl,$(TOP_BUILD)/floorplan/$(TOP).odb)

$(TOP_BUILD)/pdn/$(TOP).odb: $(TOP_BUILD)/keys/pdn.key | $(TOP_BUILD)/scan/$(TOP).odb
	$(call openroad_stage,$(FLOW)/top/pdn.tcl,$(TOP_BUILD)/scan/$(TOP).odb)

# top placement
$(TOP_BUILD)/place/$(TOP).odb: $(TOP_BUILD)/keys/place.key | $(TOP_BUILD)/pdn/$(TOP).odb
	$(call openroad_stage,$(FLOW)/top/place.tcl,$(TOP_BUILD)/pdn/$(TOP).odb)

# picture of the placed top
top-picture: $(TOP_BUILD)/place/$(TOP)_placed.png

$(TOP_BUILD)/place/$(TOP)_placed.png: $(TOP_BUILD)/place/$(TOP).odb $(FLOW)/top/picture.tcl $(FLOW)/top/picture.py
	STAGE_INPUT=$< PICTURE_BOXES=$(@D)/$(TOP)_boxes.txt $(OPENROAD) $(FLOW)/top/picture.tcl
	klayout -zz -r $(FLOW)/top/picture.py -rd boxes=$(@D)/$(TOP)_boxes.txt -rd out=$@

# signoff's early checks on the placed top
top-early: top-place
	signoff run signoff/$(TOP).toml --early $(TOP_BUILD)/place/$(TOP).odb

clean-top:
	rm -rf $(TOP_BUILD)

# Top level: clock tree, routing, repair, finish and GDS

TOP_SHIFT_SDC := $(ROOT)/constraints/$(TOP)_shift.sdc

.PHONY: top-cts top-route top-eco top-swap top-vt top-final top-gds top-routed-picture top-signoff top

top: top-gds
top-cts: $(TOP_BUILD)/cts/$(TOP).odb
top-route: $(TOP_BUILD)/route/$(TOP).odb
top-eco: $(TOP_BUILD)/eco/$(TOP).odb
top-swap: $(TOP_BUILD)/swap/$(TOP).odb
top-vt: $(TOP_BUILD)/vt/$(TOP).odb
top-final: $(TOP_BUILD)/final/$(TOP).odb
top-gds: $(TOP_BUILD)/final/$(TOP).gds
top-routed-picture: $(TOP_BUILD)/final/$(TOP).png

# top keys, continued
$(TOP_BUILD)/keys/cts.key: $(TOP_BUILD)/keys/place.key FORCE
	$(call content_key,$< $(FLOW)/top/cts.tcl $(FLOW)/top/clock_tree.tcl $(FLOW)/top/shift_hold.tcl $(TOP_SCRIPTS) $(CTS_COMMON) $(TOP_SDC) $(TOP_SHIFT_SDC),$(TOP_CLOCK_VT))

$(TOP_BUILD)/keys/route.key: $(TOP_BUILD)/keys/cts.key FORCE
	$(call content_key,$< $(FLOW)/top/route.tcl $(TOP_SCRIPTS) $(FLOW)/common/routing.tcl $(TOP_SDC),$(TOP_ROUTE_THREADS))

$(TOP_BUILD)/keys/eco.key: $(TOP_BUILD)/keys/route.key FORCE
	$(call content_key,$< $(FLOW)/top/eco.tcl $(FLOW)/top/eco_round.tcl $(TOP_SCRIPTS) $(ECO_COMMON) $(TOP_SDC),$(TOP_ROUTE_THREADS))

$(TOP_BUILD)/keys/swap.key: $(TOP_BUILD)/keys/eco.key FORCE
	$(call content_key,$< $(FLOW)/top/setup_swap.tcl $(TOP_SCRIPTS) $(ECO_COMMON) $(TOP_SDC),$(TOP_VT_THREADS))

$(TOP_BUILD)/keys/vt.key: $(TOP_BUILD)/keys/swap.key FORCE
	$(call content_key,$< $(VT_COMMON) $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_SHIFT_SDC),$(TOP_VT_THREADS))

$(TOP_BUILD)/keys/final.key: $(TOP_BUILD)/keys/vt.key FORCE
	$(call content_key,$< $(FLOW)/top/finish.tcl $(TOP_SCRIPTS) $(FLOW)/common/finish.tcl $(TOP_SDC),)

$(TOP_BUILD)/keys/gds.key: $(TOP_BUILD)/keys/final.key FORCE
	$(call content_key,$< $(FLOW)/common/stream_gds.py $(FLOW)/top/wire_shapes.py $(TILE_BUILD)/final/$(TILE).gds,$(TILE_GDS_SETTINGS))

# top clock tree
# The tree and the functional repair come first, then hold repair with the shift constraints.
$(TOP_BUILD)/cts/$(TOP)_tree.odb $(TOP_BUILD)/cts/$(TOP).odb: override THREADS := $(TOP_PLACE_THREADS)
$(TOP_BUILD)/route/$(TOP).odb $(TOP_BUILD)/eco/$(TOP).odb $(TOP_BUILD)/final/$(TOP).odb: override THREADS := $(TOP_ROUTE_THREADS)
$(TOP_BUILD)/vt/$(TOP).odb $(TOP_BUILD)/swap/$(TOP).odb: override THREADS := $(TOP_VT_THREADS)
$(TOP_BUILD)/cts/$(TOP)_tree.odb: $(TOP_BUILD)/keys/cts.key | $(TOP_BUILD)/place/$(TOP).odb
	$(call openroad_stage,$(FLOW)/top/cts.tcl,$(TOP_BUILD)/place/$(TOP).odb)

$(TOP_BUILD)/cts/$(TOP).odb: $(TOP_BUILD)/cts/$(TOP)_tree.odb
	cd $(@D) && STAGE_SDC=$(TOP_SHIFT_SDC) STAGE_INPUT=$< STAGE_OUTPUT=$@ STAGE_REPORTS=$(@D) \
	  $(OPENROAD) $(FLOW)/top/shift_hold.tcl 2>&1 | tee $(@D)/shift_hold.log

# top routing
$(TOP_BUILD)/route/$(TOP).odb: $(TOP_BUILD)/keys/route.key | $(TOP_BUILD)/cts/$(TOP).odb
	$(call openroad_stage,$(FLOW)/top/route.tcl,$(TOP_BUILD)/cts/$(TOP).odb)

# top timing repair on the routed database
$(TOP_BUILD)/eco/$(TOP).odb: $(TOP_BUILD)/keys/eco.key | $(TOP_BUILD)/route/$(TOP).odb
	$(call openroad_stage,$(FLOW)/top/eco.tcl,$(TOP_BUILD)/route/$(TOP).odb)

# top setup repair by threshold swaps, which keeps the routes
$(TOP_BUILD)/swap/$(TOP).odb: $(TOP_BUILD)/keys/swap.key | $(TOP_BUILD)/eco/$(TOP).odb
	$(call openroad_stage,$(FLOW)/top/setup_swap.tcl,$(TOP_BUILD)/eco/$(TOP).odb)

# top threshold-voltage recovery on the routed database
$(TOP_BUILD)/vt/$(TOP).odb: export STAGE_SHIFT_SDC := $(TOP_SHIFT_SDC)
$(TOP_BUILD)/vt/$(TOP).odb: $(TOP_BUILD)/keys/vt.key | $(TOP_BUILD)/swap/$(TOP).odb
	$(call openroad_stage,$(FLOW)/common/vt_recover.tcl,$(TOP_BUILD)/swap/$(TOP).odb)

# top finish: fill, checks, database, DEF, netlist and SPEF
$(TOP_BUILD)/final/$(TOP).odb: $(TOP_BUILD)/keys/final.key | $(TOP_BUILD)/vt/$(TOP).odb
	$(call openroad_stage,$(FLOW)/top/finish.tcl,$(TOP_BUILD)/vt/$(TOP).odb)

# top GDS
# The tiles enter as their own GDS. The register files are black boxes without a layout.
$(TOP_BUILD)/final/$(TOP).gds: $(TOP_BUILD)/keys/gds.key | $(TOP_BUILD)/final/$(TOP).odb
	cd $(@D) && STAGE_INPUT=$(TOP_BUILD)/final/$(TOP).odb SHAPES=$(@D)/$(TOP)_wires.txt \
	  openroad -python -no_init -no_splash -exit $(FLOW)/top/wire_shapes.py 2>&1 | tee $(@D)/wire_shapes.log
	klayout -zz -r $(FLOW)/common/stream_gds.py -rd top=$(TOP) -rd def_file=$(TOP_BUILD)/final/$(TOP).def \
	  -rd tech=$(GDS_TECH) \
	  -rd lefs="$(GDS_LEFS) $(TOP_TILE_VIEWS)/$(TILE).lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef" \
	  -rd cells="$(GDS_CELLS)" -rd blocks=$(TILE_BUILD)/final/$(TILE).gds \
	  -rd black_boxes=fakeregfile_64x64 -rd shapes=$(@D)/$(TOP)_wires.txt -rd out=$@ 2>&1 | tee $(@D)/stream_gds.log

# picture of the routed top
$(TOP_BUILD)/final/$(TOP).png: $(TOP_BUILD)/final/$(TOP).gds
	klayout -zz -r $(FLOW)/common/routed_picture.py -rd gds=$< -rd out=$@

# signoff's full run on the final top
top-signoff: top-gds
	cd $(ROOT) && signoff run signoff/$(TOP).toml --out $(BUILD)/signoff/$(TOP)_full

# flat timing of the top with the tiles' final netlists and SPEFs, per corner and mode
.PHONY: flat-timing
flat-timing: $(TOP_BUILD)/final/$(TOP).odb $(TILE_BUILD)/final/$(TILE).odb
	cd $(ROOT) && scripts/flat_timing.sh

# netlist and SPEF of the final top, written by its finish stage
$(TOP_BUILD)/final/$(TOP).v $(TOP_BUILD)/final/$(TOP).spef: $(TOP_BUILD)/final/$(TOP).odb
	@test -f $@ || { echo "$@ is missing: run make top-final again"; exit 1; }
