# ============================================================================
# early.mk
# Early sign-off check of the placed block
# ============================================================================

EARLY_CONFIG ?= signoff/boxfish_mte.toml
EARLY_DEF    ?= build/boxfish_mte/place/boxfish_mte.def
EARLY_OUT    ?= build/signoff/early

.PHONY: early

# Constraints, exceptions and taps in every mode and corner, before routing
early: $(EARLY_DEF)
	signoff run $(EARLY_CONFIG) --early $(EARLY_DEF) --out $(EARLY_OUT)
