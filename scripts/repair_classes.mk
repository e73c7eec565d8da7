# ============================================================================
# repair_classes.mk
# Repair cells of a run by stage, check and path
# ============================================================================

# REPAIR_BUILD holds the stage folders of the run that is read, with their
# logs. The tech set-up is taken from the same run.
REPAIR_BUILD    ?= $(BUILD)
REPAIR_OUT      ?= $(BUILD)/report
REPAIR_TECH     ?= $(REPAIR_BUILD)/tech/tech.tcl
REPAIR_SPEF     ?= $(REPAIR_BUILD)/eco/$(TOP).spef
REPAIR_RUN      ?= make repair-classes at $(RUN_STATE)
REPAIR_BAD      ?= tests/cases/repair_classes_stray.tcl
REPAIR_HOLD_BAD ?= tests/cases/repair_classes_hold_uncounted.tcl
REPAIR_SETUP_BAD ?= tests/cases/repair_classes_setup_uncounted.tcl
REPAIR_STAGES   := floorplan place cts route final eco

repair_env = FLOW_TECH=$(REPAIR_TECH) FLOW_SETUP=$(SETUP) FLOW_SDC=$(FUNC_SDC) FLOW_SCAN_SDC=$(SCAN_SDC)

# $(call repair_sessions,FOLDER,CASE,STAGE) dumps every stage's cells, and the
# ECO stage's netlist and hold slacks on its extracted wires. The case is
# sourced in the session of STAGE, the ECO stage unless given.
repair_sessions = mkdir -p $(1) && \
	for stage in $(REPAIR_STAGES); do \
		spef=; case=; \
		if [ $$stage = eco ]; then spef=$(REPAIR_SPEF); fi; \
		if [ $$stage = $(or $(3),eco) ]; then case=$(2); fi; \
		$(repair_env) FLOW_OUT=$(1) FLOW_REPAIR_STAGE=$$stage FLOW_CHECK_DB=$(REPAIR_BUILD)/$$stage/$(TOP).odb \
			FLOW_SPEF=$$spef FLOW_CHECK_CASE=$$case \
			$(call layout_run,scripts/repair_classes.tcl,$(1)/$$stage.log) > /dev/null || exit 1; \
	done

repair_report = python3 scripts/repair_classes.py --build $(REPAIR_BUILD) --dumps $(1) \
	--out $(1)/repair_classes.txt --run '$(2)'

.PHONY: repair-classes repair-classes-bad repair-classes-hold-bad repair-classes-setup-bad repair-classes-inputs

repair-classes-inputs:
	@for file in $(REPAIR_TECH) $(REPAIR_SPEF) $(foreach stage,$(REPAIR_STAGES),$(REPAIR_BUILD)/$(stage)/$(TOP).odb \
		$(REPAIR_BUILD)/$(stage)/$(stage).log); do \
		test -f $$file || { echo "repair-classes: $$file is missing" >&2; exit 1; }; \
	done

repair-classes: repair-classes-inputs
	$(call repair_sessions,$(REPAIR_OUT)/repair_classes)
	$(call repair_report,$(REPAIR_OUT)/repair_classes,$(REPAIR_RUN) on $(REPAIR_BUILD))

# The report must fail on an ECO layout that holds a buffer under a name that
# no repair command gives.
repair-classes-bad: repair-classes-inputs
	$(call repair_sessions,$(REPAIR_OUT)/repair_classes/bad,$(REPAIR_BAD))
	if $(call repair_report,$(REPAIR_OUT)/repair_classes/bad,make repair-classes-bad) \
		> $(REPAIR_OUT)/repair_classes/bad/report.log; then \
		echo "repair-classes-bad: the report passed a cell of no known kind" >&2; exit 1; \
	fi
	grep -q '^FAIL  cell kinds  *1 added cells of no known kind, first stray_buffer ' \
		$(REPAIR_OUT)/repair_classes/bad/repair_classes.txt || \
		{ echo "repair-classes-bad: the report did not fail on the cell of no known kind" >&2; exit 1; }
	@echo "repair-classes-bad: the report failed the cell of no known kind, as it must"

# The report must fail on a tree stage that holds a hold buffer which no count
# in its log covers and which the near-miss pass cannot have put in.
repair-classes-hold-bad: repair-classes-inputs
	$(call repair_sessions,$(REPAIR_OUT)/repair_classes/hold_bad,$(REPAIR_HOLD_BAD),cts)
	if $(call repair_report,$(REPAIR_OUT)/repair_classes/hold_bad,make repair-classes-hold-bad) \
		> $(REPAIR_OUT)/repair_classes/hold_bad/report.log; then \
		echo "repair-classes-hold-bad: the report passed a hold cell that no log counts" >&2; exit 1; \
	fi
	grep -Eq '^  clock tree +hold +[0-9]+ +[0-9]+ +FAIL$$' $(REPAIR_OUT)/repair_classes/hold_bad/repair_classes.txt && \
	grep -q '^FAIL  stage logs  *1 rows differ, first clock tree hold$$' $(REPAIR_OUT)/repair_classes/hold_bad/repair_classes.txt || \
		{ echo "repair-classes-hold-bad: the report did not fail on the tree stage's hold count" >&2; exit 1; }
	@echo "repair-classes-hold-bad: the report failed the uncounted hold cell, as it must"

# The report must fail on a routing stage that holds a setup buffer which no
# count in its log covers and which the near-miss pass cannot have put in.
repair-classes-setup-bad: repair-classes-inputs
	$(call repair_sessions,$(REPAIR_OUT)/repair_classes/setup_bad,$(REPAIR_SETUP_BAD),route)
	if $(call repair_report,$(REPAIR_OUT)/repair_classes/setup_bad,make repair-classes-setup-bad) \
		> $(REPAIR_OUT)/repair_classes/setup_bad/report.log; then \
		echo "repair-classes-setup-bad: the report passed a setup cell that no log counts" >&2; exit 1; \
	fi
	grep -Eq '^  routing +setup +[0-9]+ +[0-9]+ +FAIL$$' $(REPAIR_OUT)/repair_classes/setup_bad/repair_classes.txt && \
	grep -q '^FAIL  stage logs  *1 rows differ, first routing setup$$' $(REPAIR_OUT)/repair_classes/setup_bad/repair_classes.txt || \
		{ echo "repair-classes-setup-bad: the report did not fail on the routing stage's setup count" >&2; exit 1; }
	@echo "repair-classes-setup-bad: the report failed the uncounted setup cell, as it must"
