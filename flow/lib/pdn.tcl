# ============================================================================
# pdn.tcl
# Power grid on M8 and M9 with stacked vias
# ============================================================================

add_global_connection -net $block(power_net)  -pin_pattern {^VDD$} -power
add_global_connection -net $block(ground_net) -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $block(power_net) -ground $block(ground_net)

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $block(strap_width) -pitch $block(strap_pitch) -offset $block(strap_offset)

# The rails reach M9 through narrow stacks, so that each costs the vertical
# signal layers only a few tracks under every strap.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns $block(rail_via_columns) -cut_pitch $block(strap_cut_pitch)

# ============================================================================
# M8 straps
# ============================================================================

# The M8 straps are a grid of their own, because as the lowest straps of the
# core grid they would leave every rail between them unconnected (PDN-0179).
# Each lies midway between two rails, so that its via array to M9 stays
# clear of the rail stacks. Over a rail, the two arrays overlapped and broke
# V8 spacing and the M8 minimum step.
define_pdn_grid -name upper -voltage_domains CORE
add_pdn_stripe -grid upper -layer M8 -width $block(m8_width) -spacing $block(m8_gap) \
    -pitch $block(m8_pitch) -offset $block(m8_offset)
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch $block(strap_cut_pitch)

# ============================================================================
# Macros
# ============================================================================

# The macros' M4 supply pins join the M9 straps that cross them. The stacks
# are kept narrow, because an M7 pad wider than 0.64 um breaks M7.W.2.
if {![info exists block(macro_straps)]} {
    define_pdn_grid -name macros -voltage_domains CORE -macro -cells $block(macros) \
        -halo [list $block(macro_halo) $block(macro_halo)]
    add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $block(strap_cut_pitch) \
        -max_columns $block(macro_via_columns)
} else {
    # Where the macros draw more current, M5 and M6 straps over each macro
    # gather its M4 pins, since a stack from a pin to M9 passes V5 by a
    # single cut. The M5 straps keep clear of the pin edge on either side.
    foreach {cell m5_pairs} $block(macro_straps) {
        define_pdn_grid -name macros_$cell -voltage_domains CORE -macro -cells $cell \
            -halo [list $block(macro_halo) $block(macro_halo)]
        add_pdn_stripe -grid macros_$cell -layer M5 -width $block(macro_m5_width) \
            -pitch $block(macro_strap_pitch) -offset $block(macro_m5_offset) -number_of_straps $m5_pairs
        add_pdn_stripe -grid macros_$cell -layer M6 -width $block(macro_m6_width) \
            -pitch $block(macro_m6_pitch) -offset $block(macro_m6_offset)
        add_pdn_connect -grid macros_$cell -layers {M4 M9} -cut_pitch $block(strap_cut_pitch) \
            -max_columns $block(macro_via_columns)
        add_pdn_connect -grid macros_$cell -layers {M4 M5} -cut_pitch $block(strap_cut_pitch)
        add_pdn_connect -grid macros_$cell -layers {M5 M6} -cut_pitch $block(strap_cut_pitch)
        add_pdn_connect -grid macros_$cell -layers {M6 M9} -cut_pitch $block(strap_cut_pitch) \
            -max_columns $block(macro_via_columns)
    }
}

pdngen

# ============================================================================
# Macro strap stacks where the pins reach
# ============================================================================

