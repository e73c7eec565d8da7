# ============================================================================
# setup.tcl
# Boxfish-MTE 1.1 GHz speed grade: block settings for the flow
# ============================================================================

# The grade is laid out from the same RTL top, in the same outline, with the
# same macros, pins, M7 band and M9 straps as the 800 MHz level. Its settings
# start from that level's and differ only where they are set below.
source [file join [file dirname [info script]] .. boxfish_mte setup.tcl]

# ============================================================================
# Technology
# ============================================================================

# Same layer values as the 800 MHz level (Boxfish-MTE flow results, section 3.5)
set block(rc_table)          ../boxfish_mte/wire_rc_table.tcl

# ============================================================================
# Pins
# ============================================================================

# Every pin on the shape that release 1.0's abstract gave it
set block(held_pins)         ../boxfish_mte/abstract_contract_1_0.txt
