# ============================================================================
# reports.mk
# Layout report and hand-off views of the final block
# ============================================================================

# ============================================================================
# Layout report
# ============================================================================

# The report reads the final layout, which make builds first. Give
# REPORT_SPEF= to time on estimated wires.
REPORT_DB   ?= $(BUILD)/$(SIGNED_STAGE)/$(TOP).odb
REPORT_SPEF ?= $(BUILD)/$(SIGNED_STAGE)/$(TOP).spef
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
# from the clock, an idle clock gate, a turned macro, no M7 band, a spare
# group missing and a spare flop whose scan enable a buffer off the scan_en
# tree drives, and on each of these items.
layout-report-bad: layout-report-inputs
	mkdir -p $(REPORT_OUT)/bad
	if $(report_env) FLOW_OUT=$(REPORT_OUT)/bad FLOW_CHECK_CASE=$(REPORT_BAD) \
		$(call layout_run,scripts/report_layout.tcl,$(REPORT_OUT)/bad/layout_report.log); then \
		echo "layout-report-bad: the report passed a broken layout" >&2; exit 1; \
	fi
	for item in 'Vt mix' 'clock gating' 'clock arrival' 'macro orientation' 'M7 band' 'spare cells' 'spare reach' 'spare flops'; do \
		grep -q "^FAIL  $$item" $(REPORT_OUT)/bad/reports/layout.txt || \
			{ echo "layout-report-bad: the report did not fail on $$item" >&2; exit 1; }; \
	done
	@echo "layout-report-bad: the report failed the broken layout, as it must"

# ============================================================================
# Hand-off views
# ============================================================================

VIEWS_DB      ?= $(BUILD)/$(SIGNED_STAGE)/$(TOP).odb
VIEWS_SPEF    ?= $(BUILD)/$(SIGNED_STAGE)/$(TOP).spef
VIEWS_GDS     ?= $(BUILD)/$(SIGNED_STAGE)/$(TOP).gds
VIEWS_NETLIST ?= $(BUILD)/$(SIGNED_STAGE)/$(TOP).v
VIEWS_OUT     ?= $(BUILD)/views
VIEW_CORNERS  ?= slow typical fast

# Cell name of every view, so that a library that holds both levels cannot
# pair one level's layout with the other's timing. The signed-off files keep
# the name of the RTL top.
VIEWS_CELL    ?= $(TOP)

VIEWS_BAD        ?= tests/cases/views_bad.tcl
VIEWS_BAD_SDC    ?= tests/cases/views_fast_driver.sdc
VIEWS_BAD_LEF    ?= tests/cases/views_bad_lef.tcl
VIEWS_BAD_LIB    ?= tests/cases/views_bad_lib.tcl
VIEWS_BAD_COPIES ?= tests/cases/views_copies_bad.py

# The abstract that release 1.0 handed to chip integration, which later
# releases must keep
VIEWS_CONTRACT     ?= $(BLOCK_DIR)/abstract_contract_1_0.txt
VIEWS_BAD_CONTRACT ?= tests/cases/views_contract_unread.txt
VIEWS_BAD_OUTLINE  ?= tests/cases/views_contract_outline.sed

views_env  = FLOW_TECH=$(TECH) FLOW_SETUP=$(SETUP) FLOW_SDC=$(FUNC_SDC) FLOW_SCAN_SDC=$(SCAN_SDC) \
	FLOW_IN=$(VIEWS_DB) FLOW_SPEF=$(VIEWS_SPEF) FLOW_OUT=$(VIEWS_OUT) FLOW_VIEW_CELL=$(VIEWS_CELL)
view_sdc   = $(VIEWS_OUT)/reports/$(DESIGN)_func_no_driver.sdc
view_times = $(VIEWS_OUT)/reports/times.txt
view_lef   = $(VIEWS_OUT)/$(VIEWS_CELL).lef
view_lib   = $(VIEWS_OUT)/$(VIEWS_CELL)_$(1).lib
view_libs  = $(foreach corner,$(VIEW_CORNERS),$(corner) $(call view_lib,$(corner)))
view_sdcs  = $(foreach mode,func scan_shift,$(mode) $(VIEWS_OUT)/$(VIEWS_CELL)_$(mode).sdc)
view_copies = $(foreach suffix,gds v spef,$(VIEWS_OUT)/$(VIEWS_CELL).$(suffix))
views_bad_out = $(VIEWS_OUT)/reports/bad

