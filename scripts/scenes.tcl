# ============================================================================
# scenes.tcl
# Both modes at the slow and fast corners
# ============================================================================

# Every Liberty file is read once. A scene picks its corner's files, so the
# macros' single view serves both corners.
proc read_corner_views {} {
    global tech
    read_lef $tech(tech_lef)
    foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
        read_lef $lef
    }
    foreach lib [lsort -unique [concat $tech(libs,slow) $tech(libs,fast)]] {
        read_liberty $lib
    }
}

# The mode files are read twice. The first read makes the modes that the
# scenes need, and the second lets the port budgets find their reference
# register once the scenes and the wire estimates exist.
proc read_mode_sdc {mode sdc} {
    read_sdc -mode $mode $sdc
    if {$mode eq "func" && [info exists ::env(FLOW_KEEP_SDC)] && $::env(FLOW_KEEP_SDC) ne ""} {
        read_sdc -mode $mode $::env(FLOW_KEEP_SDC)
    }
}

proc read_modes {} {
    global tech
    set modes [list func $::env(FLOW_SDC) scan_shift $::env(FLOW_SCAN_SDC)]
    foreach {mode sdc} $modes {
        read_mode_sdc $mode $sdc
    }
    set scenes [lmap scene [sta::scenes] { $scene name }]
    foreach {mode sdc} $modes {
        if {"${mode}_slow" in $scenes} continue
        define_scene ${mode}_slow -mode $mode -liberty $tech(libs,slow)
        define_scene ${mode}_fast -mode $mode -liberty $tech(libs,fast)
    }
    source $tech(rc_script)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        estimate_parasitics -placement
        foreach {mode sdc} $modes {
            read_mode_sdc $mode $sdc
        }
    }
    set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)
}

# SLVT cells over all placed logic cells, taps and fill left out
proc slvt_share {} {
    global tech
    set logic 0
    set fast 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || $name eq $tech(tap_cell) || $name in $tech(fill_cells)} continue
        incr logic
        if {[string match $tech(fast_vt_cells) $name]} { incr fast }
    }
    expr {double($fast) / $logic}
}

# Worst setup and hold slack of each scene, in ps
proc scene_slacks {channel} {
    foreach scene {func_slow func_fast scan_shift_slow scan_shift_fast} {
        foreach {check delay} {setup max hold min} {
            with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene \
                -format slack_only -digits 1]
            set worst {}
            foreach line [split $text \n] {
                if {[regexp {^\s*\S+\s+(-?[\d.]+)\s*$} $line -> value]} { lappend worst $value }
            }
            set worst [expr {[llength $worst] ? [tcl::mathfunc::min {*}$worst] : "none"}]
            puts $channel [format "%-28s %12s" "$check $scene (ps)" $worst]
        }
    }
}
