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
.PHONY: lockstep-eco lockstep-eco-bad lockstep-eco-status-bad lockstep-eco-kept-bad

# $(call lockstep_copies,DIR,CURRENT,WRAPPER[,DESIGN_FILE])
lockstep_copies = rm -rf $(1)/release $(1)/current && mkdir -p $(1) && \
	python3 scripts/lockstep/rename.py --release $(LOCKSTEP_RELEASE) --prefix $(LOCKSTEP_PREFIX) \
	--current-top $(LOCKSTEP_TOP) $(if $(2),--current $(2)) $(if $(4),--design $(4)) --wrapper $(3) \
	--models $(LOCKSTEP_MODELS) --out $(1)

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

# ============================================================================
# Patched RTL against release 1.0
# ============================================================================

# The copies of rtl/ and tb/ with every eco/*.patch applied, under their own
# bench. A difference passes only as the status of a write-back completion
# that had both a length error and an acknowledgement error, LENGTH_ERROR in
# release 1.0 and CTRL_ERROR in the patched copy. The egress payload is
# compared only while egr_tvalid is high, since the link reset mend changes
# what the idle egress register shows after a reset. The link reset test is
# left out, because it drives the credits and response beats that release
# 1.0 counts at edge r + 2 and the mend voids; bench-link-reset-bad shows
# that difference.
LOCKSTEP_ECO_OUT    ?= build/lockstep_eco
LOCKSTEP_ECO_DESIGN := design_eco.json
LOCKSTEP_ECO_BENCH  := $(shell python3 -c 'import json; print(*json.load(open("$(LOCKSTEP_ECO_DESIGN)"))["bench"]["files"])')
LOCKSTEP_ECO_SKIP   := +then=link_reset

# $(call lockstep_eco_runs,DIR,status|status-difference,PLANTED_PORT)
define lockstep_eco_runs
python3 -c 'import json; print("\n".join(run.replace(" $(LOCKSTEP_ECO_SKIP)", "") \
	for run in json.load(open("$(LOCKSTEP_ECO_DESIGN)"))["bench"]["plusargs"]))' > $(1)/runs.txt
grep -q 'link_reset' $(1)/runs.txt && { echo "$@: the link reset test is still among the runs" >&2; exit 1; } || true
$(call sim_rtl_runs,boxfish_mte_tb,$(LOCKSTEP_LIST) $(1)/design.f, \
	$(LOCKSTEP_ECO_BENCH) +period_ns=$(LOCKSTEP_PERIOD) +lockstep_status_change +lockstep_idle_payload, \
	$(1)/runs.txt,$(1),$(LOCKSTEP_JOBS),$(LOCKSTEP_SECONDS)) || echo "lockstep: the simulator ended non-zero"
python3 scripts/lockstep/summary.py --runs $(1)/runs.txt --dir $(1)/runs --out $(1)/summary.txt --expect $(2) \
	$(if $(3),--planted $(3)) \
	--title "Release 1.0 ($(LOCKSTEP_RELEASE)) beside the patched RTL, bench runs of $(LOCKSTEP_ECO_DESIGN)"
endef

lockstep-eco: eco-sources
	$(call lockstep_copies,$(LOCKSTEP_ECO_OUT),,scripts/lockstep/boxfish_mte_lockstep.sv,$(LOCKSTEP_ECO_DESIGN))
	$(call lockstep_eco_runs,$(LOCKSTEP_ECO_OUT),status)

# Bad cases of the patched lockstep plant their fault in the patched copy.
# $(call lockstep_eco_plant,DIR,CASE,FILE)
define lockstep_eco_plant
$(call lockstep_copies,$(1),,scripts/lockstep/boxfish_mte_lockstep.sv,$(LOCKSTEP_ECO_DESIGN))
mv $(3) $(3).orig
sed -f $(2) $(3).orig > $(3)
if diff $(3).orig $(3); then echo "$@: $(2) changed nothing in $(3)" >&2; exit 1; fi
endef

# The egress fault of lockstep-bad, in the patched copy
LOCKSTEP_ECO_CASE      := tests/cases/lockstep_skid_last.sed
LOCKSTEP_ECO_CASE_FILE := $(LOCKSTEP_ECO_OUT)/bad/current/build/eco_src/rtl/mte_egress.sv

lockstep-eco-bad: eco-sources
	$(call lockstep_eco_plant,$(LOCKSTEP_ECO_OUT)/bad,$(LOCKSTEP_ECO_CASE),$(LOCKSTEP_ECO_CASE_FILE))
	$(call lockstep_eco_runs,$(LOCKSTEP_ECO_OUT)/bad,status-difference,egr_tlast)
	@echo "lockstep-eco-bad: the patched lockstep failed on $(LOCKSTEP_ECO_CASE) at egr_tlast, as it must"

# CTRL_ERROR on every write-back with a length error, with or without an
# acknowledgement error. Only the status field changes, so only the release's
# own record of the acknowledgement errors tells it from the patch.
LOCKSTEP_ECO_STATUS_CASE := tests/cases/lockstep_eco_length_ctrl.sed
LOCKSTEP_ECO_STATUS_FILE := $(LOCKSTEP_ECO_OUT)/status_bad/current/build/eco_src/rtl/mte_sc_port.sv

lockstep-eco-status-bad: eco-sources
	$(call lockstep_eco_plant,$(LOCKSTEP_ECO_OUT)/status_bad,$(LOCKSTEP_ECO_STATUS_CASE),$(LOCKSTEP_ECO_STATUS_FILE))
	$(call lockstep_eco_runs,$(LOCKSTEP_ECO_OUT)/status_bad,status-difference,egr_tuser)
	@echo "lockstep-eco-status-bad: the patched lockstep failed on $(LOCKSTEP_ECO_STATUS_CASE) at egr_tuser, as it must"

# The released RTL under the patched bench must fail, because the write-back
# with both errors keeps LENGTH_ERROR.
LOCKSTEP_ECO_KEPT_OUT := $(LOCKSTEP_ECO_OUT)/kept_bad

lockstep-eco-kept-bad: eco-sources
	$(call lockstep_copies,$(LOCKSTEP_ECO_KEPT_OUT),,scripts/lockstep/boxfish_mte_lockstep.sv,design.json)
	$(call lockstep_eco_runs,$(LOCKSTEP_ECO_KEPT_OUT),status-difference,egr_tuser)
	grep -q '^lockstep: status changes 0, kept [1-9]' $(LOCKSTEP_ECO_KEPT_OUT)/runs/*.log || \
		{ echo "lockstep-eco-kept-bad: no completion was reported as kept" >&2; exit 1; }
	@echo "lockstep-eco-kept-bad: the patched lockstep failed on the released RTL's kept LENGTH_ERROR, as it must"