# The M6 straps over a macro run its whole width, so pdngen joins them to
# every M9 strap that crosses the macro: also where the macro's own M4 pins
# of that supply stop short of the strap, and where the halo of the macro
# beside it clips the strap, so that the stack is cut narrower and shifted.
# The pin stacks of the 800 MHz level stand in neither place, and there the
# M6 stacks' M7 pads took tracks of the M7 band. The M6 straps reach M9 only
# at the straps that a pin of their supply crosses in full, through stacks
# as wide as the strap, so that the M7 pads stand where the pin stacks
# stand, and the band keeps the tracks of release 1.0's abstract.
proc boxes_overlap {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
if {[info exists block(macro_straps)]} {
    set db_block [ord::get_db_block]
    set removed_stacks 0
    foreach {cell m5_pairs} $block(macro_straps) {
        foreach inst [instances_of $cell] {
            set inst_box [$inst getBBox]
            set transform [$inst getTransform]
            foreach net_name [list $block(power_net) $block(ground_net)] {
                # The macro's M4 pins of this supply, in layout coordinates
                set pins {}
                foreach mterm [[$inst getMaster] getMTerms] {
                    if {[$mterm getName] ne $net_name} continue
                    foreach mpin [$mterm getMPins] {
                        foreach geometry [$mpin getGeometry] {
                            if {[[$geometry getTechLayer] getName] ne "M4"} continue
                            set rect [odb::Rect]
                            $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
                            $transform apply $rect
                            lappend pins [list [$rect xMin] [$rect xMax]]
                        }
                    }
                }
                set net [$db_block findNet $net_name]
                # The M9 straps of this supply over the macro
                set straps {}
                foreach swire [$net getSWires] {
                    foreach box [$swire getWires] {
                        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
                        if {[$box xMax] <= [$inst_box xMin] || [$box xMin] >= [$inst_box xMax]} continue
                        lappend straps [list [$box xMin] [$box xMax]]
                    }
                }
                foreach strap [lsort -unique $straps] {
                    lassign $strap strap_low strap_high
                    set reached 0
                    foreach pin $pins {
                        if {[lindex $pin 0] <= $strap_low && [lindex $pin 1] >= $strap_high} { set reached 1; break }
                    }
                    # The strap's cuts over the macro, by their lower layer
                    set cuts [dict create M5 {} M6 {} M7 {} M8 {}]
                    set pads {}
                    foreach swire [$net getSWires] {
                        foreach box [$swire getWires] {
                            if {![$box isVia]} {
                                # Pads on M7 and M8 lie within the strap
                                if {[[$box getTechLayer] getName] in {M7 M8}
                                    && [$box xMin] >= $strap_low && [$box xMax] <= $strap_high} {
                                    lappend pads $box
                                }
                                continue
                            }
                            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                            set bottom [[$via getBottomLayer] getName]
                            if {![dict exists $cuts $bottom]} continue
                            if {[$box xMax] <= $strap_low || [$box xMin] >= $strap_high} continue
                            if {[$box yMax] <= [$inst_box yMin] || [$box yMin] >= [$inst_box yMax]} continue
                            dict lappend cuts $bottom $box
                        }
                    }
                    # A stack from an M6 strap has no M5 cut below it, where
                    # a pin's own stack has one; it is taken off with the
                    # cuts and pads above it.
                    set doomed {}
                    foreach base [dict get $cuts M6] {
                        set pin_stack 0
                        foreach below [dict get $cuts M5] {
                            if {[boxes_overlap $base $below]} { set pin_stack 1; break }
                        }
                        if {$pin_stack} continue
                        # Where a pin reaches the strap, a stack stays whole
                        # and goes; one that a neighbour's halo clipped goes.
                        if {$reached} {
                            set whole 1
                            foreach top [dict get $cuts M8] {
                                if {[boxes_overlap $base $top] && [$top xMax] - [$top xMin] < $strap_high - $strap_low} {
                                    set whole 0
                                }
                            }
                            if {$whole} continue
                        }
                        lappend doomed $base
                        foreach above [concat [dict get $cuts M7] [dict get $cuts M8] $pads] {
                            if {[boxes_overlap $base $above]} { lappend doomed $above }
                        }
                        incr removed_stacks
                    }
                    foreach box [lsort -unique $doomed] {
                        odb::dbSBox_destroy $box
                    }
                }
            }
        }
    }
    puts "pdn: $removed_stacks stacks from M6 to M9 taken off where no pin reaches the strap or a halo clips it"
}

foreach net [list $block(power_net) $block(ground_net)] {
    check_power_grid -net $net
}
