# ============================================================================
# metal_eco.mk
# Metal-only changes on the spares of a routed base
# ============================================================================

# A level's changes each lay out into a folder of their own: release 1.2.1's
# port drivers into metal/, and the functional change of releases 1.2.2 and
# 2.0.2 into change/. SIGNED_STAGE names the one that is signed off, and the
# bad cases run on its change file.
BASE_DB        ?= $(BUILD)/eco/$(TOP).odb
BASE_DEF       ?= $(BASE_DB:.odb=.def)
METAL_CHANGE   ?= $(BLOCK_DIR)/change_1_2_1.txt
ECO_CHANGE     ?= $(BLOCK_DIR)/change_1_2_2.txt
CHANGE         := $(if $(filter metal,$(SIGNED_STAGE)),$(METAL_CHANGE),$(ECO_CHANGE))
METAL_OUT      := $(BUILD)/$(if $(filter metal,$(SIGNED_STAGE)),metal,change)
METAL_SCRIPTS  := flow/lib/metal_eco.tcl scripts/metal_route.tcl scripts/metal_compare.py
METAL_NO_SPARE ?= tests/cases/metal_no_spare.txt
METAL_ROUTES   ?= tests/cases/metal_route_mismatch.txt
METAL_DISTURB  ?= tests/cases/metal_disturbed.tcl

# $(call metal_env,OUT,CHANGE) with the stage's settings in the environment
metal_env = FLOW_TECH=$(TECH) FLOW_SETUP=$(SETUP) FLOW_BLOCK_DIR=$(BLOCK_DIR) FLOW_SDC=$(FUNC_SDC) \
	FLOW_SCAN_SDC=$(SCAN_SDC) FLOW_IN=$(BASE_DB) FLOW_BASE_DEF=$(BASE_DEF) FLOW_OUT=$(1) FLOW_CHANGE=$(2)

.PHONY: metal change metal-inputs metal-bad metal-routes-bad metal-checks-bad

metal: $(BUILD)/metal/$(TOP).gds
change: $(BUILD)/change/$(TOP).gds

# A metal-only change has to start from the layout whose base layers are
# already made. The flow builds the base, and the stage runs only once it
# equals by content the base of release $(BASE_RELEASE) that the releases
# table records.
metal-inputs: base-check
	@for file in $(BASE_DB) $(BASE_DEF); do \
		test -f $$file || { echo "metal: $$file is missing" >&2; exit 1; }; \
	done

# $(call metal_stage,FOLDER,CHANGE,SPACING) lays one change out into
# $(BUILD)/FOLDER, its nets at SPACING times each layer's spacing if given.
define metal_stage
$(BUILD)/$(1)/inputs.sha: $(TECH) metal-inputs FORCE
	@test -f "$(2)" || { echo "metal: $(2) is missing" >&2; exit 1; }
	$$(call stamp,$(BASE_DB) $(BASE_DEF) $(2) $(SCENE_INPUTS) $(METAL_SCRIPTS),$(LAYOUT_VERSION) $(THREADS)$(if $(3), spacing $(3)))

$(BUILD)/$(1)/$(TOP).odb: $(BUILD)/$(1)/inputs.sha
	$(if $(3),FLOW_METAL_SPACING='$(3)') $$(call metal_env,$$(@D),$(2)) $$(call layout_run,flow/lib/metal_eco.tcl,$$(@D)/metal.log)
endef

# The functional change's nets keep five times each layer's spacing from
# every other wire, so that their coupling leaves the held nets' timing and
# the tree's arrivals (three times still moved a gated clock by 0.3 fF).
CHANGE_SPACING ?= *5

$(eval $(call metal_stage,metal,$(METAL_CHANGE)))
$(eval $(call metal_stage,change,$(ECO_CHANGE),$(CHANGE_SPACING)))

# ============================================================================
# Bad cases
# ============================================================================

# $(call metal_bad,NAME,CHANGE,EXTRA) runs the stage into its own folder and
# passes only when the stage fails.
metal_bad = mkdir -p $(METAL_OUT)/$(1) && \
	if $(3) $(call metal_env,$(METAL_OUT)/$(1),$(2)) \
		$(call layout_run,flow/lib/metal_eco.tcl,$(METAL_OUT)/$(1)/metal.log) > /dev/null; then \
		echo "$(1): the stage passed a bad change" >&2; exit 1; \
	fi

# A change that asks for more buf4 spares near a port than the reach holds
metal-bad: $(TECH) metal-inputs
	$(call metal_bad,metal-bad,$(METAL_NO_SPARE))
	grep -q 'metal: no unused buf4 spare within .* um of ' $(METAL_OUT)/metal-bad/metal.log || \
		{ echo "metal-bad: the stage did not stop for want of a spare" >&2; exit 1; }
	@echo "metal-bad: the stage stopped for want of a spare, as it must"

# A change whose route lines leave out the spares' tie nets and name a net
# whose pins stay
metal-routes-bad: $(TECH) metal-inputs
	$(call metal_bad,metal-routes-bad,$(METAL_ROUTES))
	for miss in 'the pins of spare_[0-9]+_(low|high)[ ,].* no route line names them' \
		'the route lines name egr_tready, whose pins do not change'; do \
		grep -Eq "metal: in .*$$miss" $(METAL_OUT)/metal-routes-bad/metal.log || \
			{ echo "metal-routes-bad: the stage did not stop on '$$miss'" >&2; exit 1; }; \
	done
	@echo "metal-routes-bad: the stage stopped on the wrong route lines, as it must"

# The good change with a short and a stray wire on a routed net laid in
# after the splice
metal-checks-bad: $(TECH) metal-inputs
	$(call metal_bad,metal-checks-bad,$(CHANGE),FLOW_CHECK_CASE=$(METAL_DISTURB))
	for check in splice wiring drc; do \
		grep -q "^FAIL  $$check " $(METAL_OUT)/metal-checks-bad/reports/checks.txt || \
			{ echo "metal-checks-bad: the $$check check did not fail" >&2; exit 1; }; \
	done
	@echo "metal-checks-bad: the splice, wiring and drc checks failed, as they must"
