# ============================================================================
# Makefile
# Boxfish-MTE flow from RTL to GDS
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:

# The level: boxfish_mte (800 MHz) or boxfish_mte_g1100 (the 1.1 GHz speed
# grade). Both are laid out from one RTL top, whose name the layout files take.
DESIGN       ?= boxfish_mte
TOP          := boxfish_mte
THREADS      ?= 8
BUILD        := build/$(DESIGN)
BLOCK_DIR    := flow/$(DESIGN)
SETUP        := $(BLOCK_DIR)/setup.tcl
DESIGN_JSON  ?= design.json
# Block files that the level's own files read in turn: its set-up, and its
# floorplan, clock and ECO files
BLOCK_DEPS   ?=
FLOORPLAN_DEPS ?=
CLOCK_DEPS   ?=
ECO_DEPS     ?=
# Repair rounds of the ECO stage
ECO_ROUNDS   ?= 1
# Constraints that only the layout's repairs read, on top of the functional
# ones, so that sign-off finds the slack that they keep
KEEP_SDC     ?=

# A level's settings for make (design JSON, signed-off layout, own checks)
-include $(BLOCK_DIR)/level.mk

# The layout that is signed off (see Sign-off below)
SIGNED_STAGE ?= eco
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

# ============================================================================
# Design inputs from design.json
# ============================================================================

design_field  = $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))$(1))')
# The function laid out: rtl/ and tb/ as released, with the patches of eco/
# applied to copies in the build folder (scripts/eco_sources.mk)
ECO_DESIGN_JSON ?= design_eco.json
RTL_FILES    := $(shell python3 -c 'import json; print(*json.load(open("$(ECO_DESIGN_JSON)"))["files"])')
FUNC_SDC     := $(firstword $(call design_field,["flow"]["sdc"]))
SCAN_SDC     ?= constraints/$(DESIGN)_scan_shift.sdc

TECH         := $(BUILD)/tech/tech.tcl
NETLIST      := $(BUILD)/synth/$(TOP).v
FLOORPLAN    := $(BUILD)/floorplan/$(TOP).odb
PLACED       := $(BUILD)/place/$(TOP).odb
CLOCKED      := $(BUILD)/cts/$(TOP).odb
ROUTED       := $(BUILD)/route/$(TOP).odb
FINAL        := $(BUILD)/final/$(TOP).odb
REPAIRED     := $(BUILD)/eco/$(TOP).odb

# ============================================================================
# Content stamps
# ============================================================================

# A stage is redone when the sums of its inputs change, not their dates. The
# stamp is rewritten only then, so make sees it as new only then.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:


# ============================================================================
# Technology set-up
# ============================================================================

.PHONY: tech
tech: $(TECH)

$(BUILD)/tech/inputs.sha: FORCE
	$(call stamp,flow/lib/tech.tcl $(SETUP) $(BLOCK_DEPS) $(wildcard $(BLOCK_DIR)/wire_rc_table.tcl),$(FLOW_HOME))

$(TECH): $(BUILD)/tech/inputs.sha
	tclsh flow/lib/tech.tcl $(SETUP) $(@D)

# ============================================================================
# Synthesis
# ============================================================================

.PHONY: synth
synth: $(NETLIST)

$(BUILD)/synth/inputs.sha: $(TECH) eco-sources FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) $(SETUP) $(BLOCK_DEPS) $(TECH) $(SYNTH_SCRIPT),$(SYNTH_VERSION))

$(NETLIST): $(BUILD)/synth/inputs.sha
	rm -rf $(@D)/stages
	$(call synth_run,$(TECH),$(SETUP),$(FUNC_SDC),$(@D),$(RTL_FILES)) 2>&1 | tee $(@D)/synth.log

# The RTL that the checks of the signed-off layout compare it with
CHECK_JSON     := $(ECO_DESIGN_JSON)
CHECK_SYNTH    := $(BUILD)/synth

# Cells by unit come from a second run that keeps the units as modules.
.PHONY: synth-units
synth-units: $(BUILD)/synth/units/reports/synth_units.txt

$(BUILD)/synth/units/reports/synth_units.txt: $(BUILD)/synth/inputs.sha
	mkdir -p $(BUILD)/synth/units
	FLOW_COUNT_UNITS=1 $(call synth_run,$(TECH),$(SETUP),$(FUNC_SDC),$(BUILD)/synth/units,$(RTL_FILES)) \
		2>&1 | tee $(BUILD)/synth/units/synth.log

