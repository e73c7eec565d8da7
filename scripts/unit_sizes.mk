# ============================================================================
# unit_sizes.mk
# Table of unit sizes and its bad case
# ============================================================================

UNIT_SIZES_OUT   ?= $(BUILD)/unit_sizes
UNIT_SIZES_RTL   ?= $(RTL_FILES)
UNIT_SIZES_FLAT  ?= $(BUILD)/synth/reports
UNIT_SIZES_LABEL ?=
UNIT_SIZES_BAD   ?= tests/cases/unit_sizes_depth_128.sed
UNIT_SIZES_UNITS := $(strip $(shell echo 'source $(SETUP); puts $$block(units)' | tclsh))
UNIT_SIZES_TABLE := $(UNIT_SIZES_OUT)/unit_sizes.rst
UNIT_SIZES_TOP   := $(filter %/$(DESIGN).sv,$(UNIT_SIZES_RTL))

# $(call unit_sizes_report,UNIT) is the results report of one unit's run.
unit_sizes_report = $(UNIT_SIZES_OUT)/$(1)/reports/synth_results.txt

# $(call unit_sizes_table,TOP) writes the table, the top file given apart.
unit_sizes_table = python3 scripts/unit_sizes_table.py --rtl $(filter-out $(UNIT_SIZES_TOP),$(UNIT_SIZES_RTL)) $(1) \
	--top $(DESIGN) --units $(UNIT_SIZES_UNITS) --runs $(UNIT_SIZES_OUT) --flat $(UNIT_SIZES_FLAT) \
	--macros $(call design_field,["macros"]) --label "$(UNIT_SIZES_LABEL)"

# ============================================================================
# Table
# ============================================================================

$(UNIT_SIZES_TABLE): $(foreach unit,$(UNIT_SIZES_UNITS),$(call unit_sizes_report,$(unit))) \
		$(UNIT_SIZES_FLAT)/synth_results.txt $(UNIT_SIZES_FLAT)/synth_cells.txt scripts/unit_sizes_table.py
	$(call unit_sizes_table,$(UNIT_SIZES_TOP)) > $@

# ============================================================================
# Bad case
# ============================================================================

# The table must refuse a top whose units would be synthesized with other
# parameters than it passes them.
.PHONY: unit-sizes-bad
unit-sizes-bad:
	mkdir -p $(UNIT_SIZES_OUT)/bad
	sed -f $(UNIT_SIZES_BAD) $(UNIT_SIZES_TOP) > $(UNIT_SIZES_OUT)/bad/$(DESIGN).sv
	if cmp -s $(UNIT_SIZES_TOP) $(UNIT_SIZES_OUT)/bad/$(DESIGN).sv; then \
		echo "unit-sizes-bad: $(UNIT_SIZES_BAD) changed nothing" >&2; exit 1; \
	fi
	if $(call unit_sizes_table,$(UNIT_SIZES_OUT)/bad/$(DESIGN).sv) > $(UNIT_SIZES_OUT)/bad/table.txt \
		2> $(UNIT_SIZES_OUT)/bad/table.err; then \
		echo "unit-sizes-bad: the table passed a top at another depth" >&2; exit 1; \
	fi
	cat $(UNIT_SIZES_OUT)/bad/table.err
	grep -q '^FAIL  parameters  u_ingress passes DEPTH = 128, and mte_ingress defaults to 96' \
		$(UNIT_SIZES_OUT)/bad/table.err || \
		{ echo "unit-sizes-bad: the table did not fail on the depth" >&2; exit 1; }
	@echo "unit-sizes-bad: the table failed the top at another depth, as it must"
