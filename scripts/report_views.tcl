# ============================================================================
# report_views.tcl
# Hand-off abstract and timing views read back
# ============================================================================

source flow/lib/common.tcl

set started [clock seconds]

foreach lib $tech(libs,slow) {
    read_liberty $lib
}
read_db $::env(FLOW_CHECK_DB)
set lef_file [file join $::env(FLOW_VIEWS) $block(top).lef]
read_lef $lef_file
set lib_files $::env(FLOW_VIEW_LIBS)
dict for {corner path} $lib_files {
    read_liberty $path
}
if {[info exists ::env(FLOW_CHECK_CASE)]} {
    source $::env(FLOW_CHECK_CASE)
}

set db_block [ord::get_db_block]
set die      [$db_block getDieArea]
set lines    {}
set verdicts {}

proc line {{text ""}} {
    lappend ::lines $text
}

proc figure {name value} {
    line [format "  %-36s %s" $name $value]
}

proc verdict {item passed text} {
    lappend ::verdicts [format "%-4s  %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
}

# Names in the first list that the second lacks
proc missing_from {names others} {
    set known [dict create]
    foreach name $others { dict set known $name 1 }
    lmap name $names { if {[dict exists $known $name]} continue; set name }
}

set ports {}
set signal_ports {}
foreach bterm [$db_block getBTerms] {
    lappend ports [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend signal_ports [$bterm getName] }
}

line "Hand-off views of $block(top) read back"
line
figure "layout" $::env(FLOW_CHECK_DB)
figure "abstract" $lef_file
dict for {corner path} $lib_files {
    figure "$corner timing model" $path
}
if {[info exists ::env(FLOW_CHECK_CASE)]} {
    figure "bad-input case" $::env(FLOW_CHECK_CASE)
}

# ============================================================================
# Abstract
# ============================================================================

line
line "1 Abstract"
set master [[ord::get_db] findMaster $block(top)]
if {$master eq "NULL"} {
    verdict "LEF block" 0 "no macro $block(top) in $lef_file"
} else {
    set size_ok [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}]
    figure "size (um)" [format "%.3f x %.3f" [microns [$master getWidth]] [microns [$master getHeight]]]
    verdict "LEF block" [expr {[$master getType] eq "BLOCK" && $size_ok}] \
        "class [$master getType], [expr {$size_ok ? "size of the die" : "size differs from the die"}]"

    set pins [lmap mterm [$master getMTerms] { $mterm getName }]
    set lacking [missing_from $ports $pins]
    set extra [missing_from $pins $ports]
    set shapeless [lmap mterm [$master getMTerms] {
        if {[llength [$mterm getMPins]]} continue
        $mterm getName
    }]
    figure "pins" "[llength $pins] in the LEF, [llength $ports] on the layout"
    if {[llength $lacking]} {
        verdict "LEF pins" 0 "[llength $lacking] of [llength $ports] ports missing, first [lindex $lacking 0]"
    } elseif {[llength $extra]} {
        verdict "LEF pins" 0 "[llength $extra] pins that the layout lacks, first [lindex $extra 0]"
    } elseif {[llength $shapeless]} {
        verdict "LEF pins" 0 "[llength $shapeless] pins without a shape, first [lindex $shapeless 0]"
    } else {
        verdict "LEF pins" 1 "every port of the layout, each with a shape"
    }

    # Free M7 tracks in the band, with the LEF's own obstructions alone
    set band {}
    foreach obstruction [$db_block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $block(top_signal_layer)
            && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
            set band [list [$box xMin] [$box xMax]]
        }
    }
    if {![llength $band]} {
        verdict "LEF M7 band" 0 "the layout has no $block(top_signal_layer) blockage to place the band"
    } else {
        set layer [[$db_block getTech] findLayer $block(top_signal_layer)]
        set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
        set blocked {}
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] ne $layer} continue
            lappend blocked [list [expr {[$box xMin] + [$die xMin] - $reach}] [expr {[$box xMax] + [$die xMin] + $reach}]]
        }
        set total 0
        set free 0
        foreach x [[$db_block findTrackGrid $layer] getGridX] {
            incr total
            if {$x < [lindex $band 0] || $x > [lindex $band 1]} continue
            set clear 1
            foreach span $blocked {
                if {$x > [lindex $span 0] && $x < [lindex $span 1]} { set clear 0; break }
            }
            incr free $clear
        }
        set needed [expr {int(ceil($total * $block(band_share)))}]
        figure "free M7 tracks in band" "$free of $total (needed $needed)"
        verdict "LEF M7 band" [expr {$free >= $needed}] "$free free tracks, needed $needed"
    }
}

