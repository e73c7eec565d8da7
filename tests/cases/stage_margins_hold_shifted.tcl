# ============================================================================
# stage_margins_hold_shifted.tcl
# Hold slacks 20 ps lower in both modes
# ============================================================================

# Both modes set 8 ps of hold uncertainty, so 28 ps asks 20 ps more of every
# hold check.
foreach mode {func scan_shift} {
    set_mode $mode
    set_clock_uncertainty -hold 28 [all_clocks]
}
