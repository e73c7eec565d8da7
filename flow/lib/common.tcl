# ============================================================================
# common.tcl
# Settings and procedures shared by the stages
# ============================================================================

source $::env(FLOW_TECH)
source $::env(FLOW_SETUP)

# The router's own settings, kept with the tools
if {[info exists ::env(FLOW_TOOL_HOOKS)]} {
    source $::env(FLOW_TOOL_HOOKS)
}
set flow_out $::env(FLOW_OUT)
set report_dir [file join $flow_out reports]
file mkdir $report_dir

# ============================================================================
# Loading
# ============================================================================

# Libraries at the slow corner, where setup is judged until the clock tree
proc read_views {} {
    global tech
    read_lef $tech(tech_lef)
    foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
        read_lef $lef
    }
    foreach lib $tech(libs,slow) {
        read_liberty $lib
    }
}

proc read_constraints {} {
    global tech
    read_sdc $::env(FLOW_SDC)
    if {[info exists ::env(FLOW_KEEP_SDC)] && $::env(FLOW_KEEP_SDC) ne ""} {
        read_sdc $::env(FLOW_KEEP_SDC)
    }
    source $tech(rc_script)
    set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)
    set_dont_use [concat $tech(dont_use) [get_lib_cells $tech(fast_vt_cells)]]
}

# ============================================================================
# Saving
# ============================================================================

# The netlist leaves out the taps, which have no logic.
proc save_stage {name} {
    global flow_out block tech
    set base [file join $flow_out $block(top)]
    write_def $base.def
    write_verilog -remove_cells [list $tech(tap_cell)] $base.v
    write_db $base.odb
    puts "flow: saved $name to $base.odb"
}

# ============================================================================
# Queries
# ============================================================================

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { dict set found [$inst getName] $inst }
    }
    lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}

# M7 tracks in the band [lo, hi] (dbu) and those that no supply shape blocks
proc band_tracks {lo hi} {
    set block [ord::get_db_block]
    set layer [[$block getTech] findLayer $::block(top_signal_layer)]
    set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set blocked {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
                } else {
                    set layers [list [[$box getTechLayer] getName]]
                }
                if {[$layer getName] ni $layers} continue
                if {[$box xMax] + $reach <= $lo || [$box xMin] - $reach >= $hi} continue
                lappend blocked [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
            }
        }
    }
    set grid [$block findTrackGrid $layer]
    set total 0
    set inside 0
    set free 0
    foreach x [$grid getGridX] {
        incr total
        if {$x < $lo || $x > $hi} continue
        incr inside
        set clear 1
        foreach span $blocked {
            if {$x > [lindex $span 0] && $x < [lindex $span 1]} { set clear 0; break }
        }
        incr free $clear
    }
    return [list $total $inside $free]
}

# Rail ends beside the macros and at the core's west and east edges, as
# {x_low x_high y_low y_high side}. Beside a macro the rails start at its
# halo, and at the core edges at the core margin. The first M9 strap of each
# supply that reaches them can lie up to one strap pitch away, and a zone
# runs from the rail end past both. A cell in a zone moves to its side. With
# reach "first", the zones beside the macros alone are given, each up to the
# nearer of the two straps.
proc rail_end_zones {{reach both}} {
    global block
    set db_block [ord::get_db_block]
    set strap_layer [[ord::get_db_tech] findLayer M9]
    set strap_spans {}
    foreach supply [list $block(power_net) $block(ground_net)] {
        set spans {}
        foreach wire [[$db_block findNet $supply] getSWires] {
            foreach box [$wire getWires] {
                if {[$box getTechLayer] ne $strap_layer || [$box getDY] < [$box getDX]} continue
                lappend spans [list [$box xMin] [$box xMax]]
            }
        }
        dict set strap_spans $supply [lsort -integer -index 0 $spans]
    }

    set halo [dbu $block(macro_halo)]
    set zones {}
    foreach inst [$db_block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set low  [expr {[$box yMin] - $halo}]
        set high [expr {[$box yMax] + $halo}]
        set east [expr {[$box xMax] + $halo}]
        set west [expr {[$box xMin] - $halo}]
        set east_ends {}
        set west_ends {}
        dict for {supply spans} $strap_spans {
            foreach span $spans { if {[lindex $span 0] >= $east} { lappend east_ends [lindex $span [expr {$reach eq "first" ? 0 : 1}]]; break } }
            foreach span [lreverse $spans] { if {[lindex $span 1] <= $west} { lappend west_ends [lindex $span [expr {$reach eq "first" ? 1 : 0}]]; break } }
        }
        if {$reach eq "first"} {
            set east_end [expr {[llength $east_ends] ? [tcl::mathfunc::min {*}$east_ends] : $east}]
            set west_end [expr {[llength $west_ends] ? [tcl::mathfunc::max {*}$west_ends] : $west}]
        } else {
            set east_end [tcl::mathfunc::max $east {*}$east_ends]
            set west_end [tcl::mathfunc::min $west {*}$west_ends]
        }
        lappend zones [list $east $east_end $low $high east] [list $west_end $west $low $high west]
    }
    if {$reach eq "first"} {
        return $zones
    }

    set core [$db_block getCoreArea]
    set west_end [$core xMin]
    set east_end [$core xMax]
    dict for {supply spans} $strap_spans {
        foreach span $spans { if {[lindex $span 0] >= [$core xMin]} { set west_end [expr {max($west_end, [lindex $span 1])}]; break } }
        foreach span [lreverse $spans] { if {[lindex $span 1] <= [$core xMax]} { set east_end [expr {min($east_end, [lindex $span 0])}]; break } }
    }
    lappend zones [list [$core xMin] $west_end [$core yMin] [$core yMax] east] \
        [list $east_end [$core xMax] [$core yMin] [$core yMax] west]
    return $zones
}
