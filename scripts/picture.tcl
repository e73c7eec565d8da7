# ============================================================================
# picture.tcl
# PNG of a layout from its DEF
# ============================================================================

source $::env(FLOW_TECH)

read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# The picture covers the die exactly, so that the spare groups can be marked
# on it afterwards at pixel positions written beside it.
set db_block [ord::get_db_block]
set die [$db_block getDieArea]
set units [$db_block getDbUnitsPerMicron]
set width 1200
set scale [expr {double($width) / [$die dx]}]
set height [expr {round([$die dy] * $scale)}]

# Supply straps and rails would hide the cells.
save_image -width $width -area [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
    [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]] \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_PNG)

# Spare groups as rectangles in pixels, one line each
set groups {}
foreach inst [$db_block getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    if {[dict exists $groups $group]} {
        lassign [dict get $groups $group] x_low y_low x_high y_high
        dict set groups $group [list [expr {min($x_low, [$box xMin])}] [expr {min($y_low, [$box yMin])}] \
            [expr {max($x_high, [$box xMax])}] [expr {max($y_high, [$box yMax])}]]
    } else {
        dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set channel [open $::env(FLOW_PNG).spares w]
dict for {group box} $groups {
    lassign $box x_low y_low x_high y_high
    set margin 6
    puts $channel [format "rectangle %d,%d %d,%d" \
        [expr {round(($x_low - [$die xMin]) * $scale) - $margin}] [expr {$height - round(($y_high - [$die yMin]) * $scale) - $margin}] \
        [expr {round(($x_high - [$die xMin]) * $scale) + $margin}] [expr {$height - round(($y_low - [$die yMin]) * $scale) + $margin}]]
}
close $channel
puts "picture: [dict size $groups] spare groups marked"

# ============================================================================
# Metal-only change
# ============================================================================

# A change's layout also gets its rerouted nets as lines and its used spares
# as circles, in pixels, in a file of their own.
if {[info exists ::env(FLOW_CHANGE_NETS)] && [info exists ::env(FLOW_CHANGE_SPARES)]} {
    proc pixel {x y} {
        global die scale height
        list [expr {round(($x - [$die xMin]) * $scale)}] [expr {$height - round(($y - [$die yMin]) * $scale)}]
    }
    set channel [open $::env(FLOW_PNG).change w]
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    set lines 0
    set names [split [string trim [read [set listing [open $::env(FLOW_CHANGE_NETS)]]]] \n]
    close $listing
    foreach name $names {
        set net [$db_block findNet $name]
        if {$net eq "NULL"} { error "picture: no net $name in $::env(FLOW_DEF)" }
        if {[$net getWire] eq "NULL"} continue
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
          while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {[$shape isVia]} continue
            lassign [pixel [$shape xMin] [$shape yMin]] x_low y_high
            lassign [pixel [$shape xMax] [$shape yMax]] x_high y_low
            puts $channel [format "line %d,%d %d,%d" $x_low $y_low $x_high $y_high]
            incr lines
          }
        }
    }
    set used 0
    set listing [open $::env(FLOW_CHANGE_SPARES)]
    foreach line [lrange [split [string trim [read $listing]] \n] 1 end] {
        set inst [$db_block findInst [lindex $line 2]]
        if {$inst eq "NULL"} { error "picture: no spare [lindex $line 2] in $::env(FLOW_DEF)" }
        set box [$inst getBBox]
        lassign [pixel [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
        puts $channel [format "circle %d,%d %d,%d" $x $y [expr {$x + 9}] $y]
        incr used
    }
    close $listing
    close $channel
    puts "picture: $lines wire segments of [llength $names] rerouted nets and $used used spares marked"
}