# $(call views_check,OUT,LEF,LIBS,SDCS,CASES,COPIES) times the block alone at
# each corner of LIBS, compares the GDS, netlist and SPEF of COPIES with the
# signed-off files, then reads the views back against the layout and the
# held contract. A corner session or a comparison that stops leaves no
# figures, and the check fails on that.
views_check_env = FLOW_TECH=$(TECH) FLOW_SETUP=$(SETUP) FLOW_SDC=$(FUNC_SDC) FLOW_CHECK_DB=$(VIEWS_DB) \
	FLOW_SPEF=$(VIEWS_SPEF) FLOW_VIEW_LIBS="$(3)" FLOW_VIEW_CELL=$(VIEWS_CELL) FLOW_OUT=$(1)
views_identity = python3 scripts/views_identity.py --top $(TOP) --cell $(VIEWS_CELL) \
	--signed $(VIEWS_GDS) $(VIEWS_NETLIST) $(VIEWS_SPEF) --views $(2) --out $(1)/reports/views_identity.txt \
	2>&1 | tee $(1)/reports/views_identity.log
views_read_back = $(views_check_env) FLOW_VIEW_LEF=$(2) FLOW_VIEW_SDCS="$(4)" FLOW_CHECK_CASE="$(5)" \
	FLOW_VIEW_CONTRACT=$(6) $(call layout_run,scripts/report_views.tcl,$(1)/reports/views_check.log)
views_check = { rm -f $(1)/reports/block_timing_*.txt $(1)/reports/views_identity.txt; \
	for corner in $(filter $(VIEW_CORNERS),$(3)); do \
		$(views_check_env) FLOW_CHECK_CORNER=$$corner \
			$(call layout_run,scripts/report_views.tcl,$(1)/reports/block_timing_$$corner.log); \
	done; \
	$(call views_identity,$(1),$(6)); \
	$(call views_read_back,$(1),$(2),$(3),$(4),$(5),$(VIEWS_CONTRACT)); }

.PHONY: views views-inputs views-check views-check-bad views-identity-bad views-contract

views-inputs: $(VIEWS_GDS)
	@for file in $(TECH) $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_GDS) $(VIEWS_NETLIST); do \
		test -f $$file || { echo "views: $$file is missing" >&2; exit 1; }; \
	done

