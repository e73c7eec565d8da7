# ============================================================================
# floorplan_bad.tcl
# Placed design with a turned macro and a cut chain
# ============================================================================

# Turn the first macro of bank 1 to face west like bank 0.
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {g_bank\\?\[1\\?\]\.g_macro\\?\[0\\?\]} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}

# Cut the link into the tenth flop of chain 0.
set net [[[ord::get_db_block] findBTerm {scan_in[0]}] getNet]
for {set step 0} {$step < 10} {incr step} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set flop [$iterm getInst]
            break
        }
    }
    set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] disconnect