# ============================================================================
# Layout stages
# ============================================================================

# Each stage starts from the database that the previous one saved.
layout_env = FLOW_TECH=$(TECH) FLOW_SETUP=$(SETUP) FLOW_BLOCK_DIR=$(BLOCK_DIR) \
	FLOW_SDC=$(FUNC_SDC) FLOW_SCAN_SDC=$(SCAN_SDC) FLOW_KEEP_SDC=$(KEEP_SDC) FLOW_OUT=$(@D) FLOW_IN=$(1)

.PHONY: floorplan place
floorplan: $(FLOORPLAN)
place: $(PLACED)

$(BUILD)/floorplan/inputs.sha: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(TECH) $(FUNC_SDC) $(KEEP_SDC) $(SETUP) $(BLOCK_DEPS) $(BLOCK_DIR)/floorplan.tcl $(FLOORPLAN_DEPS) flow/lib/common.tcl \
		flow/lib/floorplan.tcl flow/lib/pdn.tcl scripts/scan_swap.tcl $(wildcard $(BLOCK_DIR)/abstract_contract_*.txt), \
		$(LAYOUT_VERSION) $(THREADS))

$(FLOORPLAN): $(BUILD)/floorplan/inputs.sha
	$(call layout_env,$(NETLIST)) $(call layout_run,flow/lib/floorplan.tcl,$(@D)/floorplan.log)

$(BUILD)/place/inputs.sha: $(FLOORPLAN) FORCE
	$(call stamp,$(FLOORPLAN) $(TECH) $(FUNC_SDC) $(KEEP_SDC) $(SETUP) $(BLOCK_DEPS) flow/lib/common.tcl flow/lib/place.tcl \
		flow/lib/spares.tcl scripts/scan_stitch.tcl,$(LAYOUT_VERSION) $(THREADS))

$(PLACED): $(BUILD)/place/inputs.sha
	$(call layout_env,$(FLOORPLAN)) $(call layout_run,flow/lib/place.tcl,$(@D)/place.log)

# The stages behind the tree time both modes at the slow and fast corners.
SCENE_INPUTS := $(TECH) $(FUNC_SDC) $(KEEP_SDC) $(SCAN_SDC) $(SETUP) $(BLOCK_DEPS) flow/lib/common.tcl scripts/scenes.tcl

.PHONY: cts
cts: $(CLOCKED)

$(BUILD)/cts/inputs.sha: $(PLACED) FORCE
	$(call stamp,$(PLACED) $(SCENE_INPUTS) flow/lib/cts.tcl $(BLOCK_DIR)/clock.tcl $(CLOCK_DEPS) flow/lib/port_drivers.tcl scripts/scan_reorder.tcl \
		scripts/macro_tracks.tcl flow/lib/pdn.tcl,$(LAYOUT_VERSION) $(THREADS))

$(CLOCKED): $(BUILD)/cts/inputs.sha
	$(call layout_env,$(PLACED)) $(call layout_run,flow/lib/cts.tcl,$(@D)/cts.log)

.PHONY: route
route: $(ROUTED)

$(BUILD)/route/inputs.sha: $(CLOCKED) FORCE
	$(call stamp,$(CLOCKED) $(SCENE_INPUTS) flow/lib/route.tcl flow/lib/route_reports.tcl,$(LAYOUT_VERSION) $(THREADS))

# The stage's reports time the saved database in a session of their own.
$(ROUTED): $(BUILD)/route/inputs.sha
	$(call layout_env,$(CLOCKED)) $(call layout_run,flow/lib/route.tcl,$(@D)/route.log)
	$(call layout_env,$@) $(call layout_run,flow/lib/route_reports.tcl,$(@D)/route_reports.log)

.PHONY: final eco
final: $(BUILD)/final/$(TOP).gds
eco: $(BUILD)/eco/$(TOP).gds

$(BUILD)/final/inputs.sha: $(ROUTED) FORCE
	$(call stamp,$(ROUTED) $(SCENE_INPUTS) flow/lib/final.tcl,$(LAYOUT_VERSION) $(THREADS))

$(FINAL): $(BUILD)/final/inputs.sha
	$(call layout_env,$(ROUTED)) $(call layout_run,flow/lib/final.tcl,$(@D)/final.log)

