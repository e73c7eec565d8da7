# ============================================================================
# metal_disturbed.tcl
# Stray wires and a short laid in after the splice
# ============================================================================

# Sourced by flow/lib/metal_eco.tcl once the router's wiring is laid in, so
# that each check after the splice meets something to fail on.

set case_block [ord::get_db_block]
set case_layer [[[ord::get_db] getTech] findLayer M4]

proc stray_wire {net x y length} {
    set encoder [odb::dbWireEncoder]
    if {[$net getWire] eq "NULL"} {
        $encoder begin [odb::dbWire_create $net]
    } else {
        $encoder append [$net getWire]
    }
    $encoder newPath $::case_layer ROUTED
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + $length}] $y
    $encoder end
}

# A held port net on M4 gets a stray wire, and the first routed net a wire
# across that port's pin.
foreach bterm [$case_block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getName] in $route_nets} continue
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    if {[[$box getTechLayer] getName] ne "M4"} continue
    lassign [centre $box] x y
    stray_wire $net $x $y [dbu 0.5]
    stray_wire [$case_block findNet [lindex $route_nets 0]] $x $y [dbu 2.0]
    puts "metal case: stray wires at port [$bterm getName] on [$net getName] and [lindex $route_nets 0]"
    break
}
