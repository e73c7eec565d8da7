# ============================================================================
# lef_contract.tcl
# Abstract items that a later release must keep
# ============================================================================

# ============================================================================
# Procedures
# ============================================================================

# Free tracks of the top signal layer in the band, with the abstract's own
# obstructions alone. The band is the layout's blockage across the whole
# die height, and the tracks are the layout's. A track is blocked where an
# obstruction of the abstract comes within spacing and half a width of it.
proc abstract_band {master} {
    set db_block [ord::get_db_block]
    set die [$db_block getDieArea]
    set band {}
    foreach obstruction [$db_block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $::block(top_signal_layer)
            && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
            set band [list [$box xMin] [$box xMax]]
        }
    }
    if {![llength $band]} {
        return {}
    }

    set layer [[$db_block getTech] findLayer $::block(top_signal_layer)]
    set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set blocked {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne $layer} continue
        lappend blocked [list [expr {[$box xMin] + [$die xMin] - $reach}] [expr {[$box xMax] + [$die xMin] + $reach}]]
    }

    set total 0
    set free 0
    foreach x [[$db_block findTrackGrid $layer] getGridX] {
        incr total
        if {$x < [lindex $band 0] || $x > [lindex $band 1]} continue
        set clear 1
        foreach span $blocked {
            if {$x > [lindex $span 0] && $x < [lindex $span 1]} { set clear 0; break }
        }
        incr free $clear
    }
    dict create layer [$layer getName] low [lindex $band 0] high [lindex $band 1] free $free total $total
}

# Contract lines of an abstract, in database units, sorted so that two
# abstracts written in another order give the same lines
proc contract_lines {master} {
    set lines {}
    lappend lines [format "%-8s %d" units [[ord::get_db_block] getDbUnitsPerMicron]]
    lappend lines [format "%-8s %d %d" outline [$master getWidth] [$master getHeight]]

    set band [abstract_band $master]
    if {[llength $band]} {
        lappend lines [format "%-8s %-4s %7d %7d %5d" band [dict get $band layer] \
            [dict get $band low] [dict get $band high] [dict get $band free]]
    }

    set shapes {}
    foreach mterm [$master getMTerms] {
        set kind [expr {[$mterm getSigType] in {POWER GROUND} ? "supply" : "pin"}]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [format "%-8s %-24s %-4s %7d %7d %7d %7d" $kind [$mterm getName] \
                    [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    concat $lines [lsort -dictionary $shapes]
}

proc write_contract {path lines source} {
    set rule [string repeat = 76]
    set channel [open $path w]
    puts $channel "# $rule"
    puts $channel "# [file tail $path]"
    puts $channel "# Hand-off abstract items held for chip integration"
    puts $channel "# $rule"
    puts $channel ""
    puts $channel "# Written by scripts/lef_contract.tcl from the abstract LEF of"
    puts $channel "# $source."
    puts $channel "# Coordinates are in database units. The band line gives the layer, the"
    puts $channel "# band's x span and its free tracks. Pin and supply lines give the name,"
    puts $channel "# layer and rectangle of each shape."
    puts $channel ""
    puts $channel [join $lines \n]
    close $channel
}

# The views check sources this file for the procedures above.
if {[info exists contract_procedures_only]} {
    return
}

# ============================================================================
# Contract of one abstract
# ============================================================================

source flow/lib/common.tcl

read_db $::env(FLOW_CHECK_DB)
set lef_file $::env(FLOW_VIEW_LEF)
read_lef $lef_file

set master [[ord::get_db] findMaster $::env(FLOW_VIEW_CELL)]
if {$master eq "NULL"} {
    error "lef_contract: no macro $::env(FLOW_VIEW_CELL) in $lef_file"
}
set lines [contract_lines $master]
if {![llength [lsearch -inline $lines "band *"]]} {
    error "lef_contract: the layout $::env(FLOW_CHECK_DB) has no $block(top_signal_layer) blockage to place the band"
}

set source [expr {[info exists ::env(FLOW_CONTRACT_SOURCE)] ? $::env(FLOW_CONTRACT_SOURCE) : $lef_file}]
write_contract $::env(FLOW_CONTRACT_OUT) $lines $source
puts "lef_contract: wrote $::env(FLOW_CONTRACT_OUT), [llength $lines] lines, from $lef_file"
