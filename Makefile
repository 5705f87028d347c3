# RUACANA-EGCF build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := help
.SUFFIXES:

ROOT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD := $(ROOT)/build
FLOW := $(ROOT)/flow
THREADS ?= 8

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_DIR := $(FLOW)
# ABC hangs with a long temporary folder.
export TMPDIR := /tmp

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: help FORCE

help:
	@echo "tile-synth       synthesise egcf_tile (OpenROAD-flow-scripts)"
	@echo "tile-floorplan   outline, pins, taps, scan flops and power grid"
	@echo "tile-place       global placement, scan chains, repair, detailed placement"
	@echo "tile-cts         clock tree, then setup and hold repair in both modes"
	@echo "tile-route       global route with repair, then detailed route"
	@echo "tile-eco         timing repair on the routed tile, with extracted parasitics"
	@echo "tile-vt          threshold-voltage recovery: swaps to RVT where both modes keep their margins"
	@echo "tile-final       fill, final checks, database, DEF, netlist and SPEF"
	@echo "tile-gds         GDS of the final tile, streamed with KLayout"
	@echo "tile-views       LEF abstract and SS, FF and TT Liberty models of the final tile"
	@echo "tile-picture     picture of the placed tile, cells coloured by unit"
	@echo "tile-routed-picture  picture of the routed tile"
	@echo "tile-early       signoff's early checks on the placed tile"
	@echo "tile-signoff     signoff's full run on the final tile"
	@echo "ci-flow          the tile through placement, then its early checks"
	@echo "clean-tile       remove the tile's build folder"
	@echo "top-synth        synthesise egcf_top with the tile as a black box"
	@echo "top-floorplan    die, keep-out, tiles, register files, pins, scan flops and power grid"
	@echo "top-place        global placement, scan chains, repair, detailed placement"
	@echo "top-cts          clock tree with the tiles' and register files' taps, then repair in both modes"
	@echo "top-route        global route with repair, then detailed route"
	@echo "top-eco          timing repair on the routed top, with extracted parasitics"
	@echo "top-swap         setup repair on the routed top by swaps to the faster flavour, routes kept"
	@echo "top-vt           threshold-voltage recovery on the routed top"
	@echo "top-final        fill, final checks, database, DEF, netlist and SPEF"
	@echo "top-gds          GDS of the final top, with the tiles' GDS"
	@echo "top-signoff      signoff's full run on the final top"
	@echo "signoff          both levels from a clean checkout to GDS, their sign-off and every own check"
	@echo "top-handoff      hand-off views of the top: GDS, LEF, SS, TT and FF Liberty, netlist, SPEF, SDC, Vt report"
	@echo "flat-timing      timing of the top with the eight tiles' netlists and SPEFs, per corner and mode"
	@echo "tile-clock-slew  clock-path slew of the final tile against its constraints' limit, per corner and mode"
	@echo "top-clock-slew   clock-path slew of the final top against its constraints' limit, per corner and mode"
	@echo "clock-slew-self-test  the clock-path slew check on the final tile and on damaged copies of it"
	@echo "ci-top-floorplan the top through placement on views of the placed tile, then the floorplan check"
	@echo "floorplan-self-test  the floorplan check on the placed tile and top of CI and on damaged copies of each"
	@echo "formal-mutants   proofs and bounded checks of the mutants that the bench leaves, each beside a failing control"
	@echo "release-requests the bench's release_requests sweep alone at every place: ring requests against the end of each reset"
	@echo "bench-points     the relock and workload runs of the bench at four working points"
	@echo "tile-clock-report  clock arrival, tree cells, hold repair by stage and power by unit of the final tile"
	@echo "top-clock-report   the same report of the final top, with the tiles through their clock pins"
	@echo "clock-report-self-test  both reports' summaries on doctored inputs, each of which must fail"

