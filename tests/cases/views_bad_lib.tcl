# ============================================================================
# views_bad_lib.tcl
# Timing model with marks, capacitance and arcs broken
# ============================================================================

# tclsh views_bad_lib.tcl GOOD_LIB BAD_LIB
lassign $argv good_lib bad_lib

set channel [open $good_lib r]
set lines [split [read $channel] \n]
close $channel

# Each values line of a table, with every number moved by an offset
proc shift_values {text offset} {
    if {![regexp {^(.*?")([^"]*)(".*)$} $text -> head numbers tail]} {
        return $text
    }
    set moved [lmap number [split $numbers ,] { format %.2f [expr {[string trim $number] + $offset}] }]
    return "$head[join $moved ,]$tail"
}

# No estimate mark, clk not marked as clock, no capacitance on ing_tlast, the
# hold arc of sc1_rsp_valid on the falling edge and the setup arc of
# ing_tvalid 30 ps late
set done {}
set pin ""
set setup_group 0
set out {}
foreach text $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $text -> pin]} {
        set setup_group 0
    }
    if {[regexp {^\s*timing\s*\(\s*\)} $text]} {
        set setup_group 0
    }
    if {[regexp -nocase {^\s*/\*.*estimate} $text]} {
        dict incr done mark
        continue
    }
    switch -- $pin {
        clk {
            if {[regexp {^\s*clock\s*:\s*true\s*;} $text]} {
                dict incr done clock
                continue
            }
        }
        ing_tlast {
            if {[regexp {^\s*capacitance\s*:} $text]} {
                dict incr done capacitance
                continue
            }
        }
        sc1_rsp_valid {
            if {[regsub {timing_type\s*:\s*hold_rising} $text {timing_type : hold_falling} text]} {
                dict incr done hold
            }
        }
        ing_tvalid {
            if {[regexp {timing_type\s*:\s*setup_rising} $text]} {
                set setup_group 1
            } elseif {$setup_group && [regexp {^\s*(values\s*\()?\s*"} $text]} {
                set text [shift_values $text 30.0]
                dict incr done setup
            }
        }
    }
    lappend out $text
}

foreach edit {mark clock capacitance hold setup} {
    if {![dict exists $done $edit]} {
        puts stderr "views_bad_lib: the $edit edit found nothing to change in $good_lib"
        exit 1
    }
}

set channel [open $bad_lib w]
puts -nonewline $channel [join $out \n]
close $channel
puts "views_bad_lib: wrote $bad_lib ($done)"