# Each view is written in a session of its own, and each step's wall time is
# kept beside the logs. The timing models are written without the driving
# cell and the on-chip variation derate, but keep the macros' derate. The
# GDS, netlist and SPEF are the signed-off files with the top renamed to
# VIEWS_CELL and every other byte kept.
views: views-inputs
	mkdir -p $(VIEWS_OUT)/reports
	rm -f $(view_times) $(VIEWS_OUT)/*.lib
	start=$$(date +%s); \
	python3 scripts/views_rename.py --top $(TOP) --cell $(VIEWS_CELL) --gds $(VIEWS_GDS) --netlist $(VIEWS_NETLIST) \
		--spef $(VIEWS_SPEF) --out $(VIEWS_OUT) || exit 1; \
	echo "copy $$(( $$(date +%s) - start )) s" >> $(view_times)
	sed -e '/^[[:space:]]*set_driving_cell/d' -e '/^[[:space:]]*set_timing_derate[^[]*$$/d' $(FUNC_SDC) > $(view_sdc)
	for view in lef sdc $(VIEW_CORNERS); do \
		start=$$(date +%s); \
		$(views_env) FLOW_VIEW=$$view FLOW_VIEW_SDC=$(view_sdc) \
			$(call layout_run,flow/lib/views.tcl,$(VIEWS_OUT)/reports/$$view.log) || exit 1; \
		echo "$$view $$(( $$(date +%s) - start )) s" >> $(view_times); \
	done
	start=$$(date +%s); \
	$(call views_check,$(VIEWS_OUT),$(view_lef),$(view_libs),$(view_sdcs),,$(view_copies)) || exit 1; \
	echo "check $$(( $$(date +%s) - start )) s" >> $(view_times)
	cat $(view_times)

views-check: views-inputs
	mkdir -p $(VIEWS_OUT)/reports
	$(call views_check,$(VIEWS_OUT),$(view_lef),$(view_libs),$(view_sdcs),,$(view_copies))

# The contract of an abstract against its layout. Release 1.0's was written
# with CONTRACT_OUT=$(VIEWS_CONTRACT) and CONTRACT_SOURCE="release run R09,
# commit f5cd651" from that run's views.
CONTRACT_OUT    ?= $(VIEWS_OUT)/reports/abstract_contract.txt
CONTRACT_SOURCE ?= $(view_lef)

views-contract:
	@for file in $(TECH) $(VIEWS_DB) $(view_lef); do \
		test -f $$file || { echo "views-contract: $$file is missing" >&2; exit 1; }; \
	done
	mkdir -p $(VIEWS_OUT)/reports $(dir $(CONTRACT_OUT))
	FLOW_TECH=$(TECH) FLOW_SETUP=$(SETUP) FLOW_CHECK_DB=$(VIEWS_DB) FLOW_VIEW_LEF=$(view_lef) FLOW_VIEW_CELL=$(VIEWS_CELL) \
		FLOW_OUT=$(VIEWS_OUT) FLOW_CONTRACT_OUT=$(CONTRACT_OUT) FLOW_CONTRACT_SOURCE="$(CONTRACT_SOURCE)" \
		$(call layout_run,scripts/lef_contract.tcl,$(VIEWS_OUT)/reports/lef_contract.log)

# The check must fail on an abstract that lacks a port, has its band closed,
# a pin on the wrong edge, a pin on the wrong layer and a supply pin off M9.
# It must fail on a typical view whose clk is not marked as clock, with a
# port capacitance and a hold arc missing, without its estimate mark and with
# a setup arc 30 ps off. It must also fail on a fast view that carries the
# slow library, with its name and timing, and on constraints that name a
# library the reader has not loaded. The held contract must see the pin and the strap that moved, and
# an outline other than the held one. Every contract item must fail on a
# contract that is missing or unread.
views-check-bad: views-inputs
	mkdir -p $(views_bad_out)/reports
	tclsh $(VIEWS_BAD_LEF) $(view_lef) $(views_bad_out)/$(VIEWS_CELL).lef
	tclsh $(VIEWS_BAD_LIB) $(call view_lib,typical) $(views_bad_out)/$(VIEWS_CELL)_typical.lib
	if $(call views_check,$(views_bad_out),$(views_bad_out)/$(VIEWS_CELL).lef,slow $(call view_lib,slow) \
		typical $(views_bad_out)/$(VIEWS_CELL)_typical.lib fast $(call view_lib,slow),func $(VIEWS_BAD_SDC),$(VIEWS_BAD), \
		$(view_copies)); then \
		echo "views-check-bad: the check passed broken views" >&2; exit 1; \
	fi
	for item in 'LEF pins' 'LEF pin sides' 'LEF supply pins' 'LEF M7 band' 'typical clock pin' 'typical pin caps' \
		'typical arcs' 'typical estimate mark' 'typical port timing' 'fast model' 'fast port timing' 'fast below slow' 'func SDC' \
		'contract pins' 'contract M7 band' 'contract supply'; do \
		grep -q "^FAIL  $$item " $(views_bad_out)/reports/views_check.txt || \
			{ echo "views-check-bad: the check did not fail on $$item" >&2; exit 1; }; \
	done
	for moved in 'pin differs  *egr_tvalid: held M4 0 109152 ' 'supply differs  *VDD: held M9 8080 1071 '; do \
		grep -q "^  $$moved" $(views_bad_out)/reports/views_check.txt || \
			{ echo "views-check-bad: the contract did not see '$$moved'" >&2; exit 1; }; \
	done
	for fault in missing unread; do \
		out=$(views_bad_out)/contract_$$fault; \
		contract=$$([ $$fault = unread ] && echo $(VIEWS_BAD_CONTRACT) || echo $$out/absent.txt); \
		rm -rf $$out && mkdir -p $$out/reports; \
		if $(call views_read_back,$$out,$(view_lef),$(view_libs),$(view_sdcs),,$$contract); then \
			echo "views-check-bad: the check passed with the contract $$fault" >&2; exit 1; \
		fi; \
		for item in outline pins 'M7 band' supply; do \
			grep -q "^FAIL  contract $$item  *$$fault: " $$out/reports/views_check.txt || \
				{ echo "views-check-bad: contract $$item did not fail with the contract $$fault" >&2; exit 1; }; \
		done; \
	done
	out=$(views_bad_out)/contract_outline; \
	rm -rf $$out && mkdir -p $$out/reports; \
	sed -f $(VIEWS_BAD_OUTLINE) $(VIEWS_CONTRACT) > $$out/contract.txt; \
	if cmp -s $(VIEWS_CONTRACT) $$out/contract.txt; then \
		echo "views-check-bad: $(VIEWS_BAD_OUTLINE) found no outline to change" >&2; exit 1; \
	fi; \
	if $(call views_read_back,$$out,$(view_lef),$(view_libs),$(view_sdcs),,$$out/contract.txt); then \
		echo "views-check-bad: the check passed with another outline held" >&2; exit 1; \
	fi; \
	grep -q "^FAIL  contract outline  *held " $$out/reports/views_check.txt || \
		{ echo "views-check-bad: contract outline did not fail on another outline held" >&2; exit 1; }
	@echo "views-check-bad: the check failed the broken views, as it must"

# The check must fail on a GDS with one wire of the top cell moved, a netlist
# with one pin on another net, a SPEF and func constraints that name the
# other level, on each of the four and on nothing else. The views are
# otherwise those of the last run.
views_identity_bad_out = $(views_bad_out)/identity
views_bad_copies = $(foreach suffix,gds v spef,$(views_identity_bad_out)/$(VIEWS_CELL).$(suffix))
views_bad_design = $(if $(filter $(TOP),$(VIEWS_CELL)),$(GRADE),$(TOP))
views_bad_sdcs   = func $(views_identity_bad_out)/$(VIEWS_CELL)_func.sdc scan_shift $(lastword $(view_sdcs))

views-identity-bad: views-inputs
	rm -rf $(views_identity_bad_out) && mkdir -p $(views_identity_bad_out)/reports
	python3 $(VIEWS_BAD_COPIES) --gds $(word 1,$(view_copies)) $(word 1,$(views_bad_copies)) \
		--netlist $(word 2,$(view_copies)) $(word 2,$(views_bad_copies)) \
		--spef $(word 3,$(view_copies)) $(word 3,$(views_bad_copies)) --spef-name $(views_bad_design)
	sed 's/^current_design .*/current_design $(views_bad_design)/' $(word 2,$(view_sdcs)) > $(word 2,$(views_bad_sdcs))
	if $(call views_check,$(views_identity_bad_out),$(view_lef),$(view_libs),$(views_bad_sdcs),,$(views_bad_copies)); then \
		echo "views-identity-bad: the check passed views that differ from the layout" >&2; exit 1; \
	fi
	report=$(views_identity_bad_out)/reports/views_check.txt; \
	for miss in 'GDS as signed off .* path only in the view: .* in the top cell on ' \
		'netlist as signed off  *1 line differs, first line ' \
		'SPEF as signed off  *1 line differs, first line 2$$' \
		'func SDC  *current_design $(views_bad_design), not $(VIEWS_CELL)$$'; do \
		grep -q "^FAIL  $$miss" $$report || \
			{ echo "views-identity-bad: the check did not fail on '$$miss'" >&2; exit 1; }; \
	done; \
	grep -q '^FAIL  4 of [0-9]* items missed$$' $$report || \
		{ echo "views-identity-bad: other items than the four changed failed" >&2; exit 1; }
	@echo "views-identity-bad: the check failed the changed GDS, netlist, SPEF and constraints, as it must"
