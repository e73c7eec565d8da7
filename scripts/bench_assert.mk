# ============================================================================
# bench_assert.mk
# Bad case of the bench's entry context assertion
# ============================================================================

BENCH_ASSERT_OUT     ?= build/bench_assert
BENCH_ASSERT_SECONDS ?= 300

BENCH_ASSERT_TOP     := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_ASSERT_RTL     := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
BENCH_ASSERT_TB      := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')
BENCH_ASSERT_PERIOD  := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_ASSERT_MODELS  := models/ICGx1_ASAP7_75t_L.v models/fakeram_256x64.v models/fakeregfile_128x64.v

# planted fault and a short run with completions on subchannel 0
BENCH_ASSERT_RUN     := +test=latency
BENCH_ASSERT_CASE    := tests/cases/bench_free_entry_context.sed
BENCH_ASSERT_FILE    := rtl/mte_conflict_table.sv
BENCH_ASSERT_COPY    := $(BENCH_ASSERT_OUT)/bad/$(notdir $(BENCH_ASSERT_FILE))
BENCH_ASSERT_LINE    := ^ERROR cycle [0-9]*: model: entry context:

.PHONY: bench-assert-bad

# $(call bench_assert_run,RTL_FILES,LOG)
bench_assert_run = timeout $(BENCH_ASSERT_SECONDS) $(call sim_rtl,$(BENCH_ASSERT_TOP),,$(BENCH_ASSERT_MODELS) $(1) \
	$(BENCH_ASSERT_TB) $(BENCH_ASSERT_RUN) +period_ns=$(BENCH_ASSERT_PERIOD),$(2)); echo $$? > $(2).status

# ============================================================================
# Free entry context on a port
# ============================================================================

# The same run on the clean RTL must pass without the assertion's message,
# so that the planted line is the only cause of the failure.
bench-assert-bad:
	test -n "$(SIM_TOOL)" || { echo "bench-assert-bad: no simulator, tools/sim.mk is not included" >&2; exit 1; }
	mkdir -p $(BENCH_ASSERT_OUT)/bad
	sed -f $(BENCH_ASSERT_CASE) $(BENCH_ASSERT_FILE) > $(BENCH_ASSERT_COPY)
	if diff $(BENCH_ASSERT_FILE) $(BENCH_ASSERT_COPY); then \
		echo "bench-assert-bad: $(BENCH_ASSERT_CASE) changed nothing in $(BENCH_ASSERT_FILE)" >&2; exit 1; \
	fi

	$(call bench_assert_run,$(BENCH_ASSERT_RTL),$(BENCH_ASSERT_OUT)/clean.log)
	status=$$(cat $(BENCH_ASSERT_OUT)/clean.log.status); \
	echo "bench-assert-bad: clean RTL exit $$status, log $(BENCH_ASSERT_OUT)/clean.log"; \
	if [ "$$status" -ne 0 ] || [ "$$(grep '^BENCH ' $(BENCH_ASSERT_OUT)/clean.log | tail -n 1)" != "BENCH PASS" ] || \
		grep -q '$(BENCH_ASSERT_LINE)' $(BENCH_ASSERT_OUT)/clean.log; then \
		tail -n 20 $(BENCH_ASSERT_OUT)/clean.log; echo "bench-assert-bad: the clean RTL did not pass" >&2; exit 1; \
	fi

	$(call bench_assert_run,$(patsubst $(BENCH_ASSERT_FILE),$(BENCH_ASSERT_COPY),$(BENCH_ASSERT_RTL)),$(BENCH_ASSERT_OUT)/bad/bad.log)
	status=$$(cat $(BENCH_ASSERT_OUT)/bad/bad.log.status); \
	echo "bench-assert-bad: planted fault exit $$status, log $(BENCH_ASSERT_OUT)/bad/bad.log"; \
	grep '$(BENCH_ASSERT_LINE)' $(BENCH_ASSERT_OUT)/bad/bad.log | head -n 5; \
	if [ "$$status" -eq 0 ] || ! grep -q '^BENCH FAIL' $(BENCH_ASSERT_OUT)/bad/bad.log || \
		! grep -q '$(BENCH_ASSERT_LINE)' $(BENCH_ASSERT_OUT)/bad/bad.log; then \
		tail -n 20 $(BENCH_ASSERT_OUT)/bad/bad.log; echo "bench-assert-bad: the assertion did not fire on the planted fault" >&2; exit 1; \
	fi
	@echo "bench-assert-bad: the entry context assertion failed on $(BENCH_ASSERT_CASE), as it must"