# content keys
# A stage reruns when the content of what it reads changes, never for a
# date alone. Its key file holds a hash of its input files and settings and
# is rewritten only when that hash changes, and the stage's output depends
# on the key. Arguments: files, settings.
define content_key
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# OpenROAD stage writing the target database
# Arguments: script, input.
define openroad_stage
	@mkdir -p $(@D)
	cd $(@D) && STAGE_INPUT=$(2) STAGE_OUTPUT=$@ STAGE_REPORTS=$(@D) \
	  $(OPENROAD) $(1) 2>&1 | tee $(@D)/$(notdir $(basename $(1))).log
endef

# tile sources and settings
TILE := egcf_tile
TILE_BUILD := $(BUILD)/$(TILE)
TILE_JSON := $(ROOT)/designs/$(TILE).json
TILE_RTL ?= $(addprefix $(ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_JSON) 2>/dev/null))
TILE_SDC := $(ROOT)/constraints/$(TILE)_func.sdc
TILE_SHIFT_SDC := $(ROOT)/constraints/$(TILE)_shift.sdc
TILE_PERIOD = $(shell sed -n 's/^create_clock .*-period \([0-9.]*\).*/\1/p' $(TILE_SDC))
# Every stage of both levels sources the first list. The clock tree, shift
# hold, ECO and threshold-voltage stages of both levels share the others.
TILE_COMMON := $(addprefix $(FLOW)/common/,platform.tcl rc.tcl checks.tcl stage.tcl)
CTS_COMMON := $(addprefix $(FLOW)/common/,tree.tcl shift_hold.tcl shift_mode.tcl)
ECO_COMMON := $(addprefix $(FLOW)/common/,eco.tcl routing.tcl extract.tcl)
VT_COMMON := $(addprefix $(FLOW)/common/,vt_recover.tcl vt_timing.tcl vt_shift_check.tcl shift_mode.tcl extract.tcl)
TILE_VT := RVT LVT
TILE_CLOCK_VT := SLVT
# DFFHQx4 has no scan twin. The platform overwrites this list unless it is
# given on make's command line.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# settings every tile stage reads
$(TILE_BUILD)/%: export DESIGN_NAME := $(TILE)
$(TILE_BUILD)/%: export STAGE_SDC := $(TILE_SDC)
$(TILE_BUILD)/%: export FLOW_VT := $(TILE_VT)
$(TILE_BUILD)/%: export FLOW_CLOCK_VT := $(TILE_CLOCK_VT)
$(TILE_BUILD)/%: export FLOW_CORNERS := slow fast
# Signals route on M2 to M5, and M1 serves only for pin access.
$(TILE_BUILD)/%: export FLOW_SIGNAL_LAYERS := M2-M5
$(TILE_BUILD)/%: export FLOW_CLOCK_LAYERS := M4-M5

.PHONY: tile tile-synth tile-floorplan tile-place tile-cts tile-route tile-eco tile-vt tile-final tile-gds tile-views
.PHONY: tile-picture tile-routed-picture tile-early tile-signoff ci-flow clean-tile

tile: tile-views tile-gds
tile-synth: $(TILE_BUILD)/synth/$(TILE).v
tile-floorplan: $(TILE_BUILD)/pdn/$(TILE).odb
tile-place: $(TILE_BUILD)/place/$(TILE).odb
tile-cts: $(TILE_BUILD)/cts/$(TILE).odb
tile-route: $(TILE_BUILD)/route/$(TILE).odb
tile-eco: $(TILE_BUILD)/eco/$(TILE).odb
tile-vt: $(TILE_BUILD)/vt/$(TILE).odb
tile-final: $(TILE_BUILD)/final/$(TILE).odb
tile-gds: $(TILE_BUILD)/final/$(TILE).gds
tile-views: $(TILE_BUILD)/views/$(TILE).lef
tile-picture: $(TILE_BUILD)/place/$(TILE).png
tile-routed-picture: $(TILE_BUILD)/final/$(TILE).png

