# ============================================================================
# bench_eco.mk
# Patched bench against the locked bench and the unmended RTL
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

# void link transfers, without the mend and with it
BENCH_LINK_OUT     = $(BENCH_ECO_OUT)/link_reset
BENCH_LINK_MEND   := eco/rtl_link_reset.patch
BENCH_LINK_FILES   = $(patsubst $(ECO_SRC)/%,$(BENCH_LINK_OUT)/%,$(BENCH_ECO_RTL) $(BENCH_ECO_TB))
BENCH_LINK_STEPS  := 10
BENCH_LINK_FAULT1 := 7 reads issued on held command credits
BENCH_LINK_FAULT2 := 257 write-data beats sent on held credits
BENCH_LINK_FAULT3 := completion beat on egress
BENCH_LINK_FAULT4 := response credit returned
# case 5 shows only as the port's assertion, reported by the simulator
BENCH_LINK_PORT   := mte_sc_port\.sv

.PHONY: bench-eco-locked-bad bench-link-reset-bad

# $(call bench_eco_run,BENCH_FILES,LOG)
bench_eco_run = timeout $(BENCH_ECO_SECONDS) $(call sim_rtl,$(BENCH_ECO_TOP),,$(BENCH_ECO_MODELS) $(BENCH_ECO_RTL) \
	$(1) $(BENCH_ECO_RUN) +period_ns=$(BENCH_ECO_PERIOD),$(2)); echo $$? > $(2).status

# $(call bench_link_run,RTL_AND_BENCH_FILES,PLUSARGS,LOG)
bench_link_run = timeout $(BENCH_ECO_SECONDS) $(call sim_rtl,$(BENCH_ECO_TOP),,$(BENCH_ECO_MODELS) $(1) \
	+test=link_reset $(2) +period_ns=$(BENCH_ECO_PERIOD),$(3)); echo $$? > $(3).status

# $(call bench_link_fails,CASE,FAULT), for the run of the case on each subchannel
bench_link_fails = for sc in 0 1; do \
		log=$(BENCH_LINK_OUT)/case$(1).sc$$sc.log; \
		if [ "$$(cat $$log.status)" -eq 0 ] || ! grep -q '^BENCH FAIL' $$log || \
			! grep -q "^ERROR cycle [0-9]*: bench: link reset case $(1) .* on subchannel $$sc: $(2)" $$log; then \
			tail -n 20 $$log; echo "bench-link-reset-bad: case $(1) on subchannel $$sc did not fail with '$(2)' without the mend" >&2; exit 1; \
		fi; \
	done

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

# ============================================================================
# Void link transfers around a one-edge reset
# ============================================================================

# Each case of the link_reset test must fail alone on the RTL without the
# mend, with its own line, and the whole test must pass on the patched RTL.
bench-link-reset-bad: $(ECO_SOURCES)
	test -n "$(SIM_TOOL)" || { echo "bench-link-reset-bad: no simulator, tools/sim.mk is not included" >&2; exit 1; }
	test -n "$(BENCH_ECO_TOP)" -a -n "$(BENCH_ECO_PERIOD)" -a -n "$(BENCH_ECO_TB)" || \
		{ echo "bench-link-reset-bad: the design files were not read" >&2; exit 1; }
	test -n "$(filter $(BENCH_LINK_MEND),$(ECO_PATCHES))" || \
		{ echo "bench-link-reset-bad: $(BENCH_LINK_MEND) is not among the patches" >&2; exit 1; }
	rm -rf $(BENCH_LINK_OUT)
	mkdir -p $(BENCH_LINK_OUT)
	cp -r rtl tb $(BENCH_LINK_OUT)/
	for file in $(filter-out $(BENCH_LINK_MEND),$(ECO_PATCHES)); do \
		patch -p1 --forward --no-backup-if-mismatch -r - -d $(BENCH_LINK_OUT) < $$file > /dev/null || \
			{ echo "bench-link-reset-bad: $$file does not apply" >&2; exit 1; }; \
	done
	if diff -rq $(BENCH_LINK_OUT)/rtl $(ECO_SRC)/rtl > /dev/null; then \
		echo "bench-link-reset-bad: the RTL without $(BENCH_LINK_MEND) equals the patched RTL" >&2; exit 1; \
	fi
	diff -rq $(BENCH_LINK_OUT)/tb $(ECO_SRC)/tb || { echo "bench-link-reset-bad: the copy's bench is not the patched bench" >&2; exit 1; }

	$(call bench_link_run,$(BENCH_ECO_RTL) $(BENCH_ECO_TB),,$(BENCH_LINK_OUT)/patched.log)
	log=$(BENCH_LINK_OUT)/patched.log; status=$$(cat $$log.status); steps=$$(grep -c '^link reset case [1-5] ' $$log); \
	echo "bench-link-reset-bad: patched RTL exit $$status, $$steps steps, log $$log"; \
	if [ "$$status" -ne 0 ] || [ "$$(grep '^BENCH ' $$log | tail -n 1)" != "BENCH PASS" ] || grep -q '^ERROR' $$log || \
		[ "$$steps" -ne $(BENCH_LINK_STEPS) ]; then \
		tail -n 20 $$log; echo "bench-link-reset-bad: the patched RTL did not pass all $(BENCH_LINK_STEPS) steps" >&2; exit 1; \
	fi

	for number in 1 2 3 4 5; do \
		for sc in 0 1; do \
			log=$(BENCH_LINK_OUT)/case$$number.sc$$sc.log; \
			$(call bench_link_run,$(BENCH_LINK_FILES),+case=$$number +subchannel=$$sc,$$log); \
			echo "bench-link-reset-bad: case $$number on subchannel $$sc without the mend exit $$(cat $$log.status)"; \
			{ grep '^ERROR cycle [0-9]*: bench\|^BENCH' $$log; grep '^ERROR' $$log | grep -v '^ERROR cycle' | head -n 1; } | head -n 4 || true; \
		done; \
	done
	$(call bench_link_fails,1,$(BENCH_LINK_FAULT1))
	$(call bench_link_fails,2,$(BENCH_LINK_FAULT2))
	$(call bench_link_fails,3,$(BENCH_LINK_FAULT3))
	$(call bench_link_fails,3,$(BENCH_LINK_FAULT4))
	$(call bench_link_fails,4,$(BENCH_LINK_FAULT3))
	$(call bench_link_fails,4,$(BENCH_LINK_FAULT4))
	for sc in 0 1; do \
		log=$(BENCH_LINK_OUT)/case5.sc$$sc.log; \
		if [ "$$(cat $$log.status)" -eq 0 ] || ! awk -v start="^link reset case 5 .* on subchannel $$sc," '$$0 ~ start { seen = 1 } \
			seen && /^ERROR/ && !/^ERROR cycle/ && /$(BENCH_LINK_PORT)/ { found = 1 } END { exit !found }' $$log; then \
			tail -n 20 $$log; echo "bench-link-reset-bad: case 5 on subchannel $$sc fired no assertion of the port without the mend" >&2; exit 1; \
		fi; \
	done
	@echo "bench-link-reset-bad: every case failed without the mend and the test passed with it, as it must"
