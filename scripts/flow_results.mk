# ============================================================================
# flow_results.mk
# Wire RC correlation and stage margins of the layout
# ============================================================================

# Results go to RESULTS_DIR. RESULTS_FROM is the build folder whose stage
# databases and reports are read.
RESULTS_DIR   ?= $(BUILD)/results
RESULTS_FROM  ?= $(BUILD)
RESULTS_TECH  ?= $(RESULTS_FROM)/tech/tech.tcl
RESULTS_RUN   ?= $(RUN_STATE)

results_env = FLOW_TECH=$(RESULTS_TECH) FLOW_SETUP=$(SETUP) FLOW_BLOCK_DIR=$(BLOCK_DIR) \
	FLOW_SDC=$(FUNC_SDC) FLOW_SCAN_SDC=$(SCAN_SDC) FLOW_KEEP_SDC=$(KEEP_SDC)

# ============================================================================
# Wire RC correlation
# ============================================================================

# The judged comparison is against sign-off's OpenRCX extraction of the
# database that sign-off read, the ECO stage's.
WIRE_RC_STAGE   ?= $(SIGNED_STAGE)
WIRE_RC_BASE     = $(RESULTS_FROM)/$(WIRE_RC_STAGE)/$(TOP)
WIRE_RC_OUT     ?= $(RESULTS_DIR)/wire_rc/$(WIRE_RC_STAGE)
WIRE_RC_OPENRCX ?= $(SIGNOFF_OUT)/parasitics/SS.spef

# $(call wire_rc_session,FOLDER,SETTINGS) writes both estimates and the pin loads.
wire_rc_session = mkdir -p $(1) && $(results_env) FLOW_IN=$(WIRE_RC_BASE).odb FLOW_OUT=$(1) $(2) \
	$(call layout_run,scripts/wire_rc.tcl,$(1)/wire_rc.log)

# $(call wire_rc_compare,FOLDER,RUN,OPTIONS) sets them against the extractions.
wire_rc_compare = python3 scripts/wire_rc.py --tech $(RESULTS_TECH) --session $(1)/wire_rc_session.txt \
	--pins $(1)/pin_loads.txt --pin-shapes $(1)/pin_shapes.txt --route-estimate $(1)/estimate_route.spef \
	--place-estimate $(1)/estimate_place.spef --extracted $(WIRE_RC_BASE).spef --def $(WIRE_RC_BASE).def \
	--openrcx $(WIRE_RC_OPENRCX) --out $(1) --run '$(2)' $(3)

.PHONY: wire-rc wire-rc-bad wire-rc-trial

wire-rc: $(WIRE_RC_BASE).odb $(WIRE_RC_BASE).spef $(WIRE_RC_BASE).def
	$(call wire_rc_session,$(WIRE_RC_OUT))
	$(call wire_rc_compare,$(WIRE_RC_OUT),make wire-rc on $(WIRE_RC_BASE).odb at $(RESULTS_RUN))

# The check must fail on layer values with half of each layer's capacitance,
# judged on the routes and used in the estimates.
wire-rc-bad: $(WIRE_RC_BASE).odb $(WIRE_RC_BASE).spef $(WIRE_RC_BASE).def
	$(call wire_rc_session,$(WIRE_RC_OUT)/bad,FLOW_RC_CASE=tests/cases/wire_rc_half_cap.tcl)
	awk '/^set_layer_rc -layer/ { $$7 = $$7 / 2 } { print }' $$(sed -n 's/^set tech(rc_script) *//p' $(RESULTS_TECH)) \
		> $(WIRE_RC_OUT)/bad/half_cap_values.tcl
	if $(call wire_rc_compare,$(WIRE_RC_OUT)/bad,make wire-rc-bad,--values $(WIRE_RC_OUT)/bad/half_cap_values.tcl) \
		> $(WIRE_RC_OUT)/bad/compare.log; then \
		echo "wire-rc-bad: the check passed layer values with half the capacitance" >&2; exit 1; \
	elif grep -q '^FAIL total wire capacitance' $(WIRE_RC_OUT)/bad/wire_rc.txt; then \
		echo "wire-rc-bad: the check failed the halved capacitance, as it must"; \
	else \
		echo "wire-rc-bad: the check failed, but not on the capacitance" >&2; exit 1; \
	fi

# The layer values fitted by the last wire-rc run, tried in the estimate. The
# flow's own values are left as they are.
wire-rc-trial: $(WIRE_RC_OUT)/suggested_rc.tcl
	$(call wire_rc_session,$(WIRE_RC_OUT)/trial,FLOW_RC_CASE=$(WIRE_RC_OUT)/suggested_rc.tcl)
	$(call wire_rc_compare,$(WIRE_RC_OUT)/trial,make wire-rc-trial on $(WIRE_RC_BASE).odb at $(RESULTS_RUN))

