# ============================================================================
# layout_hooks.tcl
# Router behaviour held to OpenROAD's commands
# ============================================================================

# Hold repair mends the ends under its margin and no others, as OpenROAD's
# repair_timing does. The router would also pad every end that meets the
# margin narrowly, against coupling that sign-off does not time.
if {[info commands router_repair_timing] eq ""} {
    rename repair_timing router_repair_timing
    proc repair_timing {args} {
        if {"-hold" in $args && "-hold_missed_only" ni $args} {
            lappend args -hold_missed_only
        }
        uplevel 1 [list router_repair_timing {*}$args]
    }
}

# Faults in a routed database's wiring (opens, dead ends, rings and joints),
# found by the router's own check. The flow asks for them by this name.
proc wiring_faults {} {
    check_wiring
}
