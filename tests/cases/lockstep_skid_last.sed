# ============================================================================
# lockstep_skid_last.sed
# Release copy of the egress with the skid's last flag inverted
# ============================================================================

# egr_tlast is wrong only for a beat that waited in the skid register, which
# takes egr_tready low behind a full merge register.
s/^\(        skid_last   <= \)merge_last;/\1~merge_last;/
