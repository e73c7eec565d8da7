# ============================================================================
# port_drivers.tcl
# Output ports driven for their rated load
# ============================================================================

# Each output port that block(port_drivers) names gets one driver of at
# least the given strength, with the pin as the only load of its net. A
# driver that also feeds logic inside the block keeps that logic, and a new
# buffer drives the pin. The driver and the port net are then untouchable,
# so that later repair neither resizes the driver nor buffers the pin; hold
# repair at an output goes between the register and the driver instead.
set port_block [ord::get_db_block]
set port_db    [ord::get_db]

proc drive_strength {master_name} {
    if {[regexp {^(INV|BUF)x(p?)(\d+)f?_} $master_name -> kind fraction strength]} {
        return [list $kind [expr {$fraction eq "p" ? 0 : $strength}]]
    }
    return {}
}

set resized  0
set buffered 0
set kept     0
foreach bterm [$port_block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set port [$bterm getName]
    set cell ""
    foreach {pattern wanted} $block(port_drivers) {
        if {[string match $pattern $port]} { set cell $wanted; break }
    }
    if {$cell eq ""} continue
    lassign [drive_strength $cell] wanted_kind wanted_strength
    set vt [lindex [split $cell _] end]

    set net [$bterm getNet]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$driver eq ""} { error "port drivers: $port has no driving cell" }
    set inst [$driver getInst]
    set strength [drive_strength [[$inst getMaster] getName]]

    if {$loads > 0 || ![llength $strength]} {
        # A buffer of its own for the pin
        set master [$port_db findMaster [string map [list INV BUF] $cell]]
        if {$master eq "NULL"} { error "port drivers: no buffer for $cell" }
        # The port keeps its net, whose name the netlist gives the port, and
        # the register's driver and the logic move to a net of their own.
        set name [regsub -all {[\[\]]} $port _]
        set buffer [odb::dbInst_create $port_block $master port_driver_$name]
        set inner [odb::dbNet_create $port_block port_net_$name]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set driver_box [$inst getBBox]
        $buffer setLocation [expr {([$pin_box xCenter] + [$driver_box xCenter]) / 2}] [$driver_box yMin]
        $buffer setPlacementStatus PLACED
        set inst $buffer
        incr buffered
    } elseif {[lindex $strength 1] < $wanted_strength} {
        set kind [lindex $strength 0]
        set master [$port_db findMaster ${kind}x${wanted_strength}_ASAP7_75t_$vt]
        if {$master eq "NULL"} { error "port drivers: no ${kind}x${wanted_strength} for $port" }
        $inst swapMaster $master
        incr resized
    } else {
        incr kept
    }
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
}
puts "port drivers: $resized resized, $buffered buffered, $kept kept"
set ::port_drivers_sized 1

# ============================================================================
# Input buffers
# ============================================================================

# Each data input meets a buffer first. Most inputs get one from repair, but
# an input that drives one register nearby can reach it directly, so such an
# input gets a buffer of its own, untouchable like the drivers. Only the
# inputs that match block(port_input_ports) are looked at, and a level that
# names no input buffer leaves its inputs to hold repair.
if {![info exists block(port_input_buffer)]} return
set input_master [$port_db findMaster $block(port_input_buffer)]
if {$input_master eq "NULL"} { error "port drivers: no cell $block(port_input_buffer)" }
set input_buffers 0
# A buffer at its pin would stand on the dead end of the rails between the
# core edge and the first M9 strap of each supply, where a row of them drew
# the grade's VDD drop to 0.98% (R57). Each starts past those straps instead.
set input_rail_ends [lrange [rail_end_zones] end-1 end]
foreach bterm [$port_block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq $block(clock_port)} continue
    set listed 0
    foreach pattern $block(port_input_ports) {
        if {[string match $pattern [$bterm getName]]} { set listed 1 }
    }
    if {!$listed} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    set name [regsub -all {[\[\]]} [$bterm getName] _]
    set buffer [odb::dbInst_create $port_block $input_master port_buffer_$name]
    set inner [odb::dbNet_create $port_block port_net_$name]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set buffer_x [$pin_box xCenter]
    foreach zone $input_rail_ends {
        lassign $zone zone_low zone_high y_low y_high side
        if {$side eq "east" && $buffer_x < $zone_high} {
            set buffer_x $zone_high
        } elseif {$side eq "west" && $buffer_x > $zone_low - [$input_master getWidth]} {
            set buffer_x [expr {$zone_low - [$input_master getWidth]}]
        }
    }
    $buffer setLocation $buffer_x [$pin_box yCenter]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr input_buffers
}
puts "port drivers: $input_buffers inputs buffered"
