# ============================================================================
# unit_sizes.mk
# Synthesis of each unit as its own top
# ============================================================================

include scripts/unit_sizes.mk

UNIT_SIZES_TECH ?= $(TECH)

# ============================================================================
# One run per unit
# ============================================================================

# The unit is read with its own parameter defaults, which the table script
# holds against what the top passes.
$(call unit_sizes_report,%): $(UNIT_SIZES_RTL) $(FUNC_SDC) $(SETUP) $(SYNTH_SCRIPT) \
		scripts/unit_sizes_setup.tcl $(UNIT_SIZES_TECH)
	rm -rf $(UNIT_SIZES_OUT)/$*
	mkdir -p $(UNIT_SIZES_OUT)/$*
	FLOW_UNIT_SETUP=$(SETUP) FLOW_UNIT_TOP=$* \
		$(call synth_run,$(UNIT_SIZES_TECH),scripts/unit_sizes_setup.tcl,$(FUNC_SDC),$(UNIT_SIZES_OUT)/$*,$(UNIT_SIZES_RTL)) \
		> $(UNIT_SIZES_OUT)/$*/synth.log 2>&1 || { tail -20 $(UNIT_SIZES_OUT)/$*/synth.log; exit 1; }
	@grep -m1 '\[FLOW-040\]' $(UNIT_SIZES_OUT)/$*/synth.log

.PHONY: unit-sizes
unit-sizes: $(UNIT_SIZES_TABLE)
	cat $<
