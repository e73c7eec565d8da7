# ============================================================================
# spares.tcl
# Spare cell groups for metal-only changes
# ============================================================================

# Groups stand on a grid whose pitch keeps every cell within the reach of
# one ECO net, with a group at each grid corner inside the dense zones. The
# cells are fixed on free sites, gates and ties untouchable by repair. The
# flop is left free, because the tree builder stops on an untouchable sink.
set spare_block [ord::get_db_block]
set spare_db    [ord::get_db]

set core      [$spare_block getCoreArea]
set core_x    [$core xMin]
set core_y    [$core yMin]
set core_w    [$core dx]
set core_h    [$core dy]
set reach     [dbu $block(spare_reach)]
set columns   [expr {int(ceil(double($core_w) / $reach))}]
set rows      [expr {int(ceil(double($core_h) / $reach))}]
set pitch_x   [expr {$core_w / $columns}]
set pitch_y   [expr {$core_h / $rows}]

# ============================================================================
# Dense zones
# ============================================================================

# A unit's zone is the box of the middle half of its named cells after the
# first global placement, grown by a quarter pitch. A pin edge's zone is a
# quarter pitch deep and spans the pins on that edge.
proc unit_zone {prefix} {
    global spare_block pitch_x pitch_y
    set xs {}
    set ys {}
    foreach inst [$spare_block getInsts] {
        if {![string match "${prefix}.*" [$inst getName]]} continue
        set box [$inst getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    if {[llength $xs] < 10} { error "spares: unit $prefix has [llength $xs] named cells" }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low  [expr {int(0.25 * ([llength $xs] - 1))}]
    set high [expr {int(0.75 * ([llength $xs] - 1))}]
    list [expr {[lindex $xs $low] - $pitch_x / 4}] [expr {[lindex $ys $low] - $pitch_y / 4}] \
        [expr {[lindex $xs $high] + $pitch_x / 4}] [expr {[lindex $ys $high] + $pitch_y / 4}]
}

proc edge_zone {side} {
    global spare_block core_x core_y core_w core_h pitch_x
    set ys {}
    foreach bterm [$spare_block getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            set on_side [expr {$side eq "west" ? [$box xMin] <= $core_x : [$box xMax] >= $core_x + $core_w}]
            if {$on_side} { lappend ys [$box yCenter] }
        }
    }
    if {![llength $ys]} { error "spares: no pins on the $side edge" }
    set x_low [expr {$side eq "west" ? $core_x - 1 : $core_x + $core_w - $pitch_x / 4}]
    list $x_low [tcl::mathfunc::min {*}$ys] [expr {$x_low + $pitch_x / 4 + 1}] [tcl::mathfunc::max {*}$ys]
}

set zones {}
foreach side {west east} {
    lappend zones [list pins_$side [edge_zone $side]]
}
foreach unit $block(spare_dense_units) {
    lappend zones [list $unit [unit_zone $unit]]
}
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] getName] ne $block(descriptor_macro)} continue
    set box [$inst getBBox]
    lappend zones [list store [list [expr {[$box xMin] - $pitch_x / 2}] [expr {[$box yMin] - $pitch_y / 2}] \
        [expr {[$box xMax] + $pitch_x / 2}] [expr {[$box yMax] + $pitch_y / 2}]]]
}
foreach zone $zones {
    puts "spares: zone [lindex $zone 0] ([join [lmap value [lindex $zone 1] { format %.1f [microns $value] }] {, }]) um"
}

# ============================================================================
# Group sites
# ============================================================================

set sites {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        lappend sites [list [expr {$core_x + ($column * 2 + 1) * $pitch_x / 2}] \
            [expr {$core_y + ($row * 2 + 1) * $pitch_y / 2}] grid]
    }
}
set grid_sites [llength $sites]
for {set column 0} {$column <= $columns} {incr column} {
    for {set row 0} {$row <= $rows} {incr row} {
        set x [expr {$core_x + $column * $pitch_x}]
        set y [expr {$core_y + $row * $pitch_y}]
        foreach zone $zones {
            lassign [lindex $zone 1] x_low y_low x_high y_high
            if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
                lappend sites [list $x $y [lindex $zone 0]]
                break
            }
        }
    }
}
puts "spares: [llength $sites] groups, $grid_sites on a $columns by $rows grid of\
    [format %.1f [microns $pitch_x]] by [format %.1f [microns $pitch_y]] um"

