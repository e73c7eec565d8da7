# ============================================================================
# floorplan.tcl
# Boxfish-MTE macro columns and pin sides
# ============================================================================

set core [$db_block getCoreArea]
set core_lo_x  [microns [$core xMin]]
set core_lo_y  [microns [$core yMin]]
set core_hi_x  [microns [$core xMax]]
set core_hi_y  [microns [$core yMax]]
set die_top    [microns [[$db_block getDieArea] yMax]]

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# ============================================================================
# Staging columns
# ============================================================================

# Two columns of four on the vertical centre line, back to back. Bank 0 faces
# west to the fill path and bank 1 is mirrored to face east to the drain.
# Macros in a column stand a small gap apart, because abutted ones leave the
# router no room beside the M4 pins at their edges.
set staging [instances_of $block(staging_macro)]
set banks {}
foreach inst $staging {
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        error "staging macro [$inst getName] names no bank"
    }
    dict lappend banks $bank $inst
}
if {[dict size $banks] != $block(bank_columns)} {
    error "found [dict size $banks] staging banks, expected $block(bank_columns)"
}

set master      [[lindex $staging 0] getMaster]
set macro_w     [microns [$master getWidth]]
set macro_h     [microns [$master getHeight]]
set centre_x    [snap [expr {($core_lo_x + $core_hi_x) / 2}] $tech(site_width)]
set macro_step  [expr {$macro_h + $block(macro_gap)}]
set column_h    [expr {$block(macros_per_column) * $macro_step - $block(macro_gap)}]
set column_y    [expr {$core_lo_y + [snap [expr {($core_hi_y - $core_lo_y - $column_h) / 2}] $tech(row_height)]}]

foreach {bank x orientation} [list 0 [expr {$centre_x - $macro_w}] R0 1 $centre_x MY] {
    set column [dict get $banks $bank]
    if {[llength $column] != $block(macros_per_column)} {
        error "bank $bank has [llength $column] macros, expected $block(macros_per_column)"
    }
    # Macro 0 of each bank is at the top of its column.
    set y [expr {$column_y + $column_h - $macro_h}]
    foreach inst $column {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set y [expr {$y - $macro_step}]
    }
}

# ============================================================================
# Descriptor store
# ============================================================================

# East of the columns, between them and the queues, with its pins facing east
set store [instances_of $block(descriptor_macro)]
if {[llength $store] != 1} {
    error "found [llength $store] descriptor macros, expected 1"
}
set store [lindex $store 0]
set store_w [microns [[$store getMaster] getWidth]]
set store_h [microns [[$store getMaster] getHeight]]
set east_lo [expr {$centre_x + $macro_w + $block(macro_halo)}]
set east_hi [expr {$core_hi_x - $block(macro_halo) - $store_w}]
set store_x [expr {$east_lo + $block(descriptor_offset) * ($east_hi - $east_lo)}]

# The store is narrower than the strap pitch, so it is moved to the nearest
# place where one M9 strap of each net crosses it whole.
set strap_step [expr {round(($store_x + $block(store_strap_inset) - $core_lo_x - $block(strap_offset)) / $block(strap_pitch))}]
set store_x [snap [expr {$core_lo_x + $block(strap_offset) + $strap_step * $block(strap_pitch)
    - $block(store_strap_inset)}] $tech(site_width)]
set store_y [expr {$core_lo_y + [snap [expr {($core_hi_y - $core_lo_y - $store_h) / 2}] $tech(row_height)]}]
place_macro -macro_name [$store getName] -location [list $store_x $store_y] -orientation MY -exact
$store setPlacementStatus FIRM

# ============================================================================
# Pin sides
# ============================================================================

# NIC ports on the west edge, clock and reset at its centre and the scan
# ports at its two ends. Subchannel 0 takes the north half of the east edge
# and subchannel 1 the south half.
set mid_y     [expr {$die_top / 2}]
set centre_lo [expr {$mid_y - $block(pin_centre_span) / 2}]
set centre_hi [expr {$mid_y + $block(pin_centre_span) / 2}]
set scan_lo   [expr {$block(pin_corner_gap) + $block(pin_scan_span)}]
set scan_hi   [expr {$die_top - $block(pin_corner_gap) - $block(pin_scan_span)}]

set_io_pin_constraint -pin_names [get_ports {clk rst_n}]         -region left:$centre_lo-$centre_hi
set_io_pin_constraint -pin_names [get_ports {scan_en scan_in*}]  -region left:$block(pin_corner_gap)-$scan_lo
set_io_pin_constraint -pin_names [get_ports scan_out*]           -region left:$scan_hi-[expr {$die_top - $block(pin_corner_gap)}]
set_io_pin_constraint -pin_names [get_ports egr_*]               -region left:$scan_lo-$centre_lo
set_io_pin_constraint -pin_names [get_ports ing_*]               -region left:$centre_hi-$scan_hi
set_io_pin_constraint -pin_names [get_ports sc0_*]               -region right:$mid_y-$die_top
set_io_pin_constraint -pin_names [get_ports sc1_*]               -region right:0-$mid_y
