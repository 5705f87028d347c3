# Continuous integration: function at three and four working points, the tile and the top through placement, early and floorplan checks

CI_SIGNOFF := $(BUILD)/signoff

.PHONY: ci ci-function ci-floorplan ci-tile-views ci-top-early ci-top-floorplan floorplan-self-test ci-four-state

ci: ci-function bench-points ci-flow ci-floorplan ci-top-floorplan ci-top-early floorplan-self-test ci-four-state
	@echo "ci: all steps passed"

# check the lock, the design, the bench, coverage and the mutants
ci-function:
	cd $(ROOT) && signoff lock
	cd $(ROOT) && signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF)/ci_function
	cd $(ROOT) && signoff run signoff/$(TILE).toml --only design --out $(CI_SIGNOFF)/ci_tile_design

# hold the placed tile to the floorplan and scan targets
ci-floorplan: tile-place
	cd $(ROOT) && LEVEL=$(TILE) DB=$(TILE_BUILD)/place/$(TILE).odb openroad -no_splash -exit scripts/check_floorplan.tcl

# write views of the placed tile for the top
# The views come from the placed tile with estimated parasitics and an ideal
# clock, in a folder of their own, so the routed tile's views stay as they are.
CI_TILE_VIEWS := $(BUILD)/ci/tile_views
CI_TOP_BUILD := $(BUILD)/ci/$(TOP)

ci-tile-views: tile-place
	mkdir -p $(CI_TILE_VIEWS)
	for corner in slow:ss fast:ff typical:tt; do \
	  cd $(CI_TILE_VIEWS) && FLOW_CORNERS=$${corner%%:*} DESIGN_NAME=$(TILE) STAGE_SDC=$(TILE_SDC) FLOW_VT="$(TILE_VT)" FLOW_CLOCK_VT=$(TILE_CLOCK_VT) FLOW_SIGNAL_LAYERS=M2-M5 FLOW_CLOCK_LAYERS=M4-M5 \
	    STAGE_INPUT=$(TILE_BUILD)/place/$(TILE).odb STAGE_REPORTS=$(CI_TILE_VIEWS) \
	    VIEW_LIBRARY=$(TILE)_$${corner##*:} VIEW_LIB=$(CI_TILE_VIEWS)/$(TILE)_$${corner##*:}.lib VIEW_LEF=$(CI_TILE_VIEWS)/$(TILE).lef \
	    $(OPENROAD) $(FLOW)/tile/views.tcl > views_$${corner##*:}.log 2>&1 || { tail -20 views_$${corner##*:}.log; exit 1; }; \
	done

# synthesise and place the top against the placed tile's views and hold it to the floorplan and scan targets
ci-top-floorplan: ci-tile-views
	$(MAKE) --no-print-directory TOP_TILE_VIEWS=$(CI_TILE_VIEWS) TOP_BUILD=$(CI_TOP_BUILD) top-place
	cd $(ROOT) && LEVEL=$(TOP) DB=$(CI_TOP_BUILD)/place/$(TOP).odb openroad -no_splash -exit scripts/check_floorplan.tcl

# run the early checks on the placed top
ci-top-early: ci-top-floorplan
	cd $(ROOT) && signoff run signoff/$(TOP).toml --early $(CI_TOP_BUILD)/place/$(TOP).odb -D tile_views=build/ci/tile_views --out $(CI_SIGNOFF)/ci_top_early

# run the floorplan check on damaged copies of both placed levels, each of which must fail
# Each path can be set on the command line, for example to the final databases.
FLOORPLAN_TILE_DB ?= $(TILE_BUILD)/place/$(TILE).odb
FLOORPLAN_TOP_DB ?= $(CI_TOP_BUILD)/place/$(TOP).odb

floorplan-self-test:
	cd $(ROOT) && SELF_TEST=1 SELF_TEST_JOBS=$(THREADS) LEVEL=$(TILE) DB=$(FLOORPLAN_TILE_DB) \
	  openroad -no_splash -exit scripts/check_floorplan.tcl
	cd $(ROOT) && SELF_TEST=1 SELF_TEST_JOBS=$(THREADS) LEVEL=$(TOP) DB=$(FLOORPLAN_TOP_DB) \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

# run the four-state simulation of the RTL
ci-four-state:
	cd $(ROOT) && scripts/four_state_sim.sh
