# ============================================================================
# route_reports.tcl
# Reports of the routing stage, timed on the saved database
# ============================================================================

# The routing stage saves its global routes as guides. The estimate here
# reads those guides, as any later session on the database does, so the
# stage reports what it hands on.

source [file join [file dirname [info script]] common.tcl]
source scripts/scenes.tcl

read_corner_views
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_modes

estimate_parasitics -global_routing

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > [file join $report_dir setup_paths.txt]
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > [file join $report_dir hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $report_dir electrical.txt]
report_clock_skew -digits 1          > [file join $report_dir skew.txt]
report_clock_latency -digits 1       > [file join $report_dir latency.txt]
report_cell_usage -verbose           > [file join $report_dir cells.txt]

# The antenna check ran in the routing session, on the global routes.
set channel [open [file join $report_dir antenna_count.txt] r]
set antenna_faults [string trim [read $channel]]
close $channel
if {![string is integer -strict $antenna_faults]} {
    error "route reports: antenna count '$antenna_faults' is not a number"
}

set channel [open [file join $report_dir summary.txt] w]
scene_slacks $channel
puts $channel [format "%-28s %12.1f" "setup TNS (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $channel [format "%-28s %12.1f" "hold TNS (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $channel [format "%-28s %12.4f" "SLVT share" [slvt_share]]
puts $channel [format "%-28s %12d" "antenna violations" $antenna_faults]
close $channel
