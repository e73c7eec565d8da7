# ============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ============================================================================

source flow/lib/common.tcl

read_views
read_db $::env(FLOW_CHECK_DB)
if {[info exists ::env(FLOW_CHECK_CASE)]} {
    source $::env(FLOW_CHECK_CASE)
}

set db_block [ord::get_db_block]
set die      [$db_block getDieArea]
set core     [$db_block getCoreArea]
set failures {}
set figures  {}

proc fail {text} {
    lappend ::failures $text
}

proc figure {name value} {
    lappend ::figures [format "%-28s %s" $name $value]
}

# ============================================================================
# Outline and utilization
# ============================================================================

set aspect [expr {double([$die dy]) / [$die dx]}]
figure "die (um)" [format "%.3f x %.3f" [microns [$die dx]] [microns [$die dy]]]
figure "aspect" [format "%.4f" $aspect]
if {abs($aspect - $block(aspect)) > 0.01} {
    fail "aspect [format %.4f $aspect], not $block(aspect)"
}

set cell_area 0.0
set slvt 0
set instances 0
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr instances
    if {[string match $tech(fast_vt_cells) [$master getName]]} { incr slvt }
}
set utilization [expr {$cell_area / $core_area}]
figure "utilization" [format "%.4f" $utilization]
if {$utilization < $block(utilization) - 0.01 || $utilization > $block(utilization_limit)} {
    fail "utilization [format %.4f $utilization] outside $block(utilization) to $block(utilization_limit)"
}
set slvt_share [expr {double($slvt) / $instances}]
figure "SLVT share" [format "%.4f" $slvt_share]
if {$slvt_share > $block(slvt_max_share)} {
    fail "SLVT share [format %.4f $slvt_share] over $block(slvt_max_share)"
}

# ============================================================================
# Macros
# ============================================================================

set macros {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set grid [[$db_block getTech] getManufacturingGrid]
set halo [dbu $block(macro_halo)]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
            && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
}

foreach inst [instances_of $block(staging_macro)] {
    regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
    set wanted [expr {$bank == 0 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $wanted} {
        fail "staging macro [$inst getName] in bank $bank is [$inst getOrient], not $wanted"
    }
}
foreach inst [instances_of $block(descriptor_macro)] {
    if {[$inst getOrient] ne "MY"} {
        fail "descriptor macro [$inst getName] is [$inst getOrient], not MY"
    }
}
figure "macros" [llength $macros]

# Keep-outs: no standard cell within the halo of a macro
set intruders 0
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMin] < [$mbox xMax] + $halo && [$mbox xMin] - $halo < [$box xMax]
            && [$box yMin] < [$mbox yMax] + $halo && [$mbox yMin] - $halo < [$box yMax]} {
            incr intruders
            break
        }
    }
}
figure "cells inside keep-outs" $intruders
if {$intruders} {
    fail "$intruders cells inside the $block(macro_halo) um keep-out of a macro"
}

# ============================================================================
# Supplies
# ============================================================================

set floating 0
foreach inst [$db_block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} { incr floating }
    }
}
figure "unconnected supply pins" $floating
if {$floating} {
    fail "$floating supply pins on no supply net"
}
foreach net [list $block(power_net) $block(ground_net)] {
    if {[catch {check_power_grid -net $net} message]} {
        fail "grid of $net: $message"
    }
}

# ============================================================================
# Pins
# ============================================================================

set west_x [$die xMin]
set east_x [$die xMax]
set mid_y  [expr {([$die yMin] + [$die yMax]) / 2}]
set sides {}
foreach bterm [$db_block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        continue
    }
    set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side other
    if {[$box xMin] == $west_x} {
        set side west
    } elseif {[$box xMax] == $east_x} {
        set side [expr {$y >= $mid_y ? "east_north" : "east_south"}]
    }
    if {[regexp {^(sc0_)} $name]} {
        set wanted east_north
    } elseif {[regexp {^(sc1_)} $name]} {
        set wanted east_south
    } else {
        set wanted west
    }
    if {$side ne $wanted} {
        fail "port $name is on $side, not $wanted"
    }
    if {$layer ni $block(pin_layers_h)} {
        fail "port $name is on $layer"
    }
    dict incr sides $side
}
figure "pins by side" $sides

