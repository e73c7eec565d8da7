# ============================================================================
# metal_route.tcl
# Changed nets routed with every other net held
# ============================================================================

source flow/lib/common.tcl

read_views
read_def $::env(FLOW_METAL_DEF)
read_constraints

set db_block [ord::get_db_block]
set channel [open $::env(FLOW_METAL_NETS)]
set route_nets {}
foreach name [split [string trim [read $channel]] \n] {
    dict set route_nets $name 1
}
close $channel

foreach name [dict keys $route_nets] {
    set net [$db_block findNet $name]
    if {$net eq "NULL"} { error "metal route: no net $name in $::env(FLOW_METAL_DEF)" }
    if {[$net isSpecial] || [$net getWire] ne "NULL"} { error "metal route: net $name is not ready to route" }
}

# ============================================================================
# Held nets
# ============================================================================

# Each other net becomes special, its wire turned shape by shape into special
# wiring. Special wiring is never moved by the router, where a held wire of any
# type on a routed net is.
set shape  [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$db_block getNets] {
    if {[$net isSpecial] || [dict exists $route_nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            incr held_shapes
            if {![$shape isVia]} {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
                continue
            }
            lassign [$shape getViaXY] x y
            if {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getVia] $x $y NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "metal route: $held nets held with $held_shapes shapes, [dict size $route_nets] to route"

# A change may ask for a wider space around its nets, so that their coupling
# leaves the timing of the held nets, the clock tree's among them, as it was.
if {[info exists ::env(FLOW_METAL_SPACING)]} {
    create_ndr -name metal_change_spacing -spacing $::env(FLOW_METAL_SPACING)
    foreach name [dict keys $route_nets] {
        assign_ndr -ndr metal_change_spacing -net $name
    }
    puts "metal route: [dict size $route_nets] nets spaced at $::env(FLOW_METAL_SPACING) of each layer's spacing"
}

# ============================================================================
# Route
# ============================================================================

global_route
set bottom_layer [lindex [split $tech(signal_layers) -] 0]
set top_layer    [lindex [split $tech(signal_layers) -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [file join $report_dir drc.rpt] -verbose 1

foreach name [dict keys $route_nets] {
    set net [$db_block findNet $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} { error "metal route: net $name has no wire after routing" }
}
write_def [file join $flow_out routed.def]
