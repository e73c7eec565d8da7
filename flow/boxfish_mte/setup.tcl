# ============================================================================
# setup.tcl
# Boxfish-MTE block settings for the flow
# ============================================================================

# ============================================================================
# Design
# ============================================================================

set block(top)               boxfish_mte
set block(platform)          asap7
set block(staging_macro)     fakeram_256x64
set block(descriptor_macro)  fakeregfile_128x64
set block(macros)            [list $block(staging_macro) $block(descriptor_macro)]
set block(units)             {mte_ingress mte_conflict_table mte_desc_queues mte_dwrr
                              mte_staging mte_sc_port mte_egress mte_reset_tree}

# ============================================================================
# Technology
# ============================================================================

# Synthesis maps to LVT alone. SLVT is offered only to timing repair, and the
# placed design is held to the share below.
set block(vt_logic)          L
set block(vt_fast)           SL
set block(slvt_max_share)    0.32

set block(signal_layers)     M2-M7
set block(clock_layers)      M4-M7
set block(top_signal_layer)  M7

# Layer values fitted to sign-off's extraction of this block's routed wires
# are read after the platform's (Boxfish-MTE flow results, section 3.5).
set block(rc_table)          wire_rc_table.tcl

# ============================================================================
# Floorplan
# ============================================================================

# The outline followed synthesis until RTL freeze. It is now fixed at the
# die that 48% and 1.6 to 1 gave on the frozen RTL (run R05).
set block(utilization)       0.48
set block(utilization_limit) 0.56
set block(aspect)            1.6
set block(die_size)          {161.298 258.120}
set block(core_margin)       1.08

set block(macro_halo)        2.0
set block(tap_distance)      25.0

# Staging columns and the descriptor store
set block(bank_columns)      2
set block(macros_per_column) 4
set block(macro_gap)         0.54
set block(descriptor_offset) 0.5
set block(store_strap_inset) 1.5

# ============================================================================
# Pins
# ============================================================================

set block(pin_layers_h)      {M4 M6}
set block(pin_layers_v)      {M5}
set block(pin_corner_gap)    3.0
set block(pin_centre_span)   8.0
set block(pin_scan_span)     12.0

# Chip integration holds release 1.0's pins, so every later release puts
# each pin on the shape that 1.0's abstract gave it.
set block(held_pins)         abstract_contract_1_0.txt

# egr_tvalid and ing_tready also feed logic inside the block. Each pin gets
# a buffer of its own, placed once the tree stands, so that the port net has
# the pin as its only load and the Liberty input checks hold at the ports'
# own loads, as in release 1.2.1.
set block(port_drivers) {
    egr_tvalid  BUFx4_ASAP7_75t_L
    ing_tready  BUFx4_ASAP7_75t_L
}

# Every other input is captured by a register, and hold repair puts the
# buffers at those pins. egr_tready is the one input that meets logic, so it
# gets a buffer of its own.
set block(port_input_buffer) BUFx2_ASAP7_75t_L
set block(port_input_ports)  {egr_tready}

# ============================================================================
# Clock tree
# ============================================================================

# Bound on the tree's skew, in ps, and the slew at the registers that its
# leaves aim at, in ps at SS. The builder keeps back some 46 ps of the bound
# for what cells, legalizing and routing add; held to 25 ps it balanced the
# tree with 2,974 buffers, against 1,808 with these settings on the same
# placement (Boxfish-MTE design plan, section 3.2).
set block(tree_max_skew)     30
set block(tree_leaf_slew)    40

# ============================================================================
# Power grid
# ============================================================================

set block(power_net)         VDD
set block(ground_net)        VSS
set block(strap_width)       1.0
set block(strap_pitch)       10.0
set block(strap_offset)      2.5
set block(rail_via_columns)  2
set block(strap_cut_pitch)   0.114
set block(macro_via_columns) 4

# M8 straps sit midway between rails, 43 nm clear of the rail stacks' pads.
# The offset is to the centre of the first strap.
set block(m8_width)          0.144
set block(m8_gap)            [expr {21 * 0.270 - 0.144}]
set block(m8_pitch)          [expr {42 * 0.270}]
set block(m8_offset)         [expr {2.5 * 0.270}]

# M7 tracks left to the top level over the macro columns
set block(band_share)        [expr {1.0 / 3.0}]
set block(band_spare_tracks) 24

# ============================================================================
# Scan
# ============================================================================

set block(scan_chains)       8
set block(scan_flop)         SDFHx1_ASAP7_75t_L
set block(scan_enable)       scan_en
set block(scan_in)           scan_in
set block(scan_out)          scan_out
set block(scan_fanout)       24
set block(scan_buffer)       BUFx4_ASAP7_75t_L
set block(scan_port_buffer)  BUFx2_ASAP7_75t_L

# ============================================================================
# Placement
# ============================================================================

set block(place_density)     0.62
set block(setup_target)      -62

# ============================================================================
# Spare cells
# ============================================================================

# One ECO net from an x1 spare reaches 34 um in 2.5% of the period at SS
# (Boxfish-MTE design plan, section 7.5).
set block(clock_port)        clk
set block(spare_reach)       34.0
set block(spare_dense_units) {u_conflict_table u_dwrr0 u_dwrr1}
set block(spare_high_inputs) {nand2 aoi22}
set block(spare_kinds) {
    inv1   INVx1_ASAP7_75t_L
    inv2   INVx2_ASAP7_75t_L
    buf2   BUFx2_ASAP7_75t_L
    buf4   BUFx4_ASAP7_75t_L
    nand2  NAND2x1_ASAP7_75t_L
    nor2   NOR2x1_ASAP7_75t_L
    aoi22  AOI22x1_ASAP7_75t_L
    oai22  OAI22x1_ASAP7_75t_L
    flop   SDFHx1_ASAP7_75t_L
    tiehi  TIEHIx1_ASAP7_75t_L
    tielo  TIELOx1_ASAP7_75t_L
}