# ============================================================================
# Stage margins
# ============================================================================

MARGIN_OUT          ?= $(RESULTS_DIR)/stage_margins
MARGIN_COUNT        ?= 200
MARGIN_SIGNOFF      ?= $(SIGNOFF_OUT)/timing/func/SS/sta.tsv
MARGIN_HOLD_SPEF    ?= $(SIGNOFF_OUT)/parasitics/FF.spef
MARGIN_HOLD_SIGNOFF ?= $(SIGNOFF_OUT)/timing/func/FF/sta.tsv $(SIGNOFF_OUT)/timing/scan_shift/FF/sta.tsv

margin_base = $(RESULTS_FROM)/$(1)/$(TOP)

# Setup margin that each stage's repair keeps, read from the flow's scripts
# (the routing stage's from the block's set-up where it sets its own)
flow_setting = $(shell sed -n 's/^set $(1)  *\(-\{0,1\}[0-9.][0-9.]*\).*/\1/p' $(2))
MARGIN_SETTINGS = cts=$(call flow_setting,cts_setup_margin,$(BLOCK_DIR)/clock.tcl) \
	route=$(or $(call flow_setting,block(route_setup_margin),$(SETUP)),$(call flow_setting,route_setup_margin,flow/lib/route.tcl)) \
	eco=$(call flow_setting,eco_setup_margin,$(BLOCK_DIR)/eco.tcl)
MARGIN_HOLD_SETTINGS = cts=$(call flow_setting,cts_hold_margin,$(BLOCK_DIR)/clock.tcl) \
	route=$(call flow_setting,route_hold_margin,flow/lib/route.tcl) \
	eco=$(call flow_setting,eco_hold_margin,$(BLOCK_DIR)/eco.tcl)

# $(call stage_slack,FOLDER,STAGE,CLOCKS,WIRES,SETTINGS) times one database.
stage_slack = mkdir -p $(1) && $(results_env) FLOW_IN=$(call margin_base,$(2)).odb FLOW_OUT=$(1) \
	FLOW_MARGIN_CLOCKS=$(3) FLOW_MARGIN_WIRES=$(4) $(5) \
	$(call layout_run,scripts/stage_margins.tcl,$(1)/stage_margins.log)

# The ECO stage's hold margin is judged on its database timed with sign-off's
# fast-corner SPEF. An empty MARGIN_HOLD_SPEF leaves the session out, and the
# comparison then fails for want of it.
hold_signoff_session = $(if $(MARGIN_HOLD_SPEF),$(call stage_slack,$(1),eco,propagated,$(MARGIN_HOLD_SPEF),FLOW_MARGIN_CHECKS=hold $(2)))

.PHONY: stage-margins stage-margins-bad stage-margins-hold-bad

stage-margins: $(foreach stage,place cts route final eco,$(call margin_base,$(stage)).odb)
	$(call stage_slack,$(MARGIN_OUT)/place,place,ideal,placement)
	$(call stage_slack,$(MARGIN_OUT)/cts,cts,propagated,placement)
	$(call stage_slack,$(MARGIN_OUT)/route,route,propagated,global_routing)
	$(call stage_slack,$(MARGIN_OUT)/final,final,propagated,$(call margin_base,final).spef)
	$(call stage_slack,$(MARGIN_OUT)/eco,eco,propagated,$(call margin_base,eco).spef)
	$(call stage_slack,$(MARGIN_OUT)/final_placement,final,propagated,placement)
	$(call stage_slack,$(MARGIN_OUT)/final_global_route,final,propagated,global_routing)
	$(call hold_signoff_session,$(MARGIN_OUT)/signoff_ff)
	python3 scripts/stage_margins.py --reference final=$(MARGIN_OUT)/final/slack.txt \
		$(foreach stage,place cts route eco,--stage $(stage)=$(MARGIN_OUT)/$(stage)/slack.txt) --later eco \
		$(foreach stage,place cts route final eco,--summary $(stage)=$(RESULTS_FROM)/$(stage)/reports/summary.txt) \
		--estimate placement=$(MARGIN_OUT)/final_placement/slack.txt \
		--estimate global_route=$(MARGIN_OUT)/final_global_route/slack.txt \
		$(foreach setting,$(MARGIN_SETTINGS),--margin $(setting)) --signoff '$(MARGIN_SIGNOFF)' \
		--hold-reference final=$(MARGIN_OUT)/final/hold.txt \
		$(foreach stage,cts route eco,--hold-stage $(stage)=$(MARGIN_OUT)/$(stage)/hold.txt) \
		--hold-skip 'place=ideal clocks, and placement repairs no hold' \
		--hold-estimate placement=$(MARGIN_OUT)/final_placement/hold.txt \
		--hold-estimate global_route=$(MARGIN_OUT)/final_global_route/hold.txt \
		$(foreach setting,$(MARGIN_HOLD_SETTINGS),--hold-margin $(setting)) --hold-judged eco \
		--hold-extraction '$(if $(MARGIN_HOLD_SPEF),$(MARGIN_OUT)/signoff_ff/hold.txt)' \
		$(foreach facts,$(MARGIN_HOLD_SIGNOFF),--hold-signoff $(facts)) \
		--count $(MARGIN_COUNT) --out $(MARGIN_OUT) --run 'make stage-margins at $(RESULTS_RUN)'

