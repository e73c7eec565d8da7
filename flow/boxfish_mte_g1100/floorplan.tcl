# ============================================================================
# floorplan.tcl
# Boxfish-MTE 1.1 GHz speed grade: macro columns and pin sides
# ============================================================================

# Macros and pin sides as at 800 MHz, since the grade keeps 1.0's abstract
# contract: outline, every pin, the M7 band and the M9 straps.
source [file join [file dirname [info script]] .. boxfish_mte floorplan.tcl]
