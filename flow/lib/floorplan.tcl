# ============================================================================
# floorplan.tcl
# Outline, macros, pins, taps, power grid and scan swap
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $::env(FLOW_IN)
link_design $block(top)

set db_block [ord::get_db_block]
set db       [ord::get_db]

# ============================================================================
# Outline
# ============================================================================

# Cell area as placed after the scan swap, with every flop at the scan cell's size
set scan_master [$db findMaster $block(scan_flop)]
set scan_area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match DFFHQN* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
        incr flops
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set margin $block(core_margin)
if {[llength $block(die_size)] == 2} {
    lassign $block(die_size) die_width die_height
} else {
    # Die of the given aspect whose core, a margin inside it, holds cells and
    # macros at the starting utilization
    set core_need [expr {($cell_area + $macro_area) / $block(utilization)}]
    set a $block(aspect)
    set die_width [expr {((1 + $a) * 2 * $margin
        + sqrt(pow((1 + $a) * 2 * $margin, 2) - 4 * $a * (4 * $margin * $margin - $core_need))) / (2 * $a)}]
    set die_height [expr {$a * $die_width}]
}
set core_width  [expr {round(($die_width - 2 * $margin) / $tech(site_width)) * $tech(site_width)}]
set core_height [expr {round(($die_height - 2 * $margin) / $tech(row_height)) * $tech(row_height)}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $tech(site) \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $tech(tracks_script)
read_constraints

set channel [open [file join $report_dir outline.txt] w]
puts $channel [format "%-24s %12.3f" "cell area (um2)" $cell_area]
puts $channel [format "%-24s %12.3f" "macro area (um2)" $macro_area]
puts $channel [format "%-24s %12d" "flops (as scan cells)" $flops]
puts $channel [format "%-24s %12.3f" "die width (um)" $die_width]
puts $channel [format "%-24s %12.3f" "die height (um)" $die_height]
puts $channel [format "%-24s %12.3f" "core width (um)" $core_width]
puts $channel [format "%-24s %12.3f" "core height (um)" $core_height]
puts $channel [format "%-24s %12.4f" "aspect" [expr {$die_height / $die_width}]]
puts $channel [format "%-24s %12.4f" "utilization" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $channel

# ============================================================================
# Macros and pin regions
# ============================================================================

source [file join $::env(FLOW_BLOCK_DIR) floorplan.tcl]

# ============================================================================
# Rows, taps and pins
# ============================================================================

tapcell -distance $block(tap_distance) \
    -tapcell_master $tech(tap_cell) \
    -endcap_master $tech(tap_cell) \
    -halo_width_x $block(macro_halo) \
    -halo_width_y $block(macro_halo)

place_pins -hor_layers $block(pin_layers_h) -ver_layers $block(pin_layers_v) \
    -corner_avoidance $block(pin_corner_gap)

# A block whose pins the top level already holds puts each pin back on its
# held shape, because the pin placer orders them by the netlist. The shapes
# are written in database units, since a centre given in microns can fall on
# half a unit.
if {[info exists block(held_pins)]} {
    set held_file [file join [file dirname $::env(FLOW_SETUP)] $block(held_pins)]
    set db_tech [ord::get_db_tech]
    set db_block [ord::get_db_block]
    set held 0
    set channel [open $held_file]
    foreach line [split [read $channel] \n] {
        if {[lindex $line 0] ne "pin"} continue
        lassign $line kind name layer x_low y_low x_high y_high
        set bterm [$db_block findBTerm $name]
        if {$bterm eq "NULL"} { error "floorplan: held pin $name is no port of the block" }
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$db_tech findLayer $layer] $x_low $y_low $x_high $y_high
        $bpin setPlacementStatus PLACED
        incr held
    }
    close $channel
    set ports [llength [lsearch -all -inline -not -exact [lmap bterm [$db_block getBTerms] { [$bterm getNet] isSpecial }] 1]]
    if {$held != $ports} {
        error "floorplan: $held pins held in $held_file for $ports signal ports"
    }
    puts "floorplan: $held pins placed on their held shapes from $held_file"
}

# ============================================================================
# Power grid
# ============================================================================

source [file join [file dirname [info script]] pdn.tcl]

# Beside a macro the rails end at its halo, and the stretch from there to the
# nearer M9 strap of either supply carries the current of its cells along a
# dead end. That stretch is kept free of cells, all but the end caps, so that
# no rail end beside a macro is loaded farther than half a strap pitch from
# its strap.
set macro_boxes {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set dead_ends 0
foreach zone [rail_end_zones first] {
    lassign $zone x_low x_high y_low y_high side
    set on_macro 0
    foreach box $macro_boxes {
        if {$x_low < [$box xMax] && $x_high > [$box xMin] && $y_low < [$box yMax] && $y_high > [$box yMin]} { set on_macro 1 }
    }
    if {$on_macro} continue

    # The end caps stand at the rail end and stay outside the blockage.
    foreach inst [$db_block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} continue
        set box [$inst getBBox]
        if {$x_low < [$box xMax] && $x_high > [$box xMin] && $y_low < [$box yMax] && $y_high > [$box yMin]} {
            if {$side eq "east"} {
                set x_low [expr {max($x_low, [$box xMax])}]
            } else {
                set x_high [expr {min($x_high, [$box xMin])}]
            }
        }
    }
    if {$x_high - $x_low < [dbu $tech(site_width)]} continue
    odb::dbBlockage_create $db_block $x_low $y_low $x_high $y_high
    incr dead_ends
    puts [format "floorplan: rail dead end kept free at x %.3f to %.3f um, y %.3f to %.3f um" \
        [microns $x_low] [microns $x_high] [microns $y_low] [microns $y_high]]
}
puts "floorplan: $dead_ends rail dead ends kept free"

# ============================================================================
# M7 band for the top level
# ============================================================================

# The band is centred on the staging columns and widened, one track at a
# time, until the tracks that no supply stack blocks reach the share and a
# few spare. The abstract LEF merges the block's own M7 wires beside the band
# with the supply pads at its edge, which took 10 tracks from the top level.
set column_lo [dbu 1e6]
set column_hi 0
foreach inst [instances_of $block(staging_macro)] {
    set box [$inst getBBox]
    set column_lo [expr {min($column_lo, [$box xMin])}]
    set column_hi [expr {max($column_hi, [$box xMax])}]
}
set centre [expr {($column_lo + $column_hi) / 2}]
set m7 [[$db getTech] findLayer $block(top_signal_layer)]
set pitch [$m7 getPitchX]
set total [lindex [band_tracks 0 0] 0]
set needed [expr {int(ceil($total * $block(band_share))) + $block(band_spare_tracks)}]
set half [expr {$needed * $pitch / 2}]
while {1} {
    lassign [band_tracks [expr {$centre - $half}] [expr {$centre + $half}]] total inside free
    if {$free >= $needed} break
    set half [expr {$half + $pitch / 2 * ($needed - $free)}]
}
set band_lo [expr {$centre - $half}]
set band_hi [expr {$centre + $half}]
set die [$db_block getDieArea]
odb::dbObstruction_create $db_block $m7 $band_lo [$die yMin] $band_hi [$die yMax]

set channel [open [file join $report_dir band.txt] w]
puts $channel [format "%-24s %12.3f" "band low x (um)" [microns $band_lo]]
puts $channel [format "%-24s %12.3f" "band high x (um)" [microns $band_hi]]
puts $channel [format "%-24s %12d" "M7 tracks in die" $total]
puts $channel [format "%-24s %12d" "M7 tracks in band" $inside]
puts $channel [format "%-24s %12d" "free tracks in band" $free]
puts $channel [format "%-24s %12d" "free tracks needed" $needed]
close $channel

# ============================================================================
# Scan swap
# ============================================================================

source scripts/scan_swap.tcl
global_connect

report_design_area
save_stage floorplan
