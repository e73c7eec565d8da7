# ============================================================================
# clock.tcl
# Boxfish-MTE clock tree from clk
# ============================================================================

set clock_port        clk
set tree_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tree_root_buffer  BUFx16f_ASAP7_75t_L
set tree_max_skew     $block(tree_max_skew)
set clock_wire_layer  M5
set register_cells    SDFH*
set macro_levels_up   2
set macro_clock_buffer BUFx4_ASAP7_75t_L

# Margins of the repair behind the tree, in ps. Since placement keeps no
# timing-driven buffers, the tree stage read the worst 200 endpoints up to
# 35.1 ps better than the extracted layout, with a spread of 10.0 ps, once
# the rail ends at the macros were kept free of cells. The setup margin is
# the worst optimism and two spreads, rounded up to 5 ps (Boxfish-MTE flow
# results, section 4.7).
set cts_setup_margin  60
set cts_hold_margin    5

set db_block [ord::get_db_block]
set root_net [[$db_block findBTerm $clock_port] getNet]

# ============================================================================
# Macro clock pins off the root
# ============================================================================

# The tree builder would give the nine macros a tree of their own, clocked
# well before the registers. Their pins are taken off the root here and hung
# on the register tree once it stands.
set macro_pins {}
set root_flops {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins $iterm
    } elseif {[string match $register_cells [[$inst getMaster] getName]]} {
        lappend root_flops $inst
    }
}
if {[llength $macro_pins] != 10} {
    error "clock: found [llength $macro_pins] macro clock pins on $clock_port, expected 10"
}
foreach iterm $macro_pins {
    $iterm disconnect
}

# ============================================================================
# Tree
# ============================================================================

# Clock wires are estimated on M5, which the tree is routed on, and not with
# the platform's single clock figure, which is over twice its resistance.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# A level may set the slew that the leaves aim at; otherwise the builder
# takes the libraries' pace.
set tree_options {}
if {[info exists block(tree_leaf_slew)]} {
    lappend tree_options -max_slew $block(tree_leaf_slew)
}
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers \
    -max_skew $tree_max_skew -apply_ndr none {*}$tree_options

# ============================================================================
# Macros on the register tree
# ============================================================================

# Each macro pin joins the tree two levels above the leaf of the ungated
# register nearest to it, through a buffer of its own. The macros are then
# clocked some 30 to 50 ps before the registers, which covers most of their
# 50 ps input hold. Their read data has 218 ps from the clock and goes
# straight into registers, so it gains that time. A macro's clock pin loads
# a net like 50 registers, so without the buffer the registers below that net
# came 90 ps late, and the port registers among them broke port skew.
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_index 0
foreach iterm $macro_pins {
    set pin [$iterm getBBox]
    set pin_x [$pin xCenter]
    set pin_y [$pin yCenter]
    set best_net ""
    set best_distance Inf
    foreach flop $root_flops {
        set net [[$flop findITerm CLK] getNet]
        set box [$flop getBBox]
        set distance [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best_net $net
        }
    }
    for {set level 0} {$level < $macro_levels_up} {incr level} {
        set driver [$best_net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
        set best_net [[[$driver getInst] findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $db_block $macro_buffer_master clkbuf_macro_$macro_index]
    set macro_net [odb::dbNet_create $db_block clknet_macro_$macro_index]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $best_net
    [$buffer findITerm Y] connect $macro_net
    $iterm connect $macro_net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    incr macro_index
    puts [format "clock: %s/%s by %s on %s, %d levels above the leaf" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$buffer getName] [$best_net getName] $level]
}

# ============================================================================
# Tree buffers off the rail ends
# ============================================================================

# A tree buffer, the largest steady load on a rail, is moved past the first
# M9 strap of each supply beside a macro or a core edge, so that its current
# does not flow along the dead end of a rail.
set rail_ends [rail_end_zones]

set moved_buffers 0
foreach inst [$db_block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set box [$inst getBBox]
    foreach zone $rail_ends {
        lassign $zone zone_low zone_high y_low y_high side
        if {[$box xMax] <= $zone_low || [$box xMin] >= $zone_high || [$box yMax] <= $y_low || [$box yMin] >= $y_high} continue
        lassign [$inst getLocation] x y
        if {$side eq "east"} {
            set x $zone_high
        } else {
            set x [expr {$zone_low - [$box getDX]}]
        }
        $inst setLocation $x $y
        incr moved_buffers
        break
    }
}
puts "clock: $moved_buffers tree buffers moved off the rail ends"
