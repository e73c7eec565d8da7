# ============================================================================
# early.mk
# Early sign-off check of the placed block
# ============================================================================

EARLY_CONFIG ?= signoff/$(DESIGN).toml
EARLY_DEF    ?= $(BUILD)/place/$(TOP).def
EARLY_OUT    ?= build/signoff/early_$(DESIGN)

.PHONY: early

# Constraints, exceptions and taps in every mode and corner, before routing
early: $(EARLY_DEF)
	signoff run $(EARLY_CONFIG) --early $(EARLY_DEF) --out $(EARLY_OUT)