# ============================================================================
# Blocked sites
# ============================================================================

# Macros with their halos, taps and the spares already placed block a row.
set halo [dbu $block(macro_halo)]
set blocked {}
set macro_boxes {}
foreach inst [$spare_block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    set grown [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    lappend blocked $grown
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes $grown }
}

proc overlaps {boxes x_low y_low x_high y_high} {
    foreach box $boxes {
        lassign $box b_x_low b_y_low b_x_high b_y_high
        if {$x_low < $b_x_high && $x_high > $b_x_low && $y_low < $b_y_high && $y_high > $b_y_low} { return 1 }
    }
    return 0
}

set rail_zones [rail_end_zones]

# Rows cut at the macros are kept as segments of one row.
set row_segments {}
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set row_boxes [lmap y [lsort -integer [dict keys $row_segments]] { dict get $row_segments $y }]
set site_width [dbu $tech(site_width)]

# The nearest free stretch of a row to x for a width, on the site grid, as
# {left segment}
proc free_stretch {segments x width} {
    global site_width
    set best ""
    set best_distance Inf
    foreach segment $segments {
        lassign $segment r_x_low r_y_low r_x_high r_y_high
        set in_row {}
        foreach box $::blocked {
            if {[lindex $box 1] < $r_y_high && [lindex $box 3] > $r_y_low} { lappend in_row $box }
        }
        set start [expr {$r_x_low + (($x - $width / 2 - $r_x_low) / $site_width) * $site_width}]
        for {set step 0} {$step < 2000} {incr step} {
            set found ""
            foreach sign {1 -1} {
                set left [expr {$start + $sign * $step * $site_width}]
                if {$left < $r_x_low || $left + $width > $r_x_high} continue
                if {![overlaps $in_row $left $r_y_low [expr {$left + $width}] $r_y_high]} { set found $left; break }
            }
            if {$found ne ""} {
                set distance [expr {abs($found + $width / 2 - $x)}]
                if {$distance < $best_distance} { set best_distance $distance; set best [list $found $segment] }
                break
            }
        }
    }
    return $best
}

# ============================================================================
# Groups
# ============================================================================

# Each group fills two rows, the flop and the ties in the first.
set first_row  {flop tielo tiehi inv1 inv2}
set second_row {buf2 buf4 nand2 nor2 aoi22 oai22}
set clock_net  [[$spare_block findBTerm $block(clock_port)] getNet]
set enable_net [[$spare_block findBTerm $block(scan_enable)] getNet]

