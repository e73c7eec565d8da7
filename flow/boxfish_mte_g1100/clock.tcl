# ============================================================================
# clock.tcl
# Boxfish-MTE 1.1 GHz speed grade: clock tree from clk
# ============================================================================

# The tree is built as at 800 MHz: macro clock pins hung on the register
# tree, tree buffers off the rail ends.
source [file join [file dirname [info script]] .. boxfish_mte clock.tcl]