# The repair round starts from the final layout and its extracted wires. A
# level may ask for more rounds (ECO_ROUNDS): each starts from the layout and
# the extraction that the round before wrote, in eco/round<N>, and the last
# writes the stage's files. FLOW_ECO_NEXT tells a round that another follows.
$(BUILD)/eco/inputs.sha: $(FINAL) FORCE
	$(call stamp,$(FINAL) $(BUILD)/final/$(TOP).spef $(BUILD)/route/reports/drc.rpt $(SCENE_INPUTS) \
		$(BLOCK_DIR)/eco.tcl $(ECO_DEPS),$(LAYOUT_VERSION) $(THREADS)$(if $(filter-out 1,$(ECO_ROUNDS)), rounds $(ECO_ROUNDS)))

$(REPAIRED): $(BUILD)/eco/inputs.sha
	in=$(FINAL); spef=$(BUILD)/final/$(TOP).spef; markers=$(BUILD)/route/reports/drc.rpt; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
		out=$(@D); next=0; [ $$round -eq $(ECO_ROUNDS) ] || { out=$(@D)/round$$round; next=1; }; \
		mkdir -p $$out; \
		$(call layout_env,$$in) FLOW_OUT=$$out FLOW_SPEF=$$spef FLOW_ROUTE_DRC=$$markers FLOW_ECO_NEXT=$$next \
			$(call layout_run,$(BLOCK_DIR)/eco.tcl,$$out/eco.log) || exit 1; \
		in=$$out/$(TOP).odb; spef=$$out/$(TOP).spef; markers=$$out/reports/drc.rpt; \
	done

# ============================================================================
# GDS
# ============================================================================

# The routed DEF with the kit's cell layouts, streamed by KLayout
$(BUILD)/%/$(TOP).gds: $(BUILD)/%/$(TOP).odb scripts/gds_merge.py
	python3 scripts/gds_merge.py --tech $(TECH) --def $(BUILD)/$*/$(TOP).def --top $(TOP) --out $@ \
		2>&1 | grep -v 'DEF UNITS does not match' | tee $(BUILD)/$*/gds_merge.log

# ============================================================================
# Checks
# ============================================================================

.PHONY: check-floorplan check-floorplan-bad check-constraints check-constraints-bad ci-flow

check_env = FLOW_TECH=$(TECH) FLOW_SETUP=$(SETUP) FLOW_CHECK_DB=$(PLACED)

check-floorplan: $(PLACED)
	$(check_env) FLOW_OUT=$(BUILD)/place \
		$(call layout_run,scripts/check_floorplan.tcl,$(BUILD)/place/check_floorplan.log)

# The check must fail on a placed design that misses the targets.
check-floorplan-bad: $(PLACED)
	if $(check_env) FLOW_OUT=$(BUILD)/place/bad FLOW_CHECK_CASE=tests/cases/floorplan_bad.tcl \
		$(call layout_run,scripts/check_floorplan.tcl,$(BUILD)/place/check_floorplan_bad.log); then \
		echo "check-floorplan-bad: the check passed a broken floorplan" >&2; exit 1; \
	fi
	for miss in 'is R0, not MY' 'chain 0 does not reach'; do \
		grep -q "^FAIL .*$$miss" $(BUILD)/place/bad/reports/check_floorplan.txt || \
			{ echo "check-floorplan-bad: the check did not fail on '$$miss'" >&2; exit 1; }; \
	done
	@echo "check-floorplan-bad: the check failed the broken floorplan, as it must"

check-constraints: $(PLACED)
	$(check_env) FLOW_CHECK_SDC=$(FUNC_SDC) \
		$(call layout_run,scripts/check_constraints.tcl,$(BUILD)/place/check_func.log)
	$(check_env) FLOW_CHECK_SDC=$(SCAN_SDC) \
		$(call layout_run,scripts/check_constraints.tcl,$(BUILD)/place/check_scan_shift.log)

# The constraint check must fail on a constraint that matches nothing.
check-constraints-bad: $(PLACED)
	if $(check_env) FLOW_CHECK_SDC=tests/cases/constraints_unmatched.sdc \
		$(call layout_run,scripts/check_constraints.tcl,$(BUILD)/place/check_unmatched.log); then \
		echo "check-constraints-bad: the check passed an unmatched constraint" >&2; exit 1; \
	else \
		echo "check-constraints-bad: the check failed the unmatched constraint, as it must"; \
	fi

# Synthesis through placement, and the checks that CI holds it to
ci-flow: check-constraints check-floorplan check-floorplan-bad check-constraints-bad

