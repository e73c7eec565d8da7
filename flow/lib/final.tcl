# ============================================================================
# final.tcl
# Hand-off DEF, netlist, parasitics and final timing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source scripts/scenes.tcl

read_corner_views
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_modes

# ============================================================================
# Layout files
# ============================================================================

# Extraction drops the router's patches, so the database and the DEF are
# written ahead of it.
set base [file join $flow_out $block(top)]
write_def $base.def
write_verilog -remove_cells [concat [list $tech(tap_cell)] $tech(fill_cells) [string map {_L _SL} $tech(fill_cells)]] $base.v
write_db $base.odb

# ============================================================================
# Extraction
# ============================================================================

# The kit has one set of extraction rules, so both corners share one SPEF.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $base.spef
read_spef $base.spef

# ============================================================================
# Reports
# ============================================================================

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > [file join $report_dir setup_paths.txt]
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > [file join $report_dir hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $report_dir electrical.txt]
report_clock_skew -digits 1          > [file join $report_dir skew.txt]
report_clock_skew -hold -digits 1    >> [file join $report_dir skew.txt]
report_clock_latency -digits 1       > [file join $report_dir latency.txt]
report_cell_usage -verbose           > [file join $report_dir cells.txt]

set channel [open [file join $report_dir summary.txt] w]
scene_slacks $channel
puts $channel [format "%-28s %12.1f" "setup TNS (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $channel [format "%-28s %12.1f" "hold TNS (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $channel [format "%-28s %12.4f" "SLVT share" [slvt_share]]
close $channel
report_design_area
puts "flow: final files in $flow_out"
