# ============================================================================
# bench_free_entry_context.sed
# Subchannel 0 completion context read from the lowest free entry
# ============================================================================

# Every completion of subchannel 0 then carries the client, tag and op of a
# free entry, stale or never written.
s/^\(    assign lookup0_select = \)decode(1'b1, lookup0_tag);$/\1alloc_grant;/
