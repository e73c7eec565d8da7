# ============================================================================
# constraints_unmatched.sdc
# Functional constraints with one port that does not exist
# ============================================================================

source constraints/boxfish_mte_func.sdc

set_output_delay -clock core_clk -max 500 [get_ports egr_tkeep*]
