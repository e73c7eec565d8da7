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

# Cut the link into the tenth flop of chain 0, past the scan_in buffer.
set net [[[ord::get_db_block] findBTerm {scan_in[0]}] getNet]
set flop ""
for {set step 0} {$step < 10} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set next [$iterm getInst]
            break
        }
    }
    if {$next eq ""} {
        set buffer [[lindex [$net getITerms] 0] getInst]
        set net [[$buffer findITerm Y] getNet]
        incr step -1
        continue
    }
    set flop $next
    set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] disconnect
