# ============================================================================
# lockstep.mk
# Current RTL beside release 1.0 under the bench
# ============================================================================

LOCKSTEP_OUT      ?= build/lockstep
LOCKSTEP_RELEASE  := f5cd651
LOCKSTEP_PREFIX   := release_1_0_
LOCKSTEP_TOP      := lockstep_current
# A git revision of the current RTL, or empty for the work tree
LOCKSTEP_CURRENT  ?=
# Two runs at once, because four at once took more than four cores at times.
LOCKSTEP_JOBS     ?= 2
LOCKSTEP_SECONDS  ?= 120

LOCKSTEP_LIST     := scripts/lockstep/lockstep.f
LOCKSTEP_MODELS   := $(shell sed -n 's,^\(models/.*\)$$,\1,p' $(LOCKSTEP_LIST))
LOCKSTEP_BENCH    := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')
LOCKSTEP_PERIOD   := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: lockstep lockstep-bad lockstep-order-bad lockstep-ports-bad

# $(call lockstep_copies,DIR,CURRENT,WRAPPER)
lockstep_copies = rm -rf $(1)/release $(1)/current && mkdir -p $(1) && \
	python3 scripts/lockstep/rename.py --release $(LOCKSTEP_RELEASE) --prefix $(LOCKSTEP_PREFIX) \
	--current-top $(LOCKSTEP_TOP) $(if $(2),--current $(2)) --wrapper $(3) --models $(LOCKSTEP_MODELS) --out $(1)

# Every bench run of design.json, with the wrapper as the design.
# $(call lockstep_runs,DIR,CURRENT,pass|difference)
define lockstep_runs
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(1)/runs.txt
$(call sim_rtl_runs,boxfish_mte_tb,$(LOCKSTEP_LIST) $(1)/design.f,$(LOCKSTEP_BENCH) +period_ns=$(LOCKSTEP_PERIOD), \
	$(1)/runs.txt,$(1),$(LOCKSTEP_JOBS),$(LOCKSTEP_SECONDS)) || echo "lockstep: the simulator ended non-zero"
python3 scripts/lockstep/summary.py --runs $(1)/runs.txt --dir $(1)/runs --out $(1)/summary.txt --expect $(3) \
	--title "Release 1.0 ($(LOCKSTEP_RELEASE)) beside $(or $(2),the work tree), bench runs of design.json"
endef

# ============================================================================
# Current RTL against release 1.0
# ============================================================================

lockstep:
	$(call lockstep_copies,$(LOCKSTEP_OUT),$(LOCKSTEP_CURRENT),scripts/lockstep/boxfish_mte_lockstep.sv)
	$(call lockstep_runs,$(LOCKSTEP_OUT),$(LOCKSTEP_CURRENT),pass)

# ============================================================================
# Bad cases
# ============================================================================

# Release 1.0 stands on both sides, so the planted line in its copy is the
# only difference.
LOCKSTEP_CASE      := tests/cases/lockstep_skid_last.sed
LOCKSTEP_CASE_FILE := $(LOCKSTEP_OUT)/bad/release/rtl/mte_egress.sv

lockstep-bad:
	$(call lockstep_copies,$(LOCKSTEP_OUT)/bad,$(LOCKSTEP_RELEASE),scripts/lockstep/boxfish_mte_lockstep.sv)
	mv $(LOCKSTEP_CASE_FILE) $(LOCKSTEP_CASE_FILE).orig
	sed -f $(LOCKSTEP_CASE) $(LOCKSTEP_CASE_FILE).orig > $(LOCKSTEP_CASE_FILE)
	if diff $(LOCKSTEP_CASE_FILE).orig $(LOCKSTEP_CASE_FILE); then \
		echo "lockstep-bad: $(LOCKSTEP_CASE) changed nothing in $(LOCKSTEP_CASE_FILE)" >&2; exit 1; \
	fi
	$(call lockstep_runs,$(LOCKSTEP_OUT)/bad,$(LOCKSTEP_RELEASE),difference)
	@echo "lockstep-bad: the lockstep failed on $(LOCKSTEP_CASE) with a reported difference, as it must"

# The descriptor order check must fail when the current copy writes each
# descriptor into the word of the neighbouring table entry.
LOCKSTEP_ORDER_CASE := tests/cases/lockstep_word_reuse.sed
LOCKSTEP_ORDER_FILE := $(LOCKSTEP_OUT)/order_bad/current/rtl/mte_desc_queues.sv

lockstep-order-bad:
	$(call lockstep_copies,$(LOCKSTEP_OUT)/order_bad,$(LOCKSTEP_CURRENT),scripts/lockstep/boxfish_mte_lockstep.sv)
	mv $(LOCKSTEP_ORDER_FILE) $(LOCKSTEP_ORDER_FILE).orig
	sed -f $(LOCKSTEP_ORDER_CASE) $(LOCKSTEP_ORDER_FILE).orig > $(LOCKSTEP_ORDER_FILE)
	if diff $(LOCKSTEP_ORDER_FILE).orig $(LOCKSTEP_ORDER_FILE); then \
		echo "lockstep-order-bad: $(LOCKSTEP_ORDER_CASE) changed nothing in $(LOCKSTEP_ORDER_FILE)" >&2; exit 1; \
	fi
	$(call lockstep_runs,$(LOCKSTEP_OUT)/order_bad,$(LOCKSTEP_CURRENT),order)
	@echo "lockstep-order-bad: the descriptor order check failed on $(LOCKSTEP_ORDER_CASE), as it must"

# The port check must refuse a wrapper whose ports differ from the top's.
LOCKSTEP_PORTS_CASE := tests/cases/lockstep_narrow_port.sed
LOCKSTEP_PORTS_DIR  := $(LOCKSTEP_OUT)/ports_bad

lockstep-ports-bad:
	mkdir -p $(LOCKSTEP_PORTS_DIR)
	sed -f $(LOCKSTEP_PORTS_CASE) scripts/lockstep/boxfish_mte_lockstep.sv > $(LOCKSTEP_PORTS_DIR)/boxfish_mte_lockstep.sv
	if diff scripts/lockstep/boxfish_mte_lockstep.sv $(LOCKSTEP_PORTS_DIR)/boxfish_mte_lockstep.sv; then \
		echo "lockstep-ports-bad: $(LOCKSTEP_PORTS_CASE) changed nothing" >&2; exit 1; \
	fi
	if { $(call lockstep_copies,$(LOCKSTEP_PORTS_DIR),$(LOCKSTEP_CURRENT),$(LOCKSTEP_PORTS_DIR)/boxfish_mte_lockstep.sv); } \
		> $(LOCKSTEP_PORTS_DIR)/rename.log 2>&1; then \
		echo "lockstep-ports-bad: the port check passed a narrower port" >&2; exit 1; \
	fi
	cat $(LOCKSTEP_PORTS_DIR)/rename.log
	grep -q '^lockstep: port sc1_cmd_page is .output logic \[26:0\]' $(LOCKSTEP_PORTS_DIR)/rename.log || \
		{ echo "lockstep-ports-bad: the port check failed for another reason" >&2; exit 1; }
	@echo "lockstep-ports-bad: the port check failed on $(LOCKSTEP_PORTS_CASE), as it must"
