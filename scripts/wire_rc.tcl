# ============================================================================
# wire_rc.tcl
# Wire estimates and pin loads of a routed block
# ============================================================================

source flow/lib/common.tcl
source scripts/scenes.tcl

read_corner_views
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_modes
if {[info exists ::env(FLOW_RC_CASE)]} {
    source $::env(FLOW_RC_CASE)
}

set db_block [ord::get_db_block]
set first_scene [lindex [sta::scenes] 0]
set session [open [file join $flow_out wire_rc_session.txt] w]
puts $session [format "%-24s %s" database $::env(FLOW_IN)]
puts $session [format "%-24s %s" scene [$first_scene name]]
puts $session [format "%-24s %.6g" "ohm per unit" [sta::resistance_ui_sta 1.0]]
puts $session [format "%-24s %.6g" "farad per unit" [sta::capacitance_ui_sta 1.0]]
puts $session [format "%-24s %.6g" "metre per unit" [sta::distance_ui_sta 1.0]]

# ============================================================================
# Estimates
# ============================================================================

# With several scenes the estimate is written once a scene, as NAME_SCENE.spef.
# Every scene shares one set of layer values, so the first file is kept.
proc write_estimate {model name} {
    global flow_out
    set base [file join $flow_out $name]
    estimate_parasitics -$model -spef_file $base.spef
    foreach scene [sta::scenes] {
        set written ${base}_[$scene name].spef
        if {![file exists $written]} { error "wire rc: estimate_parasitics wrote no $written" }
        if {$scene eq $::first_scene} {
            file rename -force $written $base.spef
        } else {
            file delete $written
        }
    }
}

set guided 0
set routed 0
foreach net [$db_block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr routed [expr {[$net getWire] ne "NULL"}]
    incr guided [expr {[llength [$net getGuides]] > 0}]
}
puts $session [format "%-24s %d" "nets with wires" $routed]
puts $session [format "%-24s %d" "nets with guides" $guided]

# The global-route estimate needs the router's guides. Without them the
# placement estimate stands in, and the report says so.
if {$guided > 0} {
    write_estimate global_routing estimate_route
    puts $session [format "%-24s %s" "route estimate" global_routing]
} else {
    write_estimate placement estimate_route
    puts $session [format "%-24s %s" "route estimate" placement]
}
write_estimate placement estimate_place
puts $session [format "%-24s %s" "place estimate" placement]
close $session

# ============================================================================
# Pin loads at the slow corner
# ============================================================================

set slow_libs {}
foreach lib [get_libs *] {
    if {[get_property $lib filename] in $tech(libs,slow)} { lappend slow_libs $lib }
}
if {[llength $slow_libs] != [llength [lsort -unique $tech(libs,slow)]]} {
    error "wire rc: found [llength $slow_libs] of [llength $tech(libs,slow)] slow libraries"
}

set channel [open [file join $flow_out pin_loads.txt] w]
set pin_cap [dict create]
foreach lib $slow_libs {
    foreach cell [get_lib_cells [get_name $lib]/*] {
        foreach port [get_lib_pins [get_name $lib]/[get_name $cell]/*] {
            if {[get_property $port direction] ne "input"} continue
            set cap [get_property $port capacitance]
            dict set pin_cap [get_name $cell]/[get_name $port] $cap
            puts $channel [format "pin  %-40s %-8s %.5f" [get_name $cell] [get_name $port] $cap]
        }
    }
}

# An output port's load is what the constraints add beyond the cell pins.
foreach bterm [$db_block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    set cells 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        if {![dict exists $pin_cap $key]} { error "wire rc: no slow-corner capacitance for $key" }
        set cells [expr {$cells + [dict get $pin_cap $key]}]
    }
    set total [sta::capacitance_sta_ui [[get_nets [$net getName]] pin_capacitance $first_scene max]]
    puts $channel [format "port %-40s %-8s %.5f" [$bterm getName] - [expr {$total - $cells}]]
}
close $channel

# ============================================================================
# Pin shapes
# ============================================================================

# The box and metal layers of every pin on a routed net, in database units,
# which tie the routed wires of the DEF to their pins.
proc pin_layers {boxes} {
    set layers {}
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { lappend layers [$layer getName] }
    }
    join [lsort -unique $layers] ,
}

set channel [open [file join $flow_out pin_shapes.txt] w]
puts $channel "units [[$db_block getTech] getDbUnitsPerMicron]"
foreach net [$db_block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set boxes {}
        foreach mpin [[$iterm getMTerm] getMPins] { lappend boxes {*}[$mpin getGeometry] }
        set box [$iterm getBBox]
        puts $channel [format "pin %s %s/%s %s %s %s %d %d %d %d" [$net getName] [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName] [$iterm getIoType] \
            [pin_layers $boxes] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
        set box [$bterm getBBox]
        puts $channel [format "port %s %s - %s %s %d %d %d %d" [$net getName] [$bterm getName] [$bterm getIoType] \
            [pin_layers $boxes] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
close $channel
puts "wire rc: estimates, pin loads and pin shapes in $flow_out"