set moved_off_rail_ends 0
set index 0
foreach site $sites {
    lassign $site x y zone
    set group [format "spare_%02d" $index]
    set cells {}
    foreach kind [concat $first_row $second_row] {
        set master [$spare_db findMaster [dict get $block(spare_kinds) $kind]]
        if {$master eq "NULL"} { error "spares: no master for $kind" }
        dict set cells $kind [odb::dbInst_create $spare_block $master ${group}_$kind]
    }

    set widths {}
    foreach part [list $first_row $second_row] {
        set width 0
        foreach kind $part { incr width [[[dict get $cells $kind] getMaster] getWidth] }
        lappend widths $width
    }
    set width [tcl::mathfunc::max {*}$widths]

    # A site on a macro moves out of it to the nearer side, past any macro
    # that abuts it there.
    set direction 0
    for {set pass 0} {$pass <= [llength $macro_boxes]} {incr pass} {
        set inside ""
        foreach box $macro_boxes {
            lassign $box b_x_low b_y_low b_x_high b_y_high
            if {$x + $width / 2 > $b_x_low && $x - $width / 2 < $b_x_high && $y > $b_y_low && $y < $b_y_high} {
                set inside $box
                break
            }
        }
        if {$inside eq ""} break
        lassign $inside b_x_low b_y_low b_x_high b_y_high
        if {$direction == 0} {
            set direction [expr {$x - $b_x_low < $b_x_high - $x ? -1 : 1}]
        }
        if {$direction < 0} {
            set x [expr {$b_x_low - $width / 2 - $site_width}]
        } else {
            set x [expr {$b_x_high + $width / 2 + $site_width}]
        }
    }

    # A group beside a macro or a core edge stands past the first strap of
    # each supply, away from the dead ends of the rails.
    foreach rail $rail_zones {
        lassign $rail zone_low zone_high y_low y_high side
        if {$x + $width / 2 <= $zone_low || $x - $width / 2 >= $zone_high || $y <= $y_low || $y >= $y_high} continue
        set x [expr {$side eq "east" ? $zone_high + $width / 2 + $site_width : $zone_low - $width / 2 - $site_width}]
        incr moved_off_rail_ends
        break
    }

    # Rows nearest the site, the first below the second
    set nearest 0
    set best Inf
    for {set row 0} {$row < [llength $row_boxes] - 1} {incr row} {
        set segment [lindex $row_boxes $row 0]
        set distance [expr {abs([lindex $segment 1] + [lindex $segment 3] - 2 * $y)}]
        if {$distance < $best} { set best $distance; set nearest $row }
    }

    # The two stretches are searched together, so that the group keeps its rows.
    set placed 0
    for {set shift 0} {$shift < 40 && !$placed} {incr shift} {
        foreach direction {0 1 -1} {
            set row [expr {$nearest + $direction * $shift}]
            if {$row < 0 || $row + 1 >= [llength $row_boxes]} continue
            set lower [free_stretch [lindex $row_boxes $row] $x [lindex $widths 0]]
            set upper [free_stretch [lindex $row_boxes [expr {$row + 1}]] $x [lindex $widths 1]]
            if {$lower eq "" || $upper eq ""} continue
            set left_lower [lindex $lower 0]
            set left_upper [lindex $upper 0]
            if {abs($left_lower - $x) > $reach / 4 || abs($left_upper - $x) > $reach / 4} continue
            foreach part [list $first_row $second_row] stretch [list $lower $upper] {
                lassign $stretch left segment
                set orient [expr {[lindex $segment 4] eq "MX" ? "MX" : "R0"}]
                foreach kind $part {
                    set inst [dict get $cells $kind]
                    $inst setOrient $orient
                    $inst setLocation $left [lindex $segment 1]
                    $inst setPlacementStatus FIRM
                    set box [$inst getBBox]
                    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    incr left [[$inst getMaster] getWidth]
                }
            }
            set placed 1
            break
        }
    }
    if {!$placed} { error "spares: no free rows for $group at ([microns $x], [microns $y]) um" }

    # Ties, inputs and the flop's clock and scan enable
    set low_net  [odb::dbNet_create $spare_block ${group}_low]
    set high_net [odb::dbNet_create $spare_block ${group}_high]
    [[dict get $cells tielo] findITerm L] connect $low_net
    [[dict get $cells tiehi] findITerm H] connect $high_net
    dict for {kind inst} $cells {
        if {$kind in {tielo tiehi}} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm isClocked]} continue
            set pin [[$iterm getMTerm] getName]
            if {$kind eq "flop" && $pin in {SE SI}} continue
            set net [expr {$kind in $block(spare_high_inputs) ? $high_net : $low_net}]
            $iterm connect $net
        }
        if {$kind eq "flop"} {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SE] connect $enable_net
        } else {
            $inst setDoNotTouch 1
        }
    }
    foreach kind {tielo tiehi} { [dict get $cells $kind] setDoNotTouch 1 }
    $low_net setDoNotTouch 1
    $high_net setDoNotTouch 1
    incr index
}
puts "spares: $index groups of [llength [concat $first_row $second_row]] cells,\
    $moved_off_rail_ends moved off rail ends"
