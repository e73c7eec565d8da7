# ============================================================================
# lockstep_word_reuse.sed
# Descriptor written to the neighbouring entry's word
# ============================================================================

s/write_address <= 7'(enqueue_entry);/write_address <= 7'(enqueue_entry) ^ 7'd1;/