# tile keys
$(TILE_BUILD)/keys/synth.key: FORCE
	@test -n "$(TILE_RTL)" || { echo "no RTL files for $(TILE): $(TILE_JSON)"; exit 1; }
	$(call content_key,$(TILE_RTL) $(FLOW)/tile/config.mk,$(TILE_PERIOD) $(TILE_VT) $(TILE_DONT_USE) $(shell yosys -V))

$(TILE_BUILD)/keys/floorplan.key: $(TILE_BUILD)/keys/synth.key FORCE
	$(call content_key,$< $(FLOW)/tile/floorplan.tcl $(TILE_COMMON) $(TILE_SDC),$(FLOW_CORNERS) $(TILE_CLOCK_VT))

$(TILE_BUILD)/keys/scan.key: $(TILE_BUILD)/keys/floorplan.key FORCE
	$(call content_key,$< $(FLOW)/tile/scan_swap.tcl $(TILE_COMMON) $(TILE_SDC),)

$(TILE_BUILD)/keys/pdn.key: $(TILE_BUILD)/keys/scan.key FORCE
	$(call content_key,$< $(FLOW)/tile/pdn.tcl $(TILE_COMMON) $(TILE_SDC),)

$(TILE_BUILD)/keys/place.key: $(TILE_BUILD)/keys/pdn.key FORCE
	$(call content_key,$< $(FLOW)/tile/place.tcl $(TILE_COMMON) $(TILE_SDC),$(THREADS))

$(TILE_BUILD)/keys/cts.key: $(TILE_BUILD)/keys/place.key FORCE
	$(call content_key,$< $(FLOW)/tile/cts.tcl $(FLOW)/tile/shift_hold.tcl $(TILE_COMMON) $(CTS_COMMON) $(TILE_SDC) $(TILE_SHIFT_SDC),$(TILE_CLOCK_VT))

$(TILE_BUILD)/keys/route.key: $(TILE_BUILD)/keys/cts.key FORCE
	$(call content_key,$< $(FLOW)/tile/route.tcl $(TILE_COMMON) $(FLOW)/common/routing.tcl $(TILE_SDC),$(THREADS))

$(TILE_BUILD)/keys/eco.key: $(TILE_BUILD)/keys/route.key FORCE
	$(call content_key,$< $(FLOW)/tile/eco.tcl $(TILE_COMMON) $(ECO_COMMON) $(TILE_SDC),$(THREADS))

$(TILE_BUILD)/keys/vt.key: $(TILE_BUILD)/keys/eco.key FORCE
	$(call content_key,$< $(VT_COMMON) $(TILE_COMMON) $(TILE_SDC) $(TILE_SHIFT_SDC),$(THREADS))

$(TILE_BUILD)/keys/final.key: $(TILE_BUILD)/keys/vt.key FORCE
	$(call content_key,$< $(FLOW)/tile/finish.tcl $(TILE_COMMON) $(FLOW)/common/finish.tcl $(TILE_SDC),)

$(TILE_BUILD)/keys/gds.key: $(TILE_BUILD)/keys/final.key FORCE
	$(call content_key,$< $(FLOW)/common/stream_gds.py,$(TILE_GDS_SETTINGS))

$(TILE_BUILD)/keys/views.key: $(TILE_BUILD)/keys/final.key FORCE
	$(call content_key,$< $(FLOW)/tile/views.tcl $(TILE_COMMON) $(TILE_SDC),)

# tile synthesis
TILE_ORFS := $(TILE_BUILD)/synth/orfs
TILE_ORFS_RESULTS := $(TILE_ORFS)/results/asap7/$(TILE)/base

$(TILE_BUILD)/synth/$(TILE).v: $(TILE_BUILD)/keys/synth.key
	rm -rf $(TILE_ORFS)
	mkdir -p $(TILE_ORFS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FLOW)/tile/config.mk WORK_HOME=$(TILE_ORFS) NUM_CORES=$(THREADS) \
	  TILE_RTL_FILES="$(TILE_RTL)" TILE_SDC=$(TILE_SDC) DONT_USE_CELLS="$(TILE_DONT_USE)" \
	  synth 2>&1 | tee $(@D)/synth.log
	cp $(TILE_ORFS)/reports/asap7/$(TILE)/base/synth_stat.txt $(@D)/synth_stat.txt
	cp $(TILE_ORFS_RESULTS)/1_2_yosys.v $@

