# Top level: synthesis, floorplan and placement

# top sources and settings
TOP := egcf_top
TOP_BUILD := $(BUILD)/$(TOP)
TOP_RTL ?= $(filter-out %/$(TILE).sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
TOP_SDC := $(ROOT)/constraints/$(TOP)_func.sdc
TOP_PERIOD = $(shell sed -n 's/^create_clock -name core_clk .*-period \([0-9.]*\).*/\1/p' $(TOP_SDC))
TOP_SCRIPTS := $(wildcard $(FLOW)/common/*.tcl) $(FLOW)/top/top_stage.tcl
TOP_VT := RVT LVT
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# tile views
# The tile flow writes them once the tile is placed; TOP_TILE_VIEWS can point at other views.
TOP_TILE_VIEWS ?= $(TILE_BUILD)/views
TOP_TILE_FILES = $(TOP_TILE_VIEWS)/$(TILE).lef $(TOP_TILE_VIEWS)/$(TILE)_ss.lib $(TOP_TILE_VIEWS)/$(TILE)_ff.lib

# settings every top stage reads
$(TOP_BUILD)/%: export DESIGN_NAME := $(TOP)
$(TOP_BUILD)/%: export STAGE_SDC := $(TOP_SDC)
$(TOP_BUILD)/%: export FLOW_VT := $(TOP_VT)
$(TOP_BUILD)/%: export FLOW_CORNERS := slow fast
# Signals route on M2 to M7; M8 and M9 carry power only.
$(TOP_BUILD)/%: export FLOW_SIGNAL_LAYERS := M2-M7
$(TOP_BUILD)/%: export FLOW_CLOCK_LAYERS := M4-M7
$(TOP_BUILD)/%: export TOP_TILE_LEF := $(TOP_TILE_VIEWS)/$(TILE).lef
$(TOP_BUILD)/%: export TOP_TILE_LIB_SLOW := $(TOP_TILE_VIEWS)/$(TILE)_ss.lib
$(TOP_BUILD)/%: export TOP_TILE_LIB_FAST := $(TOP_TILE_VIEWS)/$(TILE)_ff.lib

.PHONY: top-synth top-floorplan top-place top-picture top-early clean-top

top-synth: $(TOP_BUILD)/synth/$(TOP).v
top-floorplan: $(TOP_BUILD)/pdn/$(TOP).odb
top-place: $(TOP_BUILD)/place/$(TOP).odb

# top keys
$(TOP_BUILD)/keys/synth.key: FORCE
	$(call content_key,$(TOP_RTL) $(FLOW)/top/config.mk $(TOP_TILE_VIEWS)/$(TILE)_ss.lib,$(TOP_PERIOD) $(TOP_VT) $(TOP_DONT_USE) $(shell yosys -V))

$(TOP_BUILD)/keys/floorplan.key: $(TOP_BUILD)/keys/synth.key FORCE
	$(call content_key,$< $(FLOW)/top/floorplan.tcl $(FLOW)/top/pins.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_TILE_FILES),$(FLOW_CORNERS))

$(TOP_BUILD)/keys/scan.key: $(TOP_BUILD)/keys/floorplan.key FORCE
	$(call content_key,$< $(FLOW)/top/scan_swap.tcl $(TOP_SCRIPTS) $(TOP_SDC),)

$(TOP_BUILD)/keys/pdn.key: $(TOP_BUILD)/keys/scan.key FORCE
	$(call content_key,$< $(FLOW)/top/pdn.tcl $(TOP_SCRIPTS) $(TOP_SDC),)

$(TOP_BUILD)/keys/place.key: $(TOP_BUILD)/keys/pdn.key FORCE
	$(call content_key,$< $(FLOW)/top/place.tcl $(FLOW)/top/scan_stitch.tcl $(FLOW)/top/pins.tcl $(TOP_SCRIPTS) $(TOP_SDC),$(THREADS))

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