foreach name {clk rst_n} {
    set box [[lindex [[lindex [[$db_block findBTerm $name] getBPins] 0] getBoxes] 0] getBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {abs($y - [microns $mid_y]) > $block(pin_centre_span) / 2} {
        fail "$name at y $y is not at the centre of the west edge"
    }
}

# ============================================================================
# Layers and the M7 band
# ============================================================================

lassign [split $tech(signal_layers) -] low_layer high_layer
if {$high_layer ne $block(top_signal_layer)} {
    fail "signal layers end at $high_layer, not $block(top_signal_layer)"
}
# Straps on M5 and M6 stand only over the macros, and only where the block
# asks for them.
set macro_areas {}
if {[info exists block(macro_straps)]} {
    set halo [dbu $block(macro_halo)]
    foreach inst [$db_block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macro_areas [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
proc over_macro {box} {
    foreach area $::macro_areas {
        lassign $area x_low y_low x_high y_high
        if {[$box xMin] >= $x_low && [$box xMax] <= $x_high && [$box yMin] >= $y_low && [$box yMax] <= $y_high} {
            return 1
        }
    }
    return 0
}
foreach net [$db_block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in {M1 M2 M8 M9}} continue
            if {$layer in {M5 M6} && [over_macro $box]} continue
            fail "supply wire of [$net getName] on $layer"
            break
        }
    }
}

set band {}
foreach obstruction [$db_block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $block(top_signal_layer)
        && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        set band [list [$box xMin] [$box xMax]]
    }
}
if {![llength $band]} {
    fail "no $block(top_signal_layer) blockage spans the die"
} else {
    lassign [band_tracks {*}$band] total inside free
    set needed [expr {int(ceil($total * $block(band_share)))}]
    figure "free M7 tracks in band" "$free of $total (needed $needed)"
    if {$free < $needed} {
        fail "$free free $block(top_signal_layer) tracks in the band, needed $needed"
    }
    set columns_lo [dbu 1e6]
    set columns_hi 0
    foreach inst [instances_of $block(staging_macro)] {
        set columns_lo [expr {min($columns_lo, [[$inst getBBox] xMin])}]
        set columns_hi [expr {max($columns_hi, [[$inst getBBox] xMax])}]
    }
    if {[lindex $band 0] > $columns_lo || [lindex $band 1] < $columns_hi} {
        fail "the band does not cover the macro columns"
    }
}

# ============================================================================
# Scan chains
# ============================================================================

set scan_flops {}
set plain_flops 0
foreach inst [$db_block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[string match DFF* $master]} {
        incr plain_flops
    }
}
if {$plain_flops} {
    fail "$plain_flops flops are not scan flops"
}

# Nets that a net reaches through the buffers and inverters that repair adds
proc driven_nets {net} {
    set found [list $net]
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [$master getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found [$output getNet]
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

# Each chain is followed from scan_in through SI and QN to scan_out.
set lengths {}
for {set chain 0} {$chain < $block(scan_chains)} {incr chain} {
    set in_term  [$db_block findBTerm "$block(scan_in)\[$chain\]"]
    set out_net  [[$db_block findBTerm "$block(scan_out)\[$chain\]"] getNet]
    set net [$in_term getNet]
    set length 0
    set ended 0
    while {$net ne "NULL"} {
        set nets [driven_nets $net]
        if {$out_net in $nets} {
            set ended 1
            break
        }
        set next NULL
        foreach candidate $nets {
            foreach iterm [$candidate getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $scan_flops [[$iterm getInst] getName]]} {
                    set next [$iterm getInst]
                    break
                }
            }
            if {$next ne "NULL"} break
        }
        if {$next eq "NULL"} break
        if {[dict get $scan_flops [$next getName]]} {
            fail "chain $chain passes [$next getName] twice"
            break
        }
        dict set scan_flops [$next getName] 1
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {!$ended} {
        fail "chain $chain does not reach $block(scan_out)\[$chain\]"
    }
    lappend lengths $length
}
set unchained [llength [lmap {name seen} $scan_flops { if {$seen} continue; set name }]]
figure "scan chains" [join $lengths ", "]
if {$unchained} {
    fail "$unchained scan flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chains are not balanced: [join $lengths {, }]"
}

# scan_en reaches every SE through buffers alone, and the port drives few.
set enable_net [[$db_block findBTerm $block(scan_enable)] getNet]
set reached 0
set port_loads [llength [$enable_net getITerms]]
set pending [list $enable_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq $block(scan_buffer)
            || [string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            incr reached
        }
    }
}
figure "scan_en port loads" $port_loads
if {$port_loads > $block(scan_fanout)} {
    fail "$block(scan_enable) drives $port_loads loads without a buffer tree"
}
if {$reached < [dict size $scan_flops]} {
    fail "$block(scan_enable) reaches $reached SE pins of [dict size $scan_flops] scan flops"
}

# ============================================================================
# Verdict
# ============================================================================

set channel [open [file join $report_dir check_floorplan.txt] w]
foreach line $figures {
    puts $channel $line
    puts $line
}
foreach failure $failures {
    puts $channel "FAIL $failure"
    puts "FAIL $failure"
}
close $channel
if {[llength $failures]} {
    exit 1
}
puts "PASS floorplan and scan targets"