# tile floorplan, scan flops and power grid
$(TILE_BUILD)/floorplan/$(TILE).odb: $(TILE_BUILD)/keys/floorplan.key | $(TILE_BUILD)/synth/$(TILE).v
	$(call openroad_stage,$(FLOW)/tile/floorplan.tcl,$(TILE_BUILD)/synth/$(TILE).v)

$(TILE_BUILD)/scan/$(TILE).odb: $(TILE_BUILD)/keys/scan.key | $(TILE_BUILD)/floorplan/$(TILE).odb
	$(call openroad_stage,$(FLOW)/tile/scan_swap.tcl,$(TILE_BUILD)/floorplan/$(TILE).odb)

$(TILE_BUILD)/pdn/$(TILE).odb: $(TILE_BUILD)/keys/pdn.key | $(TILE_BUILD)/scan/$(TILE).odb
	$(call openroad_stage,$(FLOW)/tile/pdn.tcl,$(TILE_BUILD)/scan/$(TILE).odb)

# tile placement
$(TILE_BUILD)/place/$(TILE).odb: $(TILE_BUILD)/keys/place.key | $(TILE_BUILD)/pdn/$(TILE).odb
	$(call openroad_stage,$(FLOW)/tile/place.tcl,$(TILE_BUILD)/pdn/$(TILE).odb)

# tile clock tree
# The tree and the functional repair come first, then hold repair with the
# shift constraints, which time the scan paths.
$(TILE_BUILD)/cts/$(TILE)_tree.odb: $(TILE_BUILD)/keys/cts.key | $(TILE_BUILD)/place/$(TILE).odb
	$(call openroad_stage,$(FLOW)/tile/cts.tcl,$(TILE_BUILD)/place/$(TILE).odb)

$(TILE_BUILD)/cts/$(TILE).odb: $(TILE_BUILD)/cts/$(TILE)_tree.odb
	cd $(@D) && STAGE_SDC=$(TILE_SHIFT_SDC) STAGE_INPUT=$< STAGE_OUTPUT=$@ STAGE_REPORTS=$(@D) \
	  $(OPENROAD) $(FLOW)/tile/shift_hold.tcl 2>&1 | tee $(@D)/shift_hold.log

# tile routing
$(TILE_BUILD)/route/$(TILE).odb: $(TILE_BUILD)/keys/route.key | $(TILE_BUILD)/cts/$(TILE).odb
	$(call openroad_stage,$(FLOW)/tile/route.tcl,$(TILE_BUILD)/cts/$(TILE).odb)

# tile timing repair on the routed database
$(TILE_BUILD)/eco/$(TILE).odb: $(TILE_BUILD)/keys/eco.key | $(TILE_BUILD)/route/$(TILE).odb
	$(call openroad_stage,$(FLOW)/tile/eco.tcl,$(TILE_BUILD)/route/$(TILE).odb)

# tile threshold-voltage recovery on the routed database
# Swaps keep every route, and both modes are checked after them.
$(TILE_BUILD)/vt/$(TILE).odb: export STAGE_SHIFT_SDC := $(TILE_SHIFT_SDC)
$(TILE_BUILD)/vt/$(TILE).odb: $(TILE_BUILD)/keys/vt.key | $(TILE_BUILD)/eco/$(TILE).odb
	$(call openroad_stage,$(FLOW)/common/vt_recover.tcl,$(TILE_BUILD)/eco/$(TILE).odb)

# tile finish: fill, checks, database, DEF, netlist and SPEF
$(TILE_BUILD)/final/$(TILE).odb: $(TILE_BUILD)/keys/final.key | $(TILE_BUILD)/vt/$(TILE).odb
	$(call openroad_stage,$(FLOW)/tile/finish.tcl,$(TILE_BUILD)/vt/$(TILE).odb)

