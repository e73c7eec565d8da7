# ============================================================================
# cts.tcl
# Clock tree and timing repair at both corners
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source scripts/scenes.tcl

read_corner_views
read_db $::env(FLOW_IN)
read_modes
set_dont_use [concat $tech(dont_use) [get_lib_cells $tech(fast_vt_cells)]]

source scripts/macro_tracks.tcl

# The rail dead ends beside the macros hold the logic off them in placement.
# The tree builder splits its clusters around such blockages, so they are
# lifted here, and the tree buffers are moved off the rail ends instead.
set rail_end_blockages {}
foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    lappend rail_end_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}

# ============================================================================
# Clock tree
# ============================================================================

source [file join $::env(FLOW_BLOCK_DIR) clock.tcl]

# Output port drivers, where the level's clock file has not sized them
if {[info exists block(port_drivers)] && ![info exists ::port_drivers_sized]} {
    source [file join [file dirname [info script]] port_drivers.tcl]
}
source scripts/scan_reorder.tcl
detailed_placement

# ============================================================================
# Propagated clocks
# ============================================================================

# Port budgets now count from the register nearest the mean arrival.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

report_clock_skew -digits 1          > [file join $report_dir skew_before_repair.txt]
report_clock_latency -digits 1       > [file join $report_dir latency_before_repair.txt]
set channel [open [file join $report_dir slack_before_repair.txt] w]
scene_slacks $channel
close $channel

# ============================================================================
# Repair
# ============================================================================

# SLVT is offered from here on, and its share is reported against the limit.
unset_dont_use [get_lib_cells $tech(fast_vt_cells)]

repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose
global_connect

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > [file join $report_dir setup_paths.txt]
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > [file join $report_dir hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $report_dir electrical.txt]
report_clock_skew -digits 1          > [file join $report_dir skew.txt]
report_clock_skew -hold -digits 1    >> [file join $report_dir skew.txt]
report_clock_latency -digits 1       > [file join $report_dir latency.txt]
report_cts -out_file [file join $report_dir cts.txt]
report_cell_usage -verbose           > [file join $report_dir cells.txt]

set channel [open [file join $report_dir summary.txt] w]
scene_slacks $channel
puts $channel [format "%-28s %12.1f" "setup TNS (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $channel [format "%-28s %12.1f" "hold TNS (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $channel [format "%-28s %12.4f" "SLVT share" [slvt_share]]
puts $channel [format "%-28s %12.4f" "SLVT limit" $block(slvt_max_share)]
close $channel
report_design_area

save_stage cts
