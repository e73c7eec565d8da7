# ============================================================================
# change_slack.mk
# Slack of the functional change against its base release
# ============================================================================

# The base release's layout is timed by sign-off's slack check in a run of
# its own, and its endpoints are compared with those of the change's
# sign-off run. Only endpoints behind a net that the change touches, in
# either layout, may move by more than 1 ps.
CHANGE_BASE_STAGE  ?= metal
CHANGE_BASE_CONFIG ?= signoff/$(DESIGN).toml
CHANGE_BASE_OUT    ?= build/signoff/base_$(DESIGN)
CHANGE_SLACK_OUT   ?= $(BUILD)/report/change_slack
CHANGE_NETS        := $(BUILD)/change/route/nets.txt
CHANGE_EMPTY_CONE  ?= tests/cases/change_slack_no_cone.txt

change_cone = $(report_env) FLOW_IN=$(1) FLOW_OUT=$(CHANGE_SLACK_OUT) FLOW_CHANGE_NETS=$(CHANGE_NETS) FLOW_CHANGE_CONE=$(2) \
	$(call layout_run,scripts/change_cone.tcl,$(2:.txt=.log))
change_compare = python3 scripts/change_slack.py --base $(CHANGE_BASE_OUT)/timing --change $(SIGNOFF_OUT)/timing \
	$(foreach cone,$(1),--cone $(cone)) --out $(2) --run 'make change-slack at $(RUN_STATE)'

.PHONY: change-slack change-slack-bad

change-slack: $(BUILD)/$(CHANGE_BASE_STAGE)/$(TOP).gds $(BUILD)/change/$(TOP).odb
	@test -f $(SIGNOFF_OUT)/timing/func/SS/sta.tsv || \
		{ echo "change-slack: no sign-off timing of the change in $(SIGNOFF_OUT)" >&2; exit 1; }
	mkdir -p $(CHANGE_SLACK_OUT)
	signoff run $(CHANGE_BASE_CONFIG) --only slack -j 4 --out $(CHANGE_BASE_OUT) > $(CHANGE_SLACK_OUT)/base_signoff.log 2>&1 || \
		echo "change-slack: the base's sign-off timing did not pass, see $(CHANGE_SLACK_OUT)/base_signoff.log"
	$(call change_cone,$(BUILD)/$(CHANGE_BASE_STAGE)/$(TOP).odb,$(CHANGE_SLACK_OUT)/cone_base.txt)
	$(call change_cone,$(BUILD)/change/$(TOP).odb,$(CHANGE_SLACK_OUT)/cone_change.txt)
	$(call change_compare,$(CHANGE_SLACK_OUT)/cone_base.txt $(CHANGE_SLACK_OUT)/cone_change.txt,$(CHANGE_SLACK_OUT)/change_slack.txt)

# With no endpoint taken as behind the change, the changed status bits must
# show as moved.
change-slack-bad:
	mkdir -p $(CHANGE_SLACK_OUT)/bad
	if $(call change_compare,$(CHANGE_EMPTY_CONE),$(CHANGE_SLACK_OUT)/bad/change_slack.txt) > /dev/null; then \
		echo "change-slack-bad: the comparison passed with no endpoint behind the change" >&2; exit 1; \
	fi
	grep -q '^FAIL  outside .*flags_q' $(CHANGE_SLACK_OUT)/bad/change_slack.txt || \
		{ echo "change-slack-bad: the comparison did not fail on the changed status bits" >&2; exit 1; }
	@echo "change-slack-bad: the comparison failed on the changed status bits, as it must"
