# ============================================================================
# route.tcl
# Global route, repair, detailed route and fill
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source scripts/scenes.tcl

read_corner_views
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_modes
set_dont_use $tech(dont_use)

# ============================================================================
# Settings
# ============================================================================

# Share of each layer's tracks held back from the global router, so that
# detailed routing has room for pin access and vias
set layer_adjustment  0.20

# The global-route estimate read the worst endpoints up to 15.5 ps better
# than extraction, with a spread of 11.0 ps. The setup margin is the worst
# optimism and two spreads, rounded up to 5 ps (Boxfish-MTE flow results,
# section 4.6).
set route_setup_margin  40

# Hold was repaired with margin behind the tree. Here only true misses are
# mended, because a margin of zero or more also pads every narrow end
# against coupling, which sign-off does not time.
set route_hold_margin  -0.1

# A block may keep a setup margin of its own at this stage, set by the same
# rule on its own layouts.
if {[info exists block(route_setup_margin)]} {
    set route_setup_margin $block(route_setup_margin)
}

# ============================================================================
# Global route
# ============================================================================

set_global_routing_layer_adjustment $tech(signal_layers) $layer_adjustment
global_route -congestion_iterations 100 \
    -congestion_report_file [file join $report_dir congestion.rpt]

# ============================================================================
# Repair on global routes
# ============================================================================

estimate_parasitics -global_routing
set channel [open [file join $report_dir slack_global_route.txt] w]
scene_slacks $channel
close $channel

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_repair.rpt]
check_placement -verbose
global_connect

# ============================================================================
# Antennas
# ============================================================================

# The kit's technology LEF states no antenna rules and its library has no
# diode, so the check is run and must find nothing.
set antenna_faults [check_antennas -report_file [file join $report_dir antenna.txt]]
if {$antenna_faults > 0} {
    error "route: $antenna_faults antenna violations, and the kit has no diode to repair them"
}

# ============================================================================
# Fill
# ============================================================================

# Decap and filler cells go in ahead of detailed routing, so that the router
# keeps clear of the decaps' M1. The decaps take most of the gaps, which keeps
# the instance count near a tenth of what the narrow fillers alone give. SLVT
# cells need fill of their own implant beside them.
set fill_masters [concat $tech(fill_cells) [string map {_L _SL} $tech(fill_cells)]]
filler_placement $fill_masters
global_connect
check_placement -verbose

# ============================================================================
# Detailed route
# ============================================================================

set bottom_layer [lindex [split $tech(signal_layers) -] 0]
set top_layer    [lindex [split $tech(signal_layers) -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [file join $report_dir drc.rpt] -verbose 1

# ============================================================================
# Saving
# ============================================================================

# The reports are written by route_reports.tcl, in a session of its own on
# the saved database. Timed here, the session's global routes would be read,
# and the database keeps them only as guides (Boxfish-MTE flow results,
# section 4.1).
set channel [open [file join $report_dir antenna_count.txt] w]
puts $channel $antenna_faults
close $channel
report_design_area

save_stage route