# tile GDS
# The platform's technology file gives the layer map. Cells stay instances of
# the kit's layouts, and the LEF paths are absolute so that no via is lost.
# Every flavour's cells are named, since the clock trees use one that the logic does not.
GDS_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
GDS_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
GDS_CELLS := $(foreach tag,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
TILE_GDS_SETTINGS = $(GDS_TECH) $(GDS_LEFS) $(GDS_CELLS)

$(TILE_BUILD)/final/$(TILE).gds: $(TILE_BUILD)/keys/gds.key | $(TILE_BUILD)/final/$(TILE).odb
	klayout -zz -r $(FLOW)/common/stream_gds.py -rd top=$(TILE) -rd def_file=$(TILE_BUILD)/final/$(TILE).def \
	  -rd tech=$(GDS_TECH) -rd lefs="$(GDS_LEFS)" \
	  -rd cells="$(GDS_CELLS)" -rd out=$@ 2>&1 | tee $(@D)/stream_gds.log

# tile views, one corner a session
# They come from the final database with its extracted parasitics and the
# propagated clock, so the models carry the tree's latency.
TILE_VIEW_SOURCE := $(TILE_BUILD)/final/$(TILE).odb
TILE_VIEW_SPEF := $(TILE_BUILD)/final/$(TILE).spef
TILE_VIEWS := $(TILE_BUILD)/views/$(TILE).lef $(TILE_BUILD)/views/$(TILE)_ss.lib $(TILE_BUILD)/views/$(TILE)_ff.lib \
  $(TILE_BUILD)/views/$(TILE)_tt.lib $(TILE_BUILD)/views/$(TILE)_ss.clock $(TILE_BUILD)/views/$(TILE)_ff.clock

$(TILE_VIEWS) &: $(TILE_BUILD)/keys/views.key | $(TILE_VIEW_SOURCE)
	mkdir -p $(TILE_BUILD)/views
	cd $(TILE_BUILD)/views && FLOW_CORNERS=slow STAGE_INPUT=$(TILE_VIEW_SOURCE) STAGE_REPORTS=$(TILE_BUILD)/views \
	  STAGE_SPEF=$(TILE_VIEW_SPEF) STAGE_CLOCK_TREE=built \
	  VIEW_LIBRARY=$(TILE)_ss VIEW_LIB=$(TILE_BUILD)/views/$(TILE)_ss.lib VIEW_LEF=$(TILE_BUILD)/views/$(TILE).lef \
	  $(OPENROAD) $(FLOW)/tile/views.tcl 2>&1 | tee views_ss.log
	cd $(TILE_BUILD)/views && FLOW_CORNERS=fast STAGE_INPUT=$(TILE_VIEW_SOURCE) STAGE_REPORTS=$(TILE_BUILD)/views \
	  STAGE_SPEF=$(TILE_VIEW_SPEF) STAGE_CLOCK_TREE=built \
	  VIEW_LIBRARY=$(TILE)_ff VIEW_LIB=$(TILE_BUILD)/views/$(TILE)_ff.lib \
	  $(OPENROAD) $(FLOW)/tile/views.tcl 2>&1 | tee views_ff.log
	cd $(TILE_BUILD)/views && FLOW_CORNERS=typical STAGE_INPUT=$(TILE_VIEW_SOURCE) STAGE_REPORTS=$(TILE_BUILD)/views \
	  STAGE_SPEF=$(TILE_VIEW_SPEF) STAGE_CLOCK_TREE=built \
	  VIEW_LIBRARY=$(TILE)_tt VIEW_LIB=$(TILE_BUILD)/views/$(TILE)_tt.lib \
	  $(OPENROAD) $(FLOW)/tile/views.tcl 2>&1 | tee views_tt.log

# picture of the placed tile
$(TILE_BUILD)/place/$(TILE).png: $(TILE_BUILD)/place/$(TILE).odb
	STAGE_INPUT=$< BOXES=$(@D)/cell_boxes.txt $(OPENROAD) $(FLOW)/common/cell_boxes.tcl
	klayout -zz -r $(FLOW)/common/layout_picture.py -rd boxes=$(@D)/cell_boxes.txt -rd out=$@

# picture of the routed tile
$(TILE_BUILD)/final/$(TILE).png: $(TILE_BUILD)/final/$(TILE).gds
	klayout -zz -r $(FLOW)/common/routed_picture.py -rd gds=$< -rd out=$@

# signoff's early checks on the placed tile
tile-early: tile-place
	cd $(ROOT) && signoff run signoff/$(TILE).toml --early $(TILE_BUILD)/place/$(TILE).odb

# signoff's full run on the final tile
tile-signoff: tile-gds
	cd $(ROOT) && signoff run signoff/$(TILE).toml --out $(BUILD)/signoff/$(TILE)_full

ci-flow: tile-early

# clock-path slew on the final layout, per corner and mode
# Each path can be set on the command line, for example to check another build.
CLOCK_SLEW_TILE_DB ?= $(TILE_BUILD)/final/$(TILE).odb
CLOCK_SLEW_TILE_SPEF ?= $(TILE_BUILD)/final/$(TILE).spef
CLOCK_SLEW_TOP_DB ?= $(BUILD)/egcf_top/final/egcf_top.odb
CLOCK_SLEW_TOP_SPEF ?= $(BUILD)/egcf_top/final/egcf_top.spef
CLOCK_SLEW_TILE_VIEWS ?= $(TILE_BUILD)/views
CLOCK_SLEW_SDC_DIR ?= $(ROOT)/constraints

.PHONY: tile-clock-slew top-clock-slew clock-slew-self-test
tile-clock-slew:
	DB=$(CLOCK_SLEW_TILE_DB) SPEF=$(CLOCK_SLEW_TILE_SPEF) SDC_DIR=$(CLOCK_SLEW_SDC_DIR) THREADS=$(THREADS) \
	  $(ROOT)/scripts/clock_slew.sh $(TILE)

top-clock-slew:
	DB=$(CLOCK_SLEW_TOP_DB) SPEF=$(CLOCK_SLEW_TOP_SPEF) TILE_VIEWS=$(CLOCK_SLEW_TILE_VIEWS) SDC_DIR=$(CLOCK_SLEW_SDC_DIR) \
	  THREADS=$(THREADS) $(ROOT)/scripts/clock_slew.sh egcf_top

clock-slew-self-test:
	DB=$(CLOCK_SLEW_TILE_DB) SPEF=$(CLOCK_SLEW_TILE_SPEF) SDC_DIR=$(CLOCK_SLEW_SDC_DIR) \
	  $(ROOT)/scripts/clock_slew.sh $(TILE) --self-test

# every level from a clean checkout to GDS, its sign-off and the own checks
.PHONY: signoff
signoff:
	THREADS=$(THREADS) scripts/signoff_all.sh

clean-tile:
	rm -rf $(TILE_BUILD)

# top level
-include $(FLOW)/top/top.mk
-include $(FLOW)/top/handoff.mk
-include $(FLOW)/top/functional_eco.mk

# continuous integration
-include $(FLOW)/ci.mk

# proofs of surviving mutants
-include $(ROOT)/formal/formal.mk

# ring requests around the end of a reset
# The same run is one of the bench's runs in signoff and CI, at every fourth place of its core reset sweep;
# this target runs it alone at every place.
.PHONY: release-requests
release-requests:
	THREADS=$(THREADS) scripts/release_requests_sim.sh

# bench runs at four working points, from a copy of the RTL with WORKING_POINTS set to 4
.PHONY: bench-points
bench-points:
	THREADS=$(THREADS) scripts/bench_points.sh 4 "+test=relock_majority,relock_split" "+test=workload"

# clock-tree and power report of each level
# It reads a final database, the stage databases before it and the level's sign-off run, and
# builds nothing, so they are named here as files rather than prerequisites. CLOCK_REPORT_BUILD
# points every default at another build folder, which is only read; the reports go to
# CLOCK_REPORT_DIR. The stage lists default to the flow's order in the build folder.
CLOCK_REPORT_BUILD ?= $(BUILD)
CLOCK_REPORT_DIR ?= $(BUILD)/clock_report
TILE_CLOCK_DB ?= $(CLOCK_REPORT_BUILD)/$(TILE)/final/$(TILE).odb
TILE_CLOCK_SIGNOFF ?= $(CLOCK_REPORT_BUILD)/signoff/$(TILE)_full
TILE_CLOCK_SPEF_SS ?= $(TILE_CLOCK_SIGNOFF)/parasitics/SS.spef
TILE_CLOCK_SPEF_FF ?= $(TILE_CLOCK_SIGNOFF)/parasitics/FF.spef
TILE_CLOCK_STAGES ?=
TOP_CLOCK_DB ?= $(CLOCK_REPORT_BUILD)/$(TOP)/final/$(TOP).odb
TOP_CLOCK_SIGNOFF ?= $(CLOCK_REPORT_BUILD)/signoff/$(TOP)_full
TOP_CLOCK_SPEF_SS ?= $(TOP_CLOCK_SIGNOFF)/parasitics/SS.spef
TOP_CLOCK_SPEF_FF ?= $(TOP_CLOCK_SIGNOFF)/parasitics/FF.spef
TOP_CLOCK_TILE_VIEWS ?= $(CLOCK_REPORT_BUILD)/$(TILE)/views
TOP_CLOCK_STAGES ?=
TILE_CLOCK_SETTINGS = LEVEL=$(TILE) CLOCK_REPORT_BUILD=$(CLOCK_REPORT_BUILD) CLOCK_REPORT_WORK=$(CLOCK_REPORT_DIR)/$(TILE) \
  DB=$(TILE_CLOCK_DB) SIGNOFF_DIR=$(TILE_CLOCK_SIGNOFF) SPEF_SS=$(TILE_CLOCK_SPEF_SS) SPEF_FF=$(TILE_CLOCK_SPEF_FF) \
  $(if $(TILE_CLOCK_STAGES),STAGE_DBS="$(TILE_CLOCK_STAGES)")
TOP_CLOCK_SETTINGS = LEVEL=$(TOP) CLOCK_REPORT_BUILD=$(CLOCK_REPORT_BUILD) CLOCK_REPORT_WORK=$(CLOCK_REPORT_DIR)/$(TOP) \
  DB=$(TOP_CLOCK_DB) SIGNOFF_DIR=$(TOP_CLOCK_SIGNOFF) SPEF_SS=$(TOP_CLOCK_SPEF_SS) SPEF_FF=$(TOP_CLOCK_SPEF_FF) \
  TILE_VIEWS=$(TOP_CLOCK_TILE_VIEWS) TILE_SIGNOFF_DIR=$(TILE_CLOCK_SIGNOFF) \
  $(if $(TOP_CLOCK_STAGES),STAGE_DBS="$(TOP_CLOCK_STAGES)")

.PHONY: tile-clock-report top-clock-report clock-report-self-test
tile-clock-report:
	env $(TILE_CLOCK_SETTINGS) THREADS=$(THREADS) $(ROOT)/scripts/clock_report.sh

top-clock-report:
	env $(TOP_CLOCK_SETTINGS) THREADS=$(THREADS) $(ROOT)/scripts/clock_report.sh

# Each level's summary runs again on its last report's files, then on doctored copies.
clock-report-self-test:
	env $(TILE_CLOCK_SETTINGS) THREADS=$(THREADS) $(ROOT)/scripts/clock_report.sh --self-test
	env $(TOP_CLOCK_SETTINGS) THREADS=$(THREADS) $(ROOT)/scripts/clock_report.sh --self-test
