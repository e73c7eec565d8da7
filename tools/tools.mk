# ============================================================================
# tools.mk
# Tool commands of the flow's stages
# ============================================================================

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_TOOL     := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_VERSION  := $(shell $(SYNTH_TOOL) --version 2>/dev/null)

# The netlist is the same at any thread count, so the count is no input.
synth_run = FLOW_TECH=$(1) FLOW_SETUP=$(2) FLOW_SDC=$(3) FLOW_OUT=$(4) FLOW_THREADS=$(THREADS) \
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) $(5)

# ============================================================================
# Layout
# ============================================================================

LAYOUT_TOOL    := laypnr
LAYOUT_HOOKS   := tools/layout_hooks.tcl
LAYOUT_VERSION := $(shell $(LAYOUT_TOOL) -version 2>/dev/null) hooks $(firstword $(shell sha256sum $(LAYOUT_HOOKS)))

# $(call layout_run,SCRIPT,LOG) with the stage's settings in the environment
layout_run = FLOW_TOOL_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) 2>&1 | tee $(2)

TOOL_VERSIONS  := $(SYNTH_VERSION) $(LAYOUT_VERSION)

# The same by step, without the tools' names, for records outside tools/
STEP_VERSIONS  := synthesis $(strip $(subst $(SYNTH_TOOL),,$(SYNTH_VERSION))), layout $(strip $(subst $(LAYOUT_TOOL),,$(LAYOUT_VERSION)))
