# ============================================================================
# stage_margins.tcl
# Setup slack of every endpoint as a stage timed it
# ============================================================================

source flow/lib/common.tcl
source scripts/scenes.tcl

set clocks $::env(FLOW_MARGIN_CLOCKS)
set wires  $::env(FLOW_MARGIN_WIRES)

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
# Endpoints
# ============================================================================

set scene_names [lmap scene [sta::scenes] { $scene name }]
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
puts $channel [format "# %s, %s clocks, wires from %s" $::env(FLOW_IN) $clocks $wires]
foreach end $ends {
    puts $channel [format "%-12.3f %-14s %s" [sta::time_sta_ui [$end slack]] [$end check_role] \
        [get_full_name [$end pin]]]
}
close $channel
puts "stage margins: [llength $ends] endpoints in [file join $flow_out slack.txt]"
