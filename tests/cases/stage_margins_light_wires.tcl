# ============================================================================
# stage_margins_light_wires.tcl
# Wire estimates at a tenth of each layer's resistance and capacitance
# ============================================================================

set channel [open $tech(rc_script)]
foreach line [split [read $channel] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
        set_layer_rc -layer $layer -resistance [expr {$resistance / 10}] -capacitance [expr {$capacitance / 10}]
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via resistance]} {
        set_layer_rc -via $via -resistance [expr {$resistance / 10}]
    }
}
close $channel
