# ============================================================================
# clock.tcl
# Boxfish-MTE 1.1 GHz speed grade: clock tree from clk
# ============================================================================

# The tree is built as at 800 MHz: macro clock pins hung on the register
# tree, tree buffers off the rail ends.
source [file join [file dirname [info script]] .. boxfish_mte clock.tcl]

# ============================================================================
# Macro clock buffers off the rail ends
# ============================================================================

# A macro's clock buffer starts at the macro's clock pin, inside its halo,
# so the move above passes it by, and legalization then puts it on the
# first site beside the halo, at a rail dead end. It is moved past the
# first M9 strap of each supply instead.
set halo [dbu $block(macro_halo)]
set moved_macro_buffers 0
foreach inst [$db_block getInsts] {
    if {![string match clkbuf_macro_* [$inst getName]]} continue
    set box [$inst getBBox]
    foreach zone $rail_ends {
        lassign $zone zone_low zone_high y_low y_high side
        if {[$box yMax] <= $y_low || [$box yMin] >= $y_high} continue
        if {$side eq "east" && ([$box xMax] <= $zone_low - $halo || [$box xMin] >= $zone_high)} continue
        if {$side eq "west" && ([$box xMax] <= $zone_low || [$box xMin] >= $zone_high + $halo)} continue
        lassign [$inst getLocation] x y
        if {$side eq "east"} {
            set x $zone_high
        } else {
            set x [expr {$zone_low - [$box getDX]}]
        }
        $inst setLocation $x $y
        incr moved_macro_buffers
        break
    }
}
puts "clock: $moved_macro_buffers macro clock buffers moved off the rail ends"

# ============================================================================
# Output port drivers
# ============================================================================

# The drivers are sized once the tree stands. Sized before it, in placement,
# the same drivers took the tree from 1,972 to 3,254 buffers and 3.7 mW more
# clock power (R31), with the sinks unchanged.
source [file join [file dirname [info script]] .. lib port_drivers.tcl]

# ============================================================================
# Rail dead ends closed again
# ============================================================================

# Once the tree stands, the rail dead ends beside the macros are closed to
# cells again, so that the repair buffers of this and later stages are
# legalized outside them. Left open, one such buffer on the dead end west of
# the first staging column drew the VSS drop to 0.96% (R31).
foreach box $rail_end_blockages {
    odb::dbBlockage_create $db_block {*}$box
}
puts "clock: [llength $rail_end_blockages] rail dead ends closed again"

# ============================================================================
# Repair margins
# ============================================================================

# The tree stage read the worst 200 endpoints of the final extraction up to
# 72.4 ps better than that extraction, with a spread of 11.1 ps, on the
# layout of the grid with M6 straps at a 4 um pitch (R37). By the rule of
# the 800 MHz level, the worst optimism and two spreads rounded up to 5 ps,
# the setup margin is 95 ps (Boxfish-MTE flow results, section 4.4).
set cts_setup_margin  95
set cts_hold_margin    5
