# ============================================================================
# reports.mk
# Layout report and hand-off views of the final block
# ============================================================================

# ============================================================================
# Layout report
# ============================================================================

# The report reads the final layout, which make builds first. Give
# REPORT_SPEF= to time on estimated wires.
REPORT_DB   ?= $(REPAIRED)
REPORT_SPEF ?= $(BUILD)/eco/$(DESIGN).spef
REPORT_OUT  ?= $(BUILD)/report
REPORT_BAD  ?= tests/cases/layout_bad.tcl

report_env = FLOW_TECH=$(TECH) FLOW_SETUP=$(SETUP) FLOW_SDC=$(FUNC_SDC) FLOW_SCAN_SDC=$(SCAN_SDC) \
	FLOW_CHECK_DB=$(REPORT_DB) FLOW_SPEF=$(REPORT_SPEF)

.PHONY: layout-report layout-report-bad layout-report-inputs

layout-report-inputs: $(REPORT_DB)
	@for file in $(TECH) $(REPORT_DB) $(REPORT_SPEF); do \
		test -f $$file || { echo "layout-report: $$file is missing" >&2; exit 1; }; \
	done

layout-report: layout-report-inputs
	mkdir -p $(REPORT_OUT)
	$(report_env) FLOW_OUT=$(REPORT_OUT) \
		$(call layout_run,scripts/report_layout.tcl,$(REPORT_OUT)/layout_report.log)

# The report must fail on a layout past the SLVT limit, with a register cut
# from the clock, an idle clock gate, a turned macro and no M7 band, and on
# each of these items.
layout-report-bad: layout-report-inputs
	mkdir -p $(REPORT_OUT)/bad
	if $(report_env) FLOW_OUT=$(REPORT_OUT)/bad FLOW_CHECK_CASE=$(REPORT_BAD) \
		$(call layout_run,scripts/report_layout.tcl,$(REPORT_OUT)/bad/layout_report.log); then \
		echo "layout-report-bad: the report passed a broken layout" >&2; exit 1; \
	fi
	for item in 'Vt mix' 'clock gating' 'clock arrival' 'macro orientation' 'M7 band'; do \
		grep -q "^FAIL  $$item" $(REPORT_OUT)/bad/reports/layout.txt || \
			{ echo "layout-report-bad: the report did not fail on $$item" >&2; exit 1; }; \
	done
	@echo "layout-report-bad: the report failed the broken layout, as it must"

# ============================================================================
# Hand-off views
# ============================================================================

VIEWS_DB      ?= $(REPAIRED)
VIEWS_SPEF    ?= $(BUILD)/eco/$(DESIGN).spef
VIEWS_GDS     ?= $(BUILD)/eco/$(DESIGN).gds
VIEWS_NETLIST ?= $(BUILD)/eco/$(DESIGN).v
VIEWS_OUT     ?= $(BUILD)/views
VIEW_CORNERS  ?= slow typical fast
VIEWS_BAD     ?= tests/cases/views_bad.tcl
VIEWS_BAD_SDC ?= tests/cases/views_fast_driver.sdc

views_env  = FLOW_TECH=$(TECH) FLOW_SETUP=$(SETUP) FLOW_SDC=$(FUNC_SDC) FLOW_SCAN_SDC=$(SCAN_SDC) \
	FLOW_IN=$(VIEWS_DB) FLOW_SPEF=$(VIEWS_SPEF) FLOW_OUT=$(VIEWS_OUT)
view_sdc   = $(VIEWS_OUT)/reports/$(DESIGN)_func_no_driver.sdc
view_times = $(VIEWS_OUT)/reports/times.txt
view_lib   = $(VIEWS_OUT)/$(DESIGN)_$(1).lib
view_libs  = $(foreach corner,$(VIEW_CORNERS),$(corner) $(call view_lib,$(corner)))
view_sdcs  = $(foreach mode,func scan_shift,$(mode) $(VIEWS_OUT)/$(DESIGN)_$(mode).sdc)

# $(call views_check,OUT,LIBS,SDCS) reads the views back against the layout.
views_check = FLOW_TECH=$(TECH) FLOW_SETUP=$(SETUP) FLOW_CHECK_DB=$(VIEWS_DB) FLOW_VIEWS=$(VIEWS_OUT) \
	FLOW_VIEW_LIBS="$(2)" FLOW_VIEW_SDCS="$(3)" FLOW_OUT=$(1) \
	$(call layout_run,scripts/report_views.tcl,$(1)/reports/views_check.log)

.PHONY: views views-inputs views-check views-check-bad

views-inputs: $(VIEWS_GDS)
	@for file in $(TECH) $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_GDS) $(VIEWS_NETLIST); do \
		test -f $$file || { echo "views: $$file is missing" >&2; exit 1; }; \
	done

# Each view is written in a session of its own, and each step's wall time is
# kept beside the logs.
views: views-inputs
	mkdir -p $(VIEWS_OUT)/reports
	rm -f $(view_times) $(VIEWS_OUT)/*.lib
	start=$$(date +%s); \
	for file in $(VIEWS_GDS) $(VIEWS_NETLIST) $(VIEWS_SPEF); do \
		cp $$file $(VIEWS_OUT)/ && cmp $$file $(VIEWS_OUT)/$$(basename $$file) || exit 1; \
	done; \
	echo "copy $$(( $$(date +%s) - start )) s" >> $(view_times)
	sed '/^[[:space:]]*set_driving_cell/d' $(FUNC_SDC) > $(view_sdc)
	for view in lef sdc $(VIEW_CORNERS); do \
		start=$$(date +%s); \
		$(views_env) FLOW_VIEW=$$view FLOW_VIEW_SDC=$(view_sdc) \
			$(call layout_run,flow/lib/views.tcl,$(VIEWS_OUT)/reports/$$view.log) || exit 1; \
		echo "$$view $$(( $$(date +%s) - start )) s" >> $(view_times); \
	done
	start=$$(date +%s); \
	$(call views_check,$(VIEWS_OUT),$(view_libs),$(view_sdcs)) || exit 1; \
	echo "check $$(( $$(date +%s) - start )) s" >> $(view_times)
	cat $(view_times)

views-check: views-inputs
	mkdir -p $(VIEWS_OUT)/reports
	$(call views_check,$(VIEWS_OUT),$(view_libs),$(view_sdcs))

# The check must fail on a port that the abstract lacks, on an abstract whose
# band is closed, on a fast view that carries the slow clock-to-output and on
# constraints that name a library the reader has not loaded.
views-check-bad: views-inputs
	mkdir -p $(VIEWS_OUT)/reports/bad/reports
	if FLOW_CHECK_CASE=$(VIEWS_BAD) $(call views_check,$(VIEWS_OUT)/reports/bad,slow $(call view_lib,slow) \
		fast $(call view_lib,slow),func $(VIEWS_BAD_SDC)); then \
		echo "views-check-bad: the check passed broken views" >&2; exit 1; \
	fi
	for item in 'LEF pins' 'LEF M7 band' 'fast below slow' 'func SDC'; do \
		grep -q "^FAIL  $$item" $(VIEWS_OUT)/reports/bad/reports/views_check.txt || \
			{ echo "views-check-bad: the check did not fail on $$item" >&2; exit 1; }; \
	done
	@echo "views-check-bad: the check failed the broken views, as it must"
