# ============================================================================
# sim_checks.mk
# Reset and scan shift simulations with their bad cases
# ============================================================================

SIM_CHECKS_OUT    ?= build/sim_checks
SIM_CHECK_SECONDS ?= 600

.PHONY: reset-check reset-check-bad scan-flush scan-flush-bad

# Each run leaves its exit status and seconds in LOG.status.
# $(call sim_timed,COMMAND,LOG)
sim_timed = start=$$(date +%s); timeout $(SIM_CHECK_SECONDS) $(1); \
	echo "$$? $$(( $$(date +%s) - start ))" > $(2).status

# A run passes on exit 0 with its PASS line. A bad case passes only on a
# non-zero exit with the FAIL line, so a run that breaks for another reason
# fails both. $(call sim_expect,NAME,LOG,pass|fail)
define sim_expect
read status elapsed < $(2).status; \
grep -E '^$(1): ' $(2) | head -n 40; \
echo "$(1): exit $$status after $$elapsed s, log $(2)"; \
if [ "$(3)" = pass ]; then \
	if [ $$status -ne 0 ] || ! grep -q '^$(1): PASS' $(2); then \
		grep -v '^$(1): ' $(2) | tail -n 20; echo "$(1): FAIL" >&2; exit 1; \
	fi; \
else \
	if [ $$status -eq 0 ] || ! grep -q '^$(1): FAIL' $(2); then \
		grep -v '^$(1): ' $(2) | tail -n 20; echo "$(1): no FAIL verdict on the bad case" >&2; exit 1; \
	fi; \
fi
endef

# ============================================================================
# Reset from an unknown start
# ============================================================================

RESET_CHECK_DIR   := $(SIM_CHECKS_OUT)/reset_check
# The RTL of the layout that is signed off, the patched copies of eco/
RESET_CHECK_RTL   := $(shell python3 -c 'import json; print(*json.load(open("$(CHECK_JSON)"))["files"])')
RESET_CHECK_LIST  := scripts/reset_check/reset_check.f
# The shortest reset that the interface specification accepts, one edge
RESET_CHECK_EDGES := 1

reset-check: $(RESET_CHECK_RTL)
	mkdir -p $(RESET_CHECK_DIR)
	$(call sim_timed,$(call sim_rtl,reset_check_tb,$(RESET_CHECK_LIST),$(RESET_CHECK_RTL) \
		+reset_edges=$(RESET_CHECK_EDGES),$(RESET_CHECK_DIR)/reset_check.log),$(RESET_CHECK_DIR)/reset_check.log)
	@$(call sim_expect,reset-check,$(RESET_CHECK_DIR)/reset_check.log,pass)

# The bad case is a copy of one RTL file with a counter left out of reset.
RESET_CHECK_CASE  := tests/cases/reset_check_credit_reset.sed
RESET_CHECK_FILE  := $(filter %/mte_sc_port.sv,$(RESET_CHECK_RTL))
RESET_CHECK_COPY  := $(RESET_CHECK_DIR)/bad/$(notdir $(RESET_CHECK_FILE))

reset-check-bad: $(RESET_CHECK_RTL)
	mkdir -p $(RESET_CHECK_DIR)/bad
	sed -f $(RESET_CHECK_CASE) $(RESET_CHECK_FILE) > $(RESET_CHECK_COPY)
	if diff $(RESET_CHECK_FILE) $(RESET_CHECK_COPY); then \
		echo "reset-check-bad: $(RESET_CHECK_CASE) changed nothing in $(RESET_CHECK_FILE)" >&2; exit 1; \
	fi
	$(call sim_timed,$(call sim_rtl,reset_check_tb,$(RESET_CHECK_LIST), \
		$(patsubst $(RESET_CHECK_FILE),$(RESET_CHECK_COPY),$(RESET_CHECK_RTL)) +reset_edges=$(RESET_CHECK_EDGES), \
		$(RESET_CHECK_DIR)/bad/reset_check.log),$(RESET_CHECK_DIR)/bad/reset_check.log)
	@$(call sim_expect,reset-check,$(RESET_CHECK_DIR)/bad/reset_check.log,fail)
	@echo "reset-check-bad: the check failed on $(RESET_CHECK_CASE), as it must"

# ============================================================================
# Scan shift of the final netlist
# ============================================================================

SCAN_FLUSH_NETLIST ?= $(BUILD)/$(SIGNED_STAGE)/$(TOP).v
SCAN_FLUSH_TOP     ?= $(TOP)
SCAN_FLUSH_DIR     := $(SIM_CHECKS_OUT)/scan_flush
SCAN_FLUSH_LIST    := scripts/scan_flush/scan_flush.f
SCAN_FLUSH_KIT     ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
SCAN_FLUSH_MODELS  := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(SCAN_FLUSH_KIT)/asap7sc7p5t_$(group)_RVT_*.v)) \
                      $(SCAN_FLUSH_KIT)/empty.v

# $(call scan_flush_run,DIR,NETLIST,pass|fail)
define scan_flush_run
test -f $(2) || { echo "scan-flush: no netlist $(2)" >&2; exit 1; }
test $(words $(SCAN_FLUSH_MODELS)) -eq 6 || { echo "scan-flush: cell models missing in $(SCAN_FLUSH_KIT)" >&2; exit 1; }
python3 scripts/scan_flush/cell_models.py --out $(1)/cells.v $(SCAN_FLUSH_MODELS)
python3 scripts/scan_flush/scan_chains.py $(2) --top $(SCAN_FLUSH_TOP) --plusargs $(1)/chains.f > $(1)/chains.txt
cat $(1)/chains.txt
$(call sim_timed,$(call sim_gates,scan_flush_tb,$(SCAN_FLUSH_LIST) $(1)/chains.f,$(1)/cells.v $(2), \
	$(1)/scan_flush.log),$(1)/scan_flush.log)
@$(call sim_expect,scan-flush,$(1)/scan_flush.log,$(3))
endef

scan-flush:
	mkdir -p $(SCAN_FLUSH_DIR)
	$(call scan_flush_run,$(SCAN_FLUSH_DIR),$(SCAN_FLUSH_NETLIST),pass)

# The bad case is a copy of the netlist with one scan input tied low.
SCAN_FLUSH_CASE := tests/cases/scan_flush_tied_si.sed
SCAN_FLUSH_COPY := $(SCAN_FLUSH_DIR)/bad/$(notdir $(SCAN_FLUSH_NETLIST))

scan-flush-bad:
	mkdir -p $(SCAN_FLUSH_DIR)/bad
	test -f $(SCAN_FLUSH_NETLIST) || { echo "scan-flush-bad: no netlist $(SCAN_FLUSH_NETLIST)" >&2; exit 1; }
	sed -f $(SCAN_FLUSH_CASE) $(SCAN_FLUSH_NETLIST) > $(SCAN_FLUSH_COPY)
	if diff $(SCAN_FLUSH_NETLIST) $(SCAN_FLUSH_COPY); then \
		echo "scan-flush-bad: $(SCAN_FLUSH_CASE) changed nothing in $(SCAN_FLUSH_NETLIST)" >&2; exit 1; \
	fi
	$(call scan_flush_run,$(SCAN_FLUSH_DIR)/bad,$(SCAN_FLUSH_COPY),fail)
	@echo "scan-flush-bad: the check failed on $(SCAN_FLUSH_CASE), as it must"
