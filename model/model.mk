# ============================================================================
# model.mk
# Murphi protocol models and their fault cases
# ============================================================================

MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -std=c11 -O2 -mcx16

MODELS        := mte_messages mte_table_pipeline

# The seen set starts at 512 MB to avoid repeated rehashing in the larger model.
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --set-capacity 536870912 \
                 --deadlock-detection stuttering --colour off

# ============================================================================
# Fault cases
# ============================================================================

FAULTS := model_read_skips_writeback \
          model_same_cycle_finish \
          model_same_cycle_finish_deadlock

model_read_skips_writeback_MODEL       := mte_messages
model_read_skips_writeback_EXPECT      := request issued before an earlier conflicting request finished
model_same_cycle_finish_MODEL          := mte_table_pipeline
model_same_cycle_finish_EXPECT         := wait set names unfinished entries of the held page
model_same_cycle_finish_deadlock_MODEL := mte_table_pipeline
model_same_cycle_finish_deadlock_EXPECT := deadlock

.PHONY: model model-faults model-tool

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || \
	  { echo "model: $(RUMUR) not found (Debian package rumur)" >&2; exit 1; }

# ============================================================================
# Clean models
# ============================================================================

model: $(addprefix model-check-,$(MODELS))

model-check-%: model-tool
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) model/$*.m -o $(MODEL_BUILD)/$*.c
	$(MODEL_CC) $(MODEL_CFLAGS) $(MODEL_BUILD)/$*.c -o $(MODEL_BUILD)/$* -lpthread
	@if ! $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; then \
	  sed -n '/error trace/,$$p' $(MODEL_BUILD)/$*.log | head -80; \
	  echo "model: $* FAILED, see $(MODEL_BUILD)/$*.log" >&2; exit 1; \
	fi
	@grep -q 'No error found' $(MODEL_BUILD)/$*.log || \
	  { echo "model: $* gave no verdict" >&2; exit 1; }
	@echo "model: $* passed, $$(grep -v thread $(MODEL_BUILD)/$*.log | grep 'rules fired in' | sed 's/^[[:space:]]*//')"

# ============================================================================
# Broken variants, each expected to fail with its own message
# ============================================================================

model-faults: $(addprefix model-fault-,$(FAULTS))

model-fault-%: model-tool
	@rm -rf $(MODEL_BUILD)/faults/$*
	@mkdir -p $(MODEL_BUILD)/faults/$*/model
	cp model/$($*_MODEL).m $(MODEL_BUILD)/faults/$*/model/
	patch -s -p1 -d $(MODEL_BUILD)/faults/$* < tests/cases/$*.patch
	$(RUMUR) $(RUMUR_FLAGS) $(MODEL_BUILD)/faults/$*/model/$($*_MODEL).m -o $(MODEL_BUILD)/faults/$*/$($*_MODEL).c
	$(MODEL_CC) $(MODEL_CFLAGS) $(MODEL_BUILD)/faults/$*/$($*_MODEL).c -o $(MODEL_BUILD)/faults/$*/$($*_MODEL) -lpthread
	@if $(MODEL_BUILD)/faults/$*/$($*_MODEL) > $(MODEL_BUILD)/faults/$*/run.log 2>&1; then \
	  echo "model-faults: $* was not detected" >&2; exit 1; \
	fi
	@grep -q 'error(s) found' $(MODEL_BUILD)/faults/$*/run.log || \
	  { echo "model-faults: $* stopped without a verdict" >&2; exit 1; }
	@grep -q -- '$($*_EXPECT)' $(MODEL_BUILD)/faults/$*/run.log || \
	  { echo "model-faults: $* failed for another reason" >&2; exit 1; }
	@echo "model-faults: $* detected ($($*_EXPECT))"
