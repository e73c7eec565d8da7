# ============================================================================
# eco.tcl
# Boxfish-MTE repair round on the routed block
# ============================================================================

source [file join [file dirname [info script]] .. lib common.tcl]
source scripts/scenes.tcl

read_corner_views
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_modes
set_dont_use $tech(dont_use)

# The round is timed on the extracted wires of the layout that it starts from.
read_spef $::env(FLOW_SPEF)

# Sign-off's extraction read hold up to 8.6 ps worse than the flow's, with a
# spread of 1.2 ps, on the worst 200 hold endpoints of R62's layout, so by
# the rule of the tree and routing stages (worst optimism and two spreads,
# rounded up to 5 ps) hold is repaired here with 15 ps in hand.
set eco_setup_margin  0
set eco_hold_margin   15
set eco_cell_padding  2

# The round's cells are placed on estimated wires. A hold cell of the round
# drove its net at 322.7 ps against the 320 ps limit once routed (R62), so a
# tenth of each slew limit is kept in hand.
set eco_slew_margin  10

set channel [open [file join $report_dir slack_before.txt] w]
scene_slacks $channel
close $channel

# ============================================================================
# Repair
# ============================================================================

set cells_before [llength [[ord::get_db_block] getInsts]]

remove_fillers
global_route -start_incremental

# Cells that the router left with markers get room on both sides, and their
# nets are routed again, since a marker at a pin stays while its neighbours do.
set marked_nets {}
set marked_cells {}
set report [open $::env(FLOW_ROUTE_DRC)]
foreach line [split [read $report] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni {VDD VSS} && $name ni $marked_nets} { lappend marked_nets $name }
    }
    foreach {match name} [regexp -all -inline {inst:(\S+)} $line] {
        if {$name ni $marked_cells} { lappend marked_cells $name }
    }
}
close $report

set db_block [ord::get_db_block]
foreach name $marked_cells {
    set inst [$db_block findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name from the router's markers" }
    if {[[$inst getMaster] isBlock]} continue
    set_placement_padding -instances [get_cells [$inst getName]] -left $eco_cell_padding -right $eco_cell_padding
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $marked_nets} {
            lappend marked_nets [$net getName]
        }
    }
}
foreach name $marked_nets {
    set net [$db_block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name from the router's markers" }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $marked_cells] cells padded and [llength $marked_nets] nets routed again for router markers"

repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
# A hold cell that drives a long net is buffered or sized, and the hold that
# this costs is repaired again.
repair_design -slew_margin $eco_slew_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental

# ============================================================================
# Fill and route
# ============================================================================

set fill_masters [concat $tech(fill_cells) [string map {_L _SL} $tech(fill_cells)]]
filler_placement $fill_masters
global_connect
check_placement -verbose

set bottom_layer [lindex [split $tech(signal_layers) -] 0]
set top_layer    [lindex [split $tech(signal_layers) -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [file join $report_dir drc.rpt] -verbose 1

# ============================================================================
# Layout files
# ============================================================================

# Written ahead of any extraction, which drops the router's patches
set base [file join $flow_out $block(top)]
write_def $base.def
write_verilog -remove_cells [concat [list $tech(tap_cell)] $fill_masters] $base.v
write_db $base.odb

# ============================================================================
# Timing after the round
# ============================================================================

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $base.spef
read_spef $base.spef

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > [file join $report_dir setup_paths.txt]
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > [file join $report_dir hold_paths.txt]
report_cell_usage -verbose > [file join $report_dir cells.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $report_dir electrical.txt]

set channel [open [file join $report_dir summary.txt] w]
scene_slacks $channel
puts $channel [format "%-28s %12d" "instances before" $cells_before]
puts $channel [format "%-28s %12d" "instances after" [llength [[ord::get_db_block] getInsts]]]
puts $channel [format "%-28s %12.4f" "SLVT share" [slvt_share]]
close $channel
puts "flow: saved eco to $base.odb"