# The check must fail on a route stage that estimates its wires at a tenth of
# their resistance and capacitance.
MARGIN_CASE = tests/cases/stage_margins_light_wires.tcl

stage-margins-bad: $(call margin_base,route).odb $(call margin_base,final).odb
	$(call stage_slack,$(MARGIN_OUT)/bad/final,final,propagated,$(call margin_base,final).spef)
	$(call stage_slack,$(MARGIN_OUT)/bad/route,route,propagated,global_routing,FLOW_MARGIN_CASE=$(MARGIN_CASE))
	if python3 scripts/stage_margins.py --reference final=$(MARGIN_OUT)/bad/final/slack.txt \
		--stage route=$(MARGIN_OUT)/bad/route/slack.txt \
		$(foreach stage,route final,--summary $(stage)=$(RESULTS_FROM)/$(stage)/reports/summary.txt) \
		$(foreach setting,$(MARGIN_SETTINGS),--margin $(setting)) --count $(MARGIN_COUNT) \
		--out $(MARGIN_OUT)/bad > $(MARGIN_OUT)/bad/compare.log; then \
		echo "stage-margins-bad: the check passed a route stage with light wires" >&2; exit 1; \
	elif grep -q '^FAIL route is .* optimistic' $(MARGIN_OUT)/bad/stage_margins.txt; then \
		echo "stage-margins-bad: the check failed the light wires of the route stage, as it must"; \
	else \
		echo "stage-margins-bad: the check failed, but not on the route stage's optimism" >&2; exit 1; \
	fi

# The check must fail on a sign-off extraction that reads every hold slack
# 20 ps lower than the flow's, and on nothing else.
MARGIN_HOLD_CASE = tests/cases/stage_margins_hold_shifted.tcl

stage-margins-hold-bad: $(call margin_base,final).odb $(call margin_base,eco).odb
	$(call stage_slack,$(MARGIN_OUT)/hold_bad/final,final,propagated,$(call margin_base,final).spef,FLOW_MARGIN_CHECKS=hold)
	$(call stage_slack,$(MARGIN_OUT)/hold_bad/eco,eco,propagated,$(call margin_base,eco).spef,FLOW_MARGIN_CHECKS=hold)
	$(call hold_signoff_session,$(MARGIN_OUT)/hold_bad/signoff_ff,FLOW_MARGIN_CASE=$(MARGIN_HOLD_CASE))
	if python3 scripts/stage_margins.py --hold-reference final=$(MARGIN_OUT)/hold_bad/final/hold.txt \
		--hold-stage eco=$(MARGIN_OUT)/hold_bad/eco/hold.txt \
		$(foreach stage,final eco,--summary $(stage)=$(RESULTS_FROM)/$(stage)/reports/summary.txt) \
		$(foreach setting,$(MARGIN_HOLD_SETTINGS),--hold-margin $(setting)) --hold-judged eco \
		--hold-extraction '$(if $(MARGIN_HOLD_SPEF),$(MARGIN_OUT)/hold_bad/signoff_ff/hold.txt)' \
		--count $(MARGIN_COUNT) --out $(MARGIN_OUT)/hold_bad > $(MARGIN_OUT)/hold_bad/compare.log; then \
		echo "stage-margins-hold-bad: the check passed a sign-off extraction 20 ps worse in hold" >&2; exit 1; \
	elif grep -q "^FAIL eco is .* optimistic in hold against sign-off's fast-corner extraction" \
		$(MARGIN_OUT)/hold_bad/stage_margins.txt && [ $$(grep -c '^FAIL' $(MARGIN_OUT)/hold_bad/stage_margins.txt) -eq 1 ]; then \
		echo "stage-margins-hold-bad: the check failed the ECO stage's hold margin alone, as it must"; \
	else \
		echo "stage-margins-hold-bad: the check failed, but not on the ECO stage's hold margin alone" >&2; exit 1; \
	fi
