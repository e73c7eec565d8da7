# ============================================================================
# lockstep_narrow_port.sed
# Lockstep wrapper with sc1_cmd_page one bit narrower
# ============================================================================

# The simulator accepts the narrower output without a message, so only the
# port check can refuse it.
s/^\(    output logic \)\[27:0\]\(  sc1_cmd_page,\)/\1[26:0]\2/
