# ============================================================================
# wire_rc_half_cap.tcl
# Wire estimates with half of each layer's capacitance
# ============================================================================

set channel [open $tech(rc_script)]
foreach line [split [read $channel] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance / 2}]
    }
}
close $channel
