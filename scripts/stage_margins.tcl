# ============================================================================
# stage_margins.tcl
# Setup and hold slack of every endpoint as a stage timed it
# ============================================================================

source flow/lib/common.tcl
source scripts/scenes.tcl

set clocks $::env(FLOW_MARGIN_CLOCKS)
set wires  $::env(FLOW_MARGIN_WIRES)

# Hold is timed only with the tree propagated. A session on sign-off's
# fast-corner SPEF asks for hold alone, because setup is timed at the slow corner.
if {[info exists ::env(FLOW_MARGIN_CHECKS)]} {
    set checks $::env(FLOW_MARGIN_CHECKS)
} elseif {$clocks eq "propagated"} {
    set checks {setup hold}
} else {
    set checks {setup}
}
foreach check $checks {
    if {$check ni {setup hold}} { error "stage margins: checks are setup and hold, not $check" }
}
if {"hold" in $checks && $clocks ne "propagated"} {
    error "stage margins: hold is timed only with propagated clocks"
}

# ============================================================================
# Session of the stage
# ============================================================================

# Placement times the slow corner alone with ideal clocks. Later stages time
# both modes at both corners with the tree propagated.
if {$clocks eq "ideal"} {
    read_views
    read_db $::env(FLOW_IN)
    read_constraints
} elseif {$clocks eq "propagated"} {
    read_corner_views
    read_db $::env(FLOW_IN)
    set ::clock_tree_built 1
    read_modes
} else {
    error "stage margins: clocks must be ideal or propagated, not $clocks"
}
if {[info exists ::env(FLOW_MARGIN_CASE)]} {
    source $::env(FLOW_MARGIN_CASE)
}

if {$wires eq "placement" || $wires eq "global_routing"} {
    estimate_parasitics -$wires
} elseif {[file exists $wires]} {
    read_spef $wires
} else {
    error "stage margins: no parasitics $wires"
}

# ============================================================================
# Setup endpoints
# ============================================================================

set scene_names [lmap scene [sta::scenes] { $scene name }]
set source_line [format "# %s, %s clocks, wires from %s" $::env(FLOW_IN) $clocks $wires]

if {"setup" in $checks} {
    set scene_option {}
    if {"func_slow" in $scene_names} {
        set scene_option [list -scenes func_slow]
    } elseif {$clocks eq "propagated"} {
        error "stage margins: no func_slow scene among $scene_names"
    }

    set ends [find_timing_paths -path_delay max {*}$scene_option -group_path_count 10000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $ends]} { error "stage margins: no timed endpoint" }

    set channel [open [file join $flow_out slack.txt] w]
    puts $channel $source_line
    foreach end $ends {
        puts $channel [format "%-12.3f %-14s %s" [sta::time_sta_ui [$end slack]] [$end check_role] \
            [get_full_name [$end pin]]]
    }
    close $channel
    puts "stage margins: [llength $ends] endpoints in [file join $flow_out slack.txt]"
}

# ============================================================================
# Hold endpoints
# ============================================================================

# Each fast scene is searched on its own and the worse slack of an endpoint
# kept. One search over both scenes returns an endpoint once for each scene.
if {"hold" in $checks} {
    set worst {}
    foreach scene {func_fast scan_shift_fast} {
        if {$scene ni $scene_names} { error "stage margins: no $scene scene among $scene_names" }
        set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        if {![llength $ends]} { error "stage margins: no hold endpoint in $scene" }
        foreach end $ends {
            set pin   [get_full_name [$end pin]]
            set slack [sta::time_sta_ui [$end slack]]
            if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
                dict set worst $pin [list $slack [$end check_role] $scene]
            }
        }
    }

    set channel [open [file join $flow_out hold.txt] w]
    puts $channel $source_line
    dict for {pin figures} $worst {
        lassign $figures slack role scene
        puts $channel [format "%-12.3f %-14s %-16s %s" $slack $role $scene $pin]
    }
    close $channel
    puts "stage margins: [dict size $worst] hold endpoints in [file join $flow_out hold.txt]"
}
