# ============================================================================
# boxfish_mte_g1100_keep.sdc
# Slack kept for late fixes, read by the layout alone
# ============================================================================

# ============================================================================
# Egress ready
# ============================================================================

# egr_tready enables the egress skid stage's clock gate, which the tree
# clocks early, and it is the path where a late fix is likeliest. The
# layout's repairs time it with 60 ps more outside, so that a fix through one
# spare cell fits in the slack that sign-off then finds (Boxfish-MTE design
# plan, section 10.5). Sign-off reads the functional constraints alone.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 430 [get_ports egr_tready]
