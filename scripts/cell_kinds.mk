# ============================================================================
# cell_kinds.mk
# Bad case of the layout report's cell kinds
# ============================================================================

CELL_KINDS_BAD ?= tests/cases/cell_kinds_stray.tcl
CELL_KINDS_OUT ?= $(REPORT_OUT)/cell_kinds_bad

.PHONY: cell-kinds-bad

# The report must fail on a placed cell that no kind accounts for.
cell-kinds-bad: layout-report-inputs
	mkdir -p $(CELL_KINDS_OUT)
	if $(report_env) FLOW_OUT=$(CELL_KINDS_OUT) FLOW_CHECK_CASE=$(CELL_KINDS_BAD) \
		$(call layout_run,scripts/report_layout.tcl,$(CELL_KINDS_OUT)/layout_report.log); then \
		echo "cell-kinds-bad: the report passed a cell of no kind" >&2; exit 1; \
	fi
	grep -q '^FAIL  cell kinds  *1 placed cells of no kind, first stray_buffer ' \
		$(CELL_KINDS_OUT)/reports/layout.txt || \
		{ echo "cell-kinds-bad: the report did not fail on the cell kinds" >&2; exit 1; }
	@echo "cell-kinds-bad: the report failed the cell of no kind, as it must"
