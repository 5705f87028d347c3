# Continuous integration: function, the tile through placement, early checks

CI_SIGNOFF := $(BUILD)/signoff

.PHONY: ci ci-function ci-floorplan ci-top-early ci-four-state

ci: ci-function ci-flow ci-floorplan ci-top-early ci-four-state
	@echo "ci: all steps passed"

# check the lock, the design, the bench, coverage and the mutants
ci-function:
	cd $(ROOT) && signoff lock
	cd $(ROOT) && signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF)/ci_function
	cd $(ROOT) && signoff run signoff/$(TILE).toml --only design --out $(CI_SIGNOFF)/ci_tile_design

# hold the placed tile to the floorplan and scan targets
ci-floorplan: tile-place
	cd $(ROOT) && LEVEL=$(TILE) DB=$(TILE_BUILD)/place/$(TILE).odb openroad -no_splash -exit scripts/check_floorplan.tcl

# synthesise the top against the placed tile's views and run the early checks
ci-top-early: tile-place
	$(MAKE) --no-print-directory TILE_VIEW_SOURCE=$(TILE_BUILD)/place/$(TILE).odb tile-views
	$(MAKE) --no-print-directory top-synth
	cd $(ROOT) && signoff run signoff/$(TOP).toml --early $(TOP_BUILD)/synth/$(TOP).v --out $(CI_SIGNOFF)/ci_top_early

# run the four-state simulation of the RTL
ci-four-state:
	cd $(ROOT) && scripts/four_state_sim.sh
