# Proofs of surviving mutants

FORMAL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT ?= $(patsubst %/,%,$(dir $(FORMAL_DIR)))
BUILD ?= $(ROOT)/build
FORMAL_BUILD := $(BUILD)/formal
FORMAL_JOBS ?= 4
# Extra read_slang options for the configuration ring proofs, such as -G RING_HALF_MIN=2.
FORMAL_RING_PARAMETERS ?=

FORMAL_TIMER := timer_tolerance_phase1 timer_early_phase1
FORMAL_RING := ring_confirm_count ring_stale_clear

.PHONY: formal-mutants formal-timer formal-ring clean-formal

formal-mutants: formal-timer formal-ring
	@echo "formal-mutants: PASS"

# mutated copies, written fresh from rtl/ every time
$(FORMAL_BUILD)/mutants/%.sv: FORCE
	@python3 $(FORMAL_DIR)/mutate.py $* $@

FORCE:

# crossing timer: equivalence by matched registers
formal-timer: $(FORMAL_TIMER:%=$(FORMAL_BUILD)/mutants/%.sv)
	@for mutant in $(FORMAL_TIMER); do \
	  sed -e 's#@ROOT@#$(ROOT)#g' -e "s#@MUTANT@#$(FORMAL_BUILD)/mutants/$$mutant.sv#g" \
	    $(FORMAL_DIR)/crossing_timer.eqy > $(FORMAL_BUILD)/$$mutant.eqy; \
	done
	cd $(FORMAL_BUILD) && $(FORMAL_DIR)/prove.sh PASS $(FORMAL_BUILD)/timer_tolerance_phase1 \
	  eqy -f -j $(FORMAL_JOBS) timer_tolerance_phase1.eqy
	cd $(FORMAL_BUILD) && $(FORMAL_DIR)/prove.sh FAIL $(FORMAL_BUILD)/timer_early_phase1 \
	  eqy -f -j $(FORMAL_JOBS) timer_early_phase1.eqy

# configuration ring: both copies side by side under the specified clocks and resets, to a bounded depth
formal-ring: $(FORMAL_RING:%=$(FORMAL_BUILD)/mutants/%.sv)
	sed -e 's#@ROOT@#$(ROOT)#g' -e 's#@MUTANTS@#$(FORMAL_BUILD)/mutants#g' \
	  -e 's#@PARAMETERS@#$(FORMAL_RING_PARAMETERS)#g' $(FORMAL_DIR)/config_ring.sby > $(FORMAL_BUILD)/config_ring.sby
	cd $(FORMAL_BUILD) && $(FORMAL_DIR)/prove.sh PASS $(FORMAL_BUILD)/config_ring_confirm_count \
	  sby -f config_ring.sby confirm_count
	cd $(FORMAL_BUILD) && $(FORMAL_DIR)/prove.sh FAIL $(FORMAL_BUILD)/config_ring_stale_clear \
	  sby -f config_ring.sby stale_clear

clean-formal:
	rm -rf $(FORMAL_BUILD)
