# ============================================================================
# setup.tcl
# Boxfish-MTE 1.1 GHz speed grade: block settings for the flow
# ============================================================================

# The grade is laid out from the same RTL top, in the same outline, with the
# same macros, pins, M7 band and M9 straps as the 800 MHz level. Its settings
# start from that level's and differ only where they are set below.
source [file join [file dirname [info script]] .. boxfish_mte setup.tcl]

# ============================================================================
# Technology
# ============================================================================

# Same layer values as the 800 MHz level (Boxfish-MTE flow results, section 3.5)
set block(rc_table)          ../boxfish_mte/wire_rc_table.tcl

# ============================================================================
# Pins
# ============================================================================

# Every pin on the shape that release 1.0's abstract gave it
set block(held_pins)         ../boxfish_mte/abstract_contract_1_0.txt

# ============================================================================
# Ports
# ============================================================================

# Each output register drives its pin through one driver sized for the rated
# load (3 fF at the NIC ports, 6 fF at the subchannel ports), and the pin is
# the only load of the port net. Each data input meets a buffer first.
set block(port_drivers) {
    ing_*  INVx3_ASAP7_75t_L
    egr_*  INVx3_ASAP7_75t_L
    sc0_*  INVx4_ASAP7_75t_L
    sc1_*  INVx4_ASAP7_75t_L
}
set block(port_input_buffer) BUFx2_ASAP7_75t_L
set block(port_input_ports)  {*}

# ============================================================================
# Clock tree
# ============================================================================

# The grade keeps the tree of release 2.1: a 25 ps bound and leaves at the
# libraries' pace, since its port skew reads 41.9 ps of its 45 ps (R61).
set block(tree_max_skew)     25
unset -nocomplain block(tree_leaf_slew)

# ============================================================================
# Power grid
# ============================================================================

# At 1.375 times the 800 MHz current the macros' stacks to M9 drop too much
# (Boxfish-MTE design plan, section 10.4). M5 and M6 straps over each macro
# gather its pins: pairs of M5 straps at a 2 um pitch from 1.5 um, seven over
# a staging macro and three over the store, and M6 straps over the height at
# a 4 um pitch. M6 is the only layer on which wires cross the staging columns
# from east to west, since the macros block M1 to M4 and signals end at M7;
# M6 straps at a 2 um pitch took so much of it that the router drew the
# write gate's clock net of the descriptor queues 1.76 times its span, and
# the port skew rose to 63.4 ps (R35).
set block(macro_straps)      {fakeram_256x64 7 fakeregfile_128x64 3}
set block(macro_strap_pitch) 2.0
set block(macro_m5_width)    0.504
set block(macro_m5_offset)   1.5
set block(macro_m6_width)    0.544
set block(macro_m6_offset)   0.5
set block(macro_m6_pitch)    4.0

# ============================================================================
# Routing stage margin
# ============================================================================

# The routing stage read the worst 200 endpoints of the final extraction up
# to 43.1 ps better than that extraction, with a spread of 17.7 ps, in the
# release run R39, beyond the library's 40 ps. By the rule of the flow
# results, section 4.4, the worst optimism and two spreads rounded up to
# 5 ps, the grade's routing stage keeps 80 ps.
set block(route_setup_margin) 80

# ============================================================================
# Spare cells
# ============================================================================

# A fix through one spare must fit in the 80 ps that the grade keeps on the
# ports and the egress ready path at SS, which gives a reach of 27 um
# (Boxfish-MTE design plan, section 10.5).
set block(spare_reach)       27.0
