# ============================================================================
# eco.tcl
# Boxfish-MTE 1.1 GHz speed grade: repair round on the routed block
# ============================================================================

source [file join [file dirname [info script]] .. boxfish_mte eco.tcl]
