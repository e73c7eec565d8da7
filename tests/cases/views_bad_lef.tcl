# ============================================================================
# views_bad_lef.tcl
# Abstract with pins and straps moved, off edge and layer
# ============================================================================

# tclsh views_bad_lef.tcl GOOD_LEF BAD_LEF
lassign $argv good_lef bad_lef

set channel [open $good_lef r]
set lines [split [read $channel] \n]
close $channel

# sc0_cmd_valid moved to the west edge, ing_tlast put on M5 and VSS on M8.
# egr_tvalid moves two M4 tracks north along its edge and the VDD strap at
# x 8.08 moves 0.5 um east on M9, which only the held contract catches.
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
        egr_tvalid {
            if {[regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(.*)$} $text -> head x1 y1 x2 y2 tail]} {
                set text [format "%s%s %.3f %s %.3f%s" $head $x1 [expr {$y1 + 0.096}] $x2 [expr {$y2 + 0.096}] $tail]
                dict incr done pin_move
            }
        }
        VDD {
            if {[regexp {^(\s*RECT\s+)8\.08\s+(\S+)\s+9\.08\s+(\S+)(.*)$} $text -> head y1 y2 tail]} {
                set text "${head}8.58 $y1 9.58 $y2$tail"
                dict incr done strap_move
            }
        }
        VSS {
            if {[regsub {LAYER\s+M9\s*;} $text {LAYER M8 ;} text]} { dict incr done supply }
        }
    }
    lappend out $text
}

foreach edit {west layer supply pin_move strap_move} {
    if {![dict exists $done $edit]} {
        puts stderr "views_bad_lef: the $edit edit found nothing to change in $good_lef"
        exit 1
    }
}

set channel [open $bad_lef w]
puts -nonewline $channel [join $out \n]
close $channel
puts "views_bad_lef: wrote $bad_lef ($done)"
