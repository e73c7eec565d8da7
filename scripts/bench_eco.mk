# ============================================================================
# bench_eco.mk
# Locked bench against the patched RTL
# ============================================================================

BENCH_ECO_OUT     ?= build/bench_eco
BENCH_ECO_SECONDS ?= 300

bench_eco_field    = $(shell python3 -c 'import json; v = json.load(open("$(1)"))$(2); print(*v) if isinstance(v, list) else print(v)')
BENCH_ECO_TOP     := $(call bench_eco_field,design_eco.json,["bench"]["top"])
BENCH_ECO_RTL     := $(call bench_eco_field,design_eco.json,["files"])
BENCH_ECO_TB      := $(call bench_eco_field,design_eco.json,["bench"]["files"])
BENCH_LOCKED_TB   := $(call bench_eco_field,design.json,["bench"]["files"])
BENCH_ECO_PERIOD  := $(call bench_eco_field,design_eco.json,["clocks"][0]["period_ns"])
BENCH_ECO_MODELS  := models/ICGx1_ASAP7_75t_L.v models/fakeram_256x64.v models/fakeregfile_128x64.v

BENCH_ECO_RUN     := +test=errors
BENCH_ECO_CASE    := length and acknowledgement error
BENCH_ECO_LINE    := ^ERROR cycle [0-9]*: bench: $(BENCH_ECO_CASE): client 8 got CTRL_ERROR, expected LENGTH_ERROR$$
# the model's verdict on the same completion
BENCH_ECO_MODEL   := ^ERROR cycle [0-9]*: model: request [0-9]* (op 1 client 8 tag [0-9]* page [0-9]*) with a length error answered CTRL_ERROR$$

.PHONY: bench-eco-locked-bad

# $(call bench_eco_run,BENCH_FILES,LOG)
bench_eco_run = timeout $(BENCH_ECO_SECONDS) $(call sim_rtl,$(BENCH_ECO_TOP),,$(BENCH_ECO_MODELS) $(BENCH_ECO_RTL) \
	$(1) $(BENCH_ECO_RUN) +period_ns=$(BENCH_ECO_PERIOD),$(2)); echo $$? > $(2).status

# ============================================================================
# Released write status priority in the locked bench
# ============================================================================

# The patched bench must pass the errors test on the patched RTL, and the
# locked bench must fail it on its case of both errors and on nothing else.
# Every other error line fails the bad case, so that a fault elsewhere in
# the patched RTL cannot stand in for the planted one.
bench-eco-locked-bad: $(ECO_SOURCES)
	test -n "$(SIM_TOOL)" || { echo "bench-eco-locked-bad: no simulator, tools/sim.mk is not included" >&2; exit 1; }
	test -n "$(BENCH_ECO_TOP)" -a -n "$(BENCH_ECO_PERIOD)" -a -n "$(BENCH_ECO_TB)" -a -n "$(BENCH_LOCKED_TB)" || \
		{ echo "bench-eco-locked-bad: the design files were not read" >&2; exit 1; }
	if [ "$(BENCH_ECO_TB)" = "$(BENCH_LOCKED_TB)" ] || cmp -s tb/boxfish_mte_tb.sv $(ECO_SRC)/tb/boxfish_mte_tb.sv; then \
		echo "bench-eco-locked-bad: the ECO level runs the locked bench" >&2; exit 1; \
	fi
	mkdir -p $(BENCH_ECO_OUT)/bad

	$(call bench_eco_run,$(BENCH_ECO_TB),$(BENCH_ECO_OUT)/patched.log)
	status=$$(cat $(BENCH_ECO_OUT)/patched.log.status); \
	echo "bench-eco-locked-bad: patched bench exit $$status, log $(BENCH_ECO_OUT)/patched.log"; \
	if [ "$$status" -ne 0 ] || [ "$$(grep '^BENCH ' $(BENCH_ECO_OUT)/patched.log | tail -n 1)" != "BENCH PASS" ] || \
		grep -q '^ERROR' $(BENCH_ECO_OUT)/patched.log; then \
		tail -n 20 $(BENCH_ECO_OUT)/patched.log; echo "bench-eco-locked-bad: the patched bench did not pass" >&2; exit 1; \
	fi

	$(call bench_eco_run,$(BENCH_LOCKED_TB),$(BENCH_ECO_OUT)/bad/locked.log)
	status=$$(cat $(BENCH_ECO_OUT)/bad/locked.log.status); \
	echo "bench-eco-locked-bad: locked bench exit $$status, log $(BENCH_ECO_OUT)/bad/locked.log"; \
	grep '^ERROR\|^BENCH' $(BENCH_ECO_OUT)/bad/locked.log | head -n 12; \
	if [ "$$status" -eq 0 ] || ! grep -q '^BENCH FAIL' $(BENCH_ECO_OUT)/bad/locked.log || \
		! grep -q '$(BENCH_ECO_LINE)' $(BENCH_ECO_OUT)/bad/locked.log; then \
		tail -n 20 $(BENCH_ECO_OUT)/bad/locked.log; \
		echo "bench-eco-locked-bad: the locked bench did not fail on '$(BENCH_ECO_CASE)'" >&2; exit 1; \
	fi; \
	if grep '^ERROR cycle' $(BENCH_ECO_OUT)/bad/locked.log | grep -v -e '$(BENCH_ECO_LINE)' -e '$(BENCH_ECO_MODEL)'; then \
		echo "bench-eco-locked-bad: the locked bench also failed for another reason" >&2; exit 1; \
	fi
	@echo "bench-eco-locked-bad: the locked bench failed on '$(BENCH_ECO_CASE)' alone, as it must"
