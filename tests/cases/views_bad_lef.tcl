# ============================================================================
# views_bad_lef.tcl
# Abstract with pins off their edge and layer
# ============================================================================

# tclsh views_bad_lef.tcl GOOD_LEF BAD_LEF
lassign $argv good_lef bad_lef

set channel [open $good_lef r]
set lines [split [read $channel] \n]
close $channel

# sc0_cmd_valid moved to the west edge, ing_tlast put on M5 and VSS on M8
set done {}
set pin ""
set out {}
foreach text $lines {
    regexp {^\s*PIN\s+(\S+)} $text -> pin
    if {[regexp {^\s*END\s+(\S+)\s*$} $text -> name] && $name eq $pin} {
        set pin ""
    }
    switch -- $pin {
        sc0_cmd_valid {
            if {[regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(.*)$} $text -> head x1 y1 x2 y2 tail]} {
                set text [format "%s0 %s %.3f %s%s" $head $y1 [expr {$x2 - $x1}] $y2 $tail]
                dict incr done west
            }
        }
        ing_tlast {
            if {[regsub {LAYER\s+M[46]\s*;} $text {LAYER M5 ;} text]} { dict incr done layer }
        }
        VSS {
            if {[regsub {LAYER\s+M9\s*;} $text {LAYER M8 ;} text]} { dict incr done supply }
        }
    }
    lappend out $text
}

foreach edit {west layer supply} {
    if {![dict exists $done $edit]} {
        puts stderr "views_bad_lef: the $edit edit found nothing to change in $good_lef"
        exit 1
    }
}

set channel [open $bad_lef w]
puts -nonewline $channel [join $out \n]
close $channel
puts "views_bad_lef: wrote $bad_lef ($done)"