# ============================================================================
# Picture
# ============================================================================

.PHONY: picture picture-route
picture: $(BUILD)/place/$(TOP).png
picture-route: $(BUILD)/route/$(TOP).png

# The README's picture is the final layout, scaled down.
.PHONY: doc-picture
doc-picture: $(BUILD)/$(SIGNED_STAGE)/$(TOP).png
	convert $< -resize 400x -colors 64 -strip doc/img/$(DESIGN)_$(SIGNED_STAGE).png

# Spare groups are outlined in yellow. The drawing must end in .png, or the
# picture is written under another name.
picture_raw = $(@:.png=_raw.png)
$(BUILD)/%/$(TOP).png: $(BUILD)/%/$(TOP).odb scripts/picture.tcl
	rm -f $(picture_raw) $(picture_raw).spares
	QT_QPA_PLATFORM=offscreen FLOW_TECH=$(TECH) FLOW_DEF=$(BUILD)/$*/$(TOP).def FLOW_PNG=$(picture_raw) \
		openroad -no_init -no_splash -exit scripts/picture.tcl
	test -s $(picture_raw) || { echo "picture: $(picture_raw) was not written" >&2; exit 1; }
	if [ -s $(picture_raw).spares ]; then \
		convert $(picture_raw) -fill none -stroke yellow -strokewidth 5 -draw "$$(cat $(picture_raw).spares)" $@; \
	else \
		mv $(picture_raw) $@; \
	fi
	rm -f $(picture_raw) $(picture_raw).spares

# ============================================================================
# Sign-off
# ============================================================================

# The whole run takes about 45 minutes and up to 36 GB of memory, so
# only one runs at a time. Between layouts the slack and electrical checks
# alone serve.
SIGNOFF_OUT   ?= build/signoff/$(DESIGN)
SIGNOFF_FLAGS ?=

# The layout signed off is the ECO stage's, laid out from the patched RTL.
SIGNED_GDS    := $(BUILD)/$(SIGNED_STAGE)/$(TOP).gds
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_NEEDS := $(SIGNED_GDS)

.PHONY: signoff signoff-slack own-checks
signoff: $(SIGNOFF_NEEDS)
	status=0; signoff run $(SIGNOFF_CONFIG) -j 4 --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; exit $$status

# The project's own checks of what sign-off does not measure, each beside its
# bad case. A check whose script ends on a MISS line has measured a figure
# that misses its target. Such a miss that stands in the pending file under
# the check's key is shown as open and does not fail the run. Every other
# failure fails it.
OWN_CHECKS      ?= reset-check scan-flush layout-report views wire-rc stage-margins repair-classes equiv
OWN_BAD_CHECKS  ?= reset-check-bad scan-flush-bad layout-report-bad cell-kinds-bad views-check-bad views-identity-bad wire-rc-bad \
                   stage-margins-bad stage-margins-hold-bad repair-classes-bad repair-classes-hold-bad repair-classes-setup-bad \
                   equiv-bad own-checks-bad
OWN_KEYS        := wire-rc=wire_rc_correlation stage-margins=stage_margins
OWN_LOGS        := $(BUILD)/own_checks
OWN_PENDING     ?= signoff/pending

own-checks:
	@OWN_MAKE="$(MAKE)" bash scripts/own_checks.sh --logs $(OWN_LOGS) --pending $(OWN_PENDING) --keys '$(OWN_KEYS)' \
		$(OWN_CHECKS) $(OWN_BAD_CHECKS)

# The loop must fail a crash, a miss followed by a crash and the wire RC
# check without its inputs, each under a pending row, and a miss without a
# row. A miss under a row must be open. The rows go in a copy of the pending
# file in the build folder.
OWN_BAD_LOGS    := $(OWN_LOGS)/bad
OWN_BAD_PLANTED := own-planted-crash own-planted-miss-crash own-planted-wire-rc-missing own-planted-miss own-planted-miss-unlisted

