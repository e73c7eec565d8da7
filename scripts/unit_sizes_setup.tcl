# ============================================================================
# unit_sizes_setup.tcl
# Block settings with one unit as the top
# ============================================================================

source $env(FLOW_UNIT_SETUP)
set block(top) $env(FLOW_UNIT_TOP)