# ============================================================================
# Timing models
# ============================================================================

# Pins and clock-to-output of a model, from its text. The writer puts the
# early times in the timing groups that carry an sdf_cond, and the late ones
# in the others. Each arc is taken at the first point of its table.
proc read_model {path} {
    set channel [open $path r]
    set pins {}
    set arcs {}
    lassign {"" "" "" "" late} pin table related type side
    while {[gets $channel text] >= 0} {
        regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $text -> related
        regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $text -> type
        if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $text -> pin]} {
            lappend pins $pin
        } elseif {[regexp {^\s*timing\(\)\s*\{} $text]} {
            lassign {"" "" late} related type side
        } elseif {[regexp {^\s*sdf_cond\s*:} $text]} {
            set side early
        } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $text]} {
            set table $type
        } elseif {$table ne "" && [regexp {values\(\s*"\s*(-?[0-9.eE+-]+)} $text -> value]} {
            if {$table eq "rising_edge" && $related eq "clk"} {
                set key [list $pin $side]
                if {![dict exists $arcs $key] || $value > [dict get $arcs $key]} {
                    dict set arcs $key $value
                }
            }
            set table ""
        }
    }
    close $channel
    list $pins $arcs
}

line
line "2 Timing models (clock-to-output in ps, worst output)"
set outputs [lmap bterm [$db_block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    $bterm getName
}]
set models {}
dict for {corner path} $lib_files {
    lassign [read_model $path] pins arcs
    dict set models $corner $arcs
    set library [file rootname [file tail $path]]
    set cell [get_lib_cells -quiet $library/$block(top)]
    set lacking [missing_from $signal_ports $pins]
    set timed [lmap name $outputs { if {![dict exists $arcs [list $name late]]} continue; set name }]
    set late [lmap name $timed { dict get $arcs [list $name late] }]
    set early [lmap name $timed { if {![dict exists $arcs [list $name early]]} continue; dict get $arcs [list $name early] }]
    if {[llength $late] && [llength $early]} {
        figure "$corner late, early" [format "%.1f, %.1f" [tcl::mathfunc::max {*}$late] [tcl::mathfunc::max {*}$early]]
    }
    if {$cell eq ""} {
        verdict "$corner model" 0 "no cell $block(top) in library $library"
    } elseif {[llength $lacking]} {
        verdict "$corner model" 0 "[llength $lacking] of [llength $signal_ports] ports without a pin, first [lindex $lacking 0]"
    } elseif {[llength $timed] < [llength $outputs]} {
        verdict "$corner model" 0 "[expr {[llength $outputs] - [llength $timed]}] of [llength $outputs] outputs without clock-to-output"
    } else {
        verdict "$corner model" 1 "read, every port, [llength $timed] outputs timed from clk"
    }
}

# The fast view must be faster at every output, early and late, or a top
# level timed on it would pass hold on the slow corner's clock-to-output.
if {[dict exists $models slow] && [dict exists $models fast]} {
    set slower {}
    set compared 0
    dict for {key fast_time} [dict get $models fast] {
        if {![dict exists $models slow $key]} continue
        incr compared
        if {$fast_time >= [dict get $models slow $key]} { lappend slower [lindex $key 0] }
    }
    figure "arcs compared, fast against slow" $compared
    if {!$compared} {
        verdict "fast below slow" 0 "no clock-to-output arc in both views"
    } elseif {[llength $slower]} {
        verdict "fast below slow" 0 "[llength $slower] arcs as slow or slower in the fast view, first [lindex $slower 0]"
    } else {
        verdict "fast below slow" 1 "all $compared arcs faster in the fast view"
    }
} else {
    verdict "fast below slow" 0 "the slow and fast views are not both given"
}

# ============================================================================
# Constraints
# ============================================================================

line
line "3 Constraints"
dict for {mode path} $::env(FLOW_VIEW_SDCS) {
    figure "$mode" $path
    if {![file exists $path]} {
        verdict "$mode SDC" 0 "not written"
    } elseif {[catch {read_sdc -mode $mode $path} message]} {
        verdict "$mode SDC" 0 "read stopped: $message"
    } else {
        verdict "$mode SDC" 1 "read with the slow libraries"
    }
}

# ============================================================================
# Verdict
# ============================================================================

line
line "Results"
foreach text $verdicts {
    line $text
}
set failed [llength [lsearch -all $verdicts FAIL*]]
line
line [expr {$failed ? "FAIL  $failed of [llength $verdicts] items missed" : "PASS  all [llength $verdicts] items"}]
line "  run time [expr {[clock seconds] - $started}] s"

set channel [open [file join $report_dir views_check.txt] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failed} {
    exit 1
}
