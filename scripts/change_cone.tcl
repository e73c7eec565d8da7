# ============================================================================
# change_cone.tcl
# Endpoints behind the nets that a change touches
# ============================================================================

source flow/lib/common.tcl
source scripts/scenes.tcl

read_corner_views
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_modes

set channel [open $::env(FLOW_CHANGE_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
if {![llength $names]} { error "change cone: $::env(FLOW_CHANGE_NETS) names no net" }

# A net that the other layout lacks, such as a new one, has no cone here.
set loads {}
set found 0
foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} continue
    incr found
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend loads $pin
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
        lappend loads $port
    }
}
if {!$found} { error "change cone: none of the [llength $names] nets is in $::env(FLOW_IN)" }

set endpoints {}
if {[llength $loads]} {
    foreach object [get_fanout -from $loads -flat -endpoints_only] {
        lappend endpoints [get_full_name $object]
    }
}
set channel [open $::env(FLOW_CHANGE_CONE) w]
puts $channel [join [lsort -unique $endpoints] \n]
close $channel
puts "change cone: $found of [llength $names] nets, [llength [lsort -unique $endpoints]] endpoints behind them"
