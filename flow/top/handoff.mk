# Top hand-off views

# sources
# The views come from the final top. HANDOFF_SOURCE and HANDOFF_SPEF can name an earlier database
# with its parasitics, and HANDOFF_CLOCK_TREE = ideal then reads the constraints before the tree.
HANDOFF_DIR ?= $(TOP_BUILD)/handoff
HANDOFF_SOURCE ?= $(TOP_BUILD)/final/$(TOP).odb
HANDOFF_SPEF ?= $(TOP_BUILD)/final/$(TOP).spef
HANDOFF_NETLIST ?= $(TOP_BUILD)/final/$(TOP).v
HANDOFF_GDS ?= $(TOP_BUILD)/final/$(TOP).gds
HANDOFF_CLOCK_TREE ?= built
# The threshold-voltage report reads each level before and after its Vt stage.
HANDOFF_VT_INPUTS ?= $(TILE_BUILD)/eco/$(TILE).odb $(TILE_BUILD)/vt/$(TILE).odb \
  $(TOP_BUILD)/swap/$(TOP).odb $(TOP_BUILD)/vt/$(TOP).odb
HANDOFF_INPUTS = $(HANDOFF_SOURCE) $(HANDOFF_SPEF) $(HANDOFF_NETLIST) $(HANDOFF_GDS) $(HANDOFF_VT_INPUTS)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef _ss.lib _tt.lib _ff.lib .v .spef .sdc _vt.rpt)
HANDOFF_SCRIPTS := $(FLOW)/top/handoff.tcl $(FLOW)/top/handoff_abstract.tcl $(ROOT)/scripts/vt_core.tcl \
  $(ROOT)/scripts/vt_mix.tcl
HANDOFF_CHECK := $(ROOT)/scripts/check_handoff.tcl

# settings every hand-off session reads
$(HANDOFF_DIR)/%: export DESIGN_NAME := $(TOP)
$(HANDOFF_DIR)/%: export STAGE_INPUT = $(HANDOFF_SOURCE)
$(HANDOFF_DIR)/%: export STAGE_SPEF = $(HANDOFF_SPEF)
$(HANDOFF_DIR)/%: export STAGE_SDC := $(TOP_SDC)
$(HANDOFF_DIR)/%: export STAGE_CLOCK_TREE = $(HANDOFF_CLOCK_TREE)
$(HANDOFF_DIR)/%: export FLOW_VT := $(TOP_VT)
$(HANDOFF_DIR)/%: export FLOW_CLOCK_VT := $(TOP_CLOCK_VT)
# The layers are the top stages' own and serve only wire estimates, since the SPEF is read.
$(HANDOFF_DIR)/%: export FLOW_SIGNAL_LAYERS := M2-M7
$(HANDOFF_DIR)/%: export FLOW_CLOCK_LAYERS := M4-M7
$(HANDOFF_DIR)/%: export TOP_TILE_LEF = $(TOP_TILE_VIEWS)/$(TILE).lef
$(HANDOFF_DIR)/%: export TOP_TILE_LIB_SLOW = $(TOP_TILE_VIEWS)/$(TILE)_ss.lib
$(HANDOFF_DIR)/%: export TOP_TILE_LIB_FAST = $(TOP_TILE_VIEWS)/$(TILE)_ff.lib
$(HANDOFF_DIR)/%: export TOP_TILE_LIB_TYPICAL = $(TOP_TILE_VIEWS)/$(TILE)_tt.lib

.PHONY: top-handoff top-handoff-self-test

top-handoff: $(HANDOFF_DIR)/manifest.txt

# hand-off key
$(HANDOFF_DIR)/keys/handoff.key: FORCE | $(HANDOFF_INPUTS)
	$(call content_key,$(HANDOFF_INPUTS) $(HANDOFF_SCRIPTS) $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_TILE_FILES),$(TOP_VT) $(HANDOFF_CLOCK_TREE))

# views, one timing model a session
# The abstract and the constraints come from a session with both corners, so that the port budgets
# name a register near the mean clock arrival at each. The netlist, parasitics and GDS are copies.
$(HANDOFF_VIEWS) &: $(HANDOFF_DIR)/keys/handoff.key
	rm -f $(HANDOFF_VIEWS) $(HANDOFF_DIR)/manifest.txt
	cd $(HANDOFF_DIR) && FLOW_CORNERS="slow fast" VIEW_LEF=$(HANDOFF_DIR)/$(TOP).lef VIEW_SDC=$(HANDOFF_DIR)/$(TOP).sdc \
	  $(OPENROAD) $(FLOW)/top/handoff.tcl 2>&1 | tee handoff_layout.log
	cd $(HANDOFF_DIR) && FLOW_CORNERS=slow VIEW_LIBRARY=$(TOP)_ss VIEW_LIB=$(HANDOFF_DIR)/$(TOP)_ss.lib \
	  $(OPENROAD) $(FLOW)/top/handoff.tcl 2>&1 | tee handoff_ss.log
	cd $(HANDOFF_DIR) && FLOW_CORNERS=typical VIEW_LIBRARY=$(TOP)_tt VIEW_LIB=$(HANDOFF_DIR)/$(TOP)_tt.lib \
	  $(OPENROAD) $(FLOW)/top/handoff.tcl 2>&1 | tee handoff_tt.log
	cd $(HANDOFF_DIR) && FLOW_CORNERS=fast VIEW_LIBRARY=$(TOP)_ff VIEW_LIB=$(HANDOFF_DIR)/$(TOP)_ff.lib \
	  $(OPENROAD) $(FLOW)/top/handoff.tcl 2>&1 | tee handoff_ff.log
	cd $(HANDOFF_DIR) && TILE_BEFORE=$(word 1,$(HANDOFF_VT_INPUTS)) TILE_AFTER=$(word 2,$(HANDOFF_VT_INPUTS)) \
	  TOP_BEFORE=$(word 3,$(HANDOFF_VT_INPUTS)) TOP_AFTER=$(word 4,$(HANDOFF_VT_INPUTS)) \
	  tclsh $(ROOT)/scripts/vt_core.tcl > $(TOP)_vt.rpt.partial && mv $(TOP)_vt.rpt.partial $(TOP)_vt.rpt
	cp $(HANDOFF_NETLIST) $(HANDOFF_DIR)/$(TOP).v
	cp $(HANDOFF_SPEF) $(HANDOFF_DIR)/$(TOP).spef
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(TOP).gds

# check the views, then list them
# The manifest is written only once the check passes, so a failed check runs again.
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS) $(HANDOFF_CHECK)
	cd $(HANDOFF_DIR) && CHECK_VIEWS=$(HANDOFF_DIR) CHECK_SOURCE=$(HANDOFF_SOURCE) CHECK_DESIGN=$(TOP) \
	  $(OPENROAD) $(HANDOFF_CHECK) 2>&1 | tee check.log
	cd $(HANDOFF_DIR) && { printf '%-18s %10s  %s\n' file bytes sha256; \
	  for file in $(notdir $(HANDOFF_VIEWS)); do \
	    printf '%-18s %10s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	  done; } > $@.partial
	mv $@.partial $@
	cat $@

# show that the check fails on doctored copies of the views
top-handoff-self-test: $(HANDOFF_DIR)/manifest.txt
	cd $(HANDOFF_DIR) && CHECK_VIEWS=$(HANDOFF_DIR) CHECK_SOURCE=$(HANDOFF_SOURCE) CHECK_DESIGN=$(TOP) SELF_TEST=1 \
	  $(OPENROAD) $(HANDOFF_CHECK) 2>&1 | tee self_test.log
