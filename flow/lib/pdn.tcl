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
            -pitch $block(macro_strap_pitch) -offset $block(macro_m6_offset)
        add_pdn_connect -grid macros_$cell -layers {M4 M9} -cut_pitch $block(strap_cut_pitch) \
            -max_columns $block(macro_via_columns)
        add_pdn_connect -grid macros_$cell -layers {M4 M5} -cut_pitch $block(strap_cut_pitch)
        add_pdn_connect -grid macros_$cell -layers {M5 M6} -cut_pitch $block(strap_cut_pitch)
        add_pdn_connect -grid macros_$cell -layers {M6 M9} -cut_pitch $block(strap_cut_pitch) \
            -max_columns $block(macro_via_columns)
    }
}

pdngen

foreach net [list $block(power_net) $block(ground_net)] {
    check_power_grid -net $net
}