.PHONY: own-checks-bad
own-checks-bad:
	rm -rf $(OWN_BAD_LOGS) && mkdir -p $(OWN_BAD_LOGS)
	{ cat signoff/pending; \
	  for check in $(filter-out own-planted-miss-unlisted own-planted-wire-rc-missing,$(OWN_BAD_PLANTED)); do \
		echo "$${check//-/_}  planted row of the bad case"; \
	  done; } > $(OWN_BAD_LOGS)/pending
	if OWN_MAKE="$(MAKE) -f Makefile -f tests/cases/own_checks_planted.mk" \
		bash scripts/own_checks.sh --logs $(OWN_BAD_LOGS) --pending $(OWN_BAD_LOGS)/pending \
		--keys 'own-planted-wire-rc-missing=wire_rc_correlation' $(OWN_BAD_PLANTED) > $(OWN_BAD_LOGS)/verdicts.txt; then \
		cat $(OWN_BAD_LOGS)/verdicts.txt; \
		echo "own-checks-bad: the loop passed with planted crashes" >&2; exit 1; \
	fi
	cat $(OWN_BAD_LOGS)/verdicts.txt
	for check in $(filter-out own-planted-miss,$(OWN_BAD_PLANTED)); do \
		grep -q "^FAIL  $$check, see " $(OWN_BAD_LOGS)/verdicts.txt || \
			{ echo "own-checks-bad: the loop did not fail $$check" >&2; exit 1; }; \
	done
	grep -q '^OPEN  own-planted-miss (pending own_planted_miss: planted row of the bad case)$$' $(OWN_BAD_LOGS)/verdicts.txt || \
		{ echo "own-checks-bad: the loop did not show the planted miss as open" >&2; exit 1; }
	@echo "own-checks-bad: the loop failed every planted crash and showed the planted miss as open, as it must"

signoff-slack: $(SIGNOFF_NEEDS)
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical -j 4 --out build/signoff/slack

# ============================================================================
# Run records
# ============================================================================

# The commit that a record names, with the files that differ from it. It is
# read when a recipe uses it, so a record made after a file was rewritten
# names that file.
RUN_STATE = $(or $(shell python3 scripts/run_state.py),$(error the checkout's commit and changes could not be read))

# ============================================================================
# Other engineers' parts
# ============================================================================

-include model/model.mk
-include tools/eqcheck.mk
-include tools/sim.mk
-include scripts/early.mk
-include scripts/sim_checks.mk
-include scripts/reports.mk
-include scripts/flow_results.mk
-include scripts/cell_kinds.mk
-include tools/unit_sizes.mk
-include scripts/lockstep.mk
-include scripts/repair_classes.mk
-include scripts/bench_assert.mk
-include scripts/eco_sources.mk
-include scripts/bench_eco.mk

# ============================================================================
# Continuous integration
# ============================================================================

# Lock, design, bench and mutants of the 800 MHz level, whose RTL and bench
# are rtl/ and tb/ with the patches of eco/, the reset check from an unknown
# start, the lockstep of the released RTL against release 1.0 with its bad
# cases, the bench's entry context assertion on a planted fault, then the
# flow through placement with its checks, the equivalence proof of its last
# netlist against the patched RTL and the early sign-off. The speed grade
# then gets sign-off's lock, design and bench checks, and its own flow
# through placement with its floorplan, scan and constraint checks. Last,
# the locked bench is shown to fail on the patched RTL, the link reset test
# to fail on the RTL without its mend, and the patched RTL runs in lockstep
# with release 1.0 with its bad cases.
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants
SIGNOFF_JOBS      ?= 8
GRADE             := boxfish_mte_g1100
GRADE_CI_CHECKS   := lock,design,bench

.PHONY: ci ci-grade ci-patched signoff-ci
signoff-ci: eco-sources
	signoff run signoff/$(DESIGN).toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ci_$(DESIGN)

ci-grade:
	$(MAKE) DESIGN=$(GRADE) SIGNOFF_CI_CHECKS=$(GRADE_CI_CHECKS) signoff-ci
	$(MAKE) DESIGN=$(GRADE) ci-flow

ci-patched:
	$(MAKE) bench-eco-locked-bad
	$(MAKE) bench-link-reset-bad
	$(MAKE) lockstep-eco lockstep-eco-bad lockstep-eco-status-bad lockstep-eco-kept-bad

ci: signoff-ci
	$(MAKE) reset-check reset-check-bad
	$(MAKE) lockstep lockstep-bad lockstep-order-bad lockstep-ports-bad
	$(MAKE) bench-assert-bad
	$(MAKE) ci-flow
	$(MAKE) equiv equiv-bad
	$(MAKE) early
	$(MAKE) ci-grade
	$(MAKE) ci-patched

.PHONY: clean
clean:
	rm -rf $(BUILD)
