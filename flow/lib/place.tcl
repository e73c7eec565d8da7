# ============================================================================
# place.tcl
# Global placement, scan stitch, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_views
read_db $::env(FLOW_IN)
read_constraints

# ============================================================================
# Placement and scan chains
# ============================================================================

# The buffers that timing-driven placement inserts against its ideal-clock
# estimate are not kept, because the repair behind the clock tree meets
# setup by sizing alone. Electrical repair below still buffers the nets
# that synthesis left to layout.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $block(place_density)

# Spare flops join the chains, so the spares come first.
source [file join [file dirname [info script]] spares.tcl]
source scripts/scan_stitch.tcl

global_placement -timing_driven -incremental -keep_resize_below_overflow 0 -density $block(place_density)

# ============================================================================
# Repair and legalization
# ============================================================================

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# ============================================================================
# Reports at the slow corner
# ============================================================================

estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > [file join $report_dir setup_paths.txt]
report_checks -path_delay max -group_path_count 200 -format end -digits 1 \
    > [file join $report_dir setup_ends.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $report_dir electrical.txt]
report_cell_usage -verbose > [file join $report_dir cells.txt]

set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set channel [open [file join $report_dir summary.txt] w]
puts $channel [format "%-24s %12.1f" "setup WNS (ps)" [expr {min(0.0, $worst)}]]
puts $channel [format "%-24s %12.1f" "setup TNS (ps)" $total]
puts $channel [format "%-24s %12.1f" "worst slack (ps)" $worst]
puts $channel [format "%-24s %12.1f" "target WNS (ps)" $block(setup_target)]
close $channel
report_design_area

save_stage place
