# ============================================================================
# metal_eco.tcl
# Metal-only change on the spare cells of a routed base
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source scripts/scenes.tcl

set stage_start [clock seconds]
read_corner_views
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_modes

set db_block    [ord::get_db_block]
set base_def    $::env(FLOW_BASE_DEF)
set change_file $::env(FLOW_CHANGE)
set base        [file join $flow_out $block(top)]
set route_dir   [file join $flow_out route]
file mkdir $route_dir

foreach path [list $base_def $change_file] {
    if {![file exists $path]} { error "metal: $path is missing" }
}
if {![info exists block(spare_reach)]} {
    error "metal: block(spare_reach) is not set in $::env(FLOW_SETUP)"
}

# ============================================================================
# Change file
# ============================================================================

# One statement a line, and # starts a comment:
#   cell   LABEL KIND ANCHOR   the nearest unused spare of KIND to a port, cell or CELL/PIN
#   net    NAME                a new net
#   rename NET NAME
#   port   PORT NET
#   pin    CELL/PIN NET        CELL is an instance or a cell's LABEL
#   route  NET ...             nets whose pins change, by their new names; ties(LABEL)
#                              stands for the tie nets that the spare of LABEL leaves
# The spares are chosen first, in the order of the cell lines, and the other
# lines then act in the order of the file.
set word_counts [dict create cell 4 net 2 rename 3 port 3 pin 3]
set statements {}
set line_number 0
set channel [open $change_file]
foreach line [split [read $channel] \n] {
    incr line_number
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {![llength $words]} continue
    set keyword [lindex $words 0]
    if {$keyword eq "route"} {
        set understood [expr {[llength $words] >= 2}]
    } else {
        set understood [expr {[dict exists $word_counts $keyword] && [llength $words] == [dict get $word_counts $keyword]}]
    }
    if {!$understood} {
        close $channel
        error "metal: $change_file line $line_number is not understood: [string trim $line]"
    }
    lappend statements [list $line_number {*}$words]
}
close $channel

# ============================================================================
# Spares
# ============================================================================

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc anchor_point {name} {
    set block [ord::get_db_block]
    if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
            return [centre [[$inst findITerm $pin] getBBox]]
        }
        return {}
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} { return [centre [$bterm getBBox]] }
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { return [centre [$inst getBBox]] }
    return {}
}

proc tie_nets {group} {
    set nets {}
    foreach level {low high} {
        set net [[ord::get_db_block] findNet spare_${group}_$level]
        if {$net ne "NULL"} { lappend nets $net }
    }
    return $nets
}

# A spare flop sits in a scan chain with its output in use. It counts as
# unused while D is on a tie net of its group.
proc spare_unused {inst group} {
    set data [$inst findITerm D]
    if {$data ne "NULL"} {
        return [expr {[$data getNet] ne "NULL" && [$data getNet] in [tie_nets $group]}]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    }
    return 1
}

set spares {}
foreach inst [$db_block getInsts] {
    if {[regexp {^spare_(\d\d)_(\w+)$} [$inst getName] -> group kind]} {
        dict lappend spares $kind [list [$inst getName] $inst $group]
    }
}
if {![dict size $spares]} { error "metal: the base $::env(FLOW_IN) holds no spare cells" }

set reach [dbu $block(spare_reach)]
set taken {}
set spare_lines {}
foreach statement $statements {
    lassign $statement line_number keyword label kind anchor
    if {$keyword ne "cell"} continue
    if {[dict exists $taken $label]} { error "metal: line $line_number takes a second cell as $label" }
    if {![dict exists $spares $kind]} { error "metal: line $line_number asks for $kind, and the base has no such spare" }
    set point [anchor_point $anchor]
    if {![llength $point]} { error "metal: line $line_number anchors $label at $anchor, which is no port, cell or pin" }
    lassign $point anchor_x anchor_y

    set best {}
    foreach spare [lsort -dictionary -index 0 [dict get $spares $kind]] {
        lassign $spare name inst group
        if {$inst in [lmap item [dict values $taken] { dict get $item inst }] || ![spare_unused $inst $group]} continue
        lassign [centre [$inst getBBox]] x y
        set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
        if {![llength $best] || $distance < [lindex $best 1]} { set best [list $spare $distance] }
    }
    if {![llength $best]} {
        error "metal: no unused $kind spare within $block(spare_reach) um of $anchor for $label (line $line_number), and none is left"
    }
    lassign $best spare distance
    if {$distance > $reach} {
        error [format "metal: no unused %s spare within %s um of %s for %s (line %d), the nearest is %s at %.1f um" \
            $kind $block(spare_reach) $anchor $label $line_number [lindex $spare 0] [microns $distance]]
    }
    lassign $spare name inst group
    dict set taken $label [dict create inst $inst group $group ties {}]
    lappend spare_lines [format "%-24s %-8s %-18s %10.1f  %s" $label $kind $name [microns $distance] $anchor]
}

# ============================================================================
# Connections
# ============================================================================

# Every net that gains or loses a pin is kept by its handle, so that renames
# are followed.
set touched {}
proc touch {net} {
    if {$net ne "NULL" && $net ni $::touched} { lappend ::touched $net }
}

# Spares and their tie nets may be dont_touch, which bars any change to their
# connections. The flag is lifted for the edit and set again after it.
set lifted {}
proc lift_dont_touch {args} {
    foreach object $args {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend ::lifted $object
        }
    }
}

proc existing_net {name line_number} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "metal: line $line_number names net $name, which does not exist at that point" }
    return $net
}

dict for {label spare} $taken {
    set group [dict get $spare group]
    set ties {}
    foreach iterm [[dict get $spare inst] getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || $net ni [tie_nets $group]} continue
        lift_dont_touch [dict get $spare inst] $net
        touch $net
        if {[$net getName] ni $ties} { lappend ties [$net getName] }
        $iterm disconnect
    }
    dict set taken $label ties $ties
}

set renames {}
foreach statement $statements {
    lassign $statement line_number keyword first second
    switch -- $keyword {
        net {
            if {[$db_block findNet $first] ne "NULL"} { error "metal: line $line_number makes net $first, which exists" }
            odb::dbNet_create $db_block $first
        }
        rename {
            set net [existing_net $first $line_number]
            if {[$db_block findNet $second] ne "NULL"} { error "metal: line $line_number renames $first to $second, which exists" }
            $net rename $second
            lappend renames $first=$second
        }
        port {
            set bterm [$db_block findBTerm $first]
            if {$bterm eq "NULL"} { error "metal: line $line_number names port $first, which does not exist" }
            set net [existing_net $second $line_number]
            lift_dont_touch [$bterm getNet] $net
            touch [$bterm getNet]
            $bterm disconnect
            $bterm connect $net
            touch $net
        }
        pin {
            if {![regexp {^(.+)/([^/]+)$} $first -> owner pin_name]} {
                error "metal: line $line_number names pin $first, not CELL/PIN"
            }
            set inst [expr {[dict exists $taken $owner] ? [dict get $taken $owner inst] : [$db_block findInst $owner]}]
            if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
                error "metal: line $line_number names pin $first, which does not exist"
            }
            set iterm [$inst findITerm $pin_name]
            set net [existing_net $second $line_number]
            lift_dont_touch $inst [$iterm getNet] $net
            touch [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
            touch $net
        }
    }
}

foreach object $lifted {
    $object setDoNotTouch 1
}

dict for {label spare} $taken {
    set driven 0
    foreach iterm [[dict get $spare inst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "metal: input [[$iterm getMTerm] getName] of $label ([[dict get $spare inst] getName]) is left open"
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set driven 1 }
    }
    if {!$driven} { error "metal: $label ([[dict get $spare inst] getName]) drives no net" }
}

# ============================================================================
# Nets to route
# ============================================================================

set route_nets {}
foreach statement $statements {
    if {[lindex $statement 1] ne "route"} continue
    foreach word [lrange $statement 2 end] {
        if {[regexp {^ties\((.+)\)$} $word -> label]} {
            if {![dict exists $taken $label]} { error "metal: line [lindex $statement 0] names ties($label), and no cell is $label" }
            set names [dict get $taken $label ties]
        } else {
            existing_net $word [lindex $statement 0]
            set names [list $word]
        }
        foreach name $names {
            if {$name ni $route_nets} { lappend route_nets $name }
        }
    }
}
set touched_names [lsort -unique [lmap net $touched { $net getName }]]
set mismatches {}
set unnamed [lmap name $touched_names { if {$name in $route_nets} continue; set name }]
if {[llength $unnamed]} {
    lappend mismatches "the pins of [join $unnamed {, }] change, and no route line names them"
}
set untouched [lmap name $route_nets { if {$name in $touched_names} continue; set name }]
if {[llength $untouched]} {
    lappend mismatches "the route lines name [join $untouched {, }], whose pins do not change"
}
if {[llength $mismatches]} {
    error "metal: in $change_file [join $mismatches {, and }]"
}
foreach name $route_nets {
    set net [$db_block findNet $name]
    if {[$net isSpecial]} { error "metal: $name is a supply net, which this stage does not route" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "metal: [dict size $taken] spares taken, [llength $route_nets] nets to route: [join $route_nets {, }]"

# ============================================================================
# Scratch route
# ============================================================================

# The router moves the wires of other nets on a routed database, whatever
# their wire type or dont_touch. A separate session therefore reads the DEF,
# holds every other net as special wiring and routes the changed nets alone.
set patched_def [file join $route_dir patched.def]
set routed_def  [file join $route_dir routed.def]
set nets_file   [file join $route_dir nets.txt]
write_def $patched_def
set channel [open $nets_file w]
puts $channel [join $route_nets \n]
close $channel

set route_log [file join $route_dir route.log]
set ::env(FLOW_OUT)        $route_dir
set ::env(FLOW_METAL_DEF)  $patched_def
set ::env(FLOW_METAL_NETS) $nets_file
set route_start [clock seconds]
file delete $routed_def
set failed [catch {
    exec [info nameofexecutable] -no_init -no_splash -threads [thread_count] -exit scripts/metal_route.tcl >& $route_log
} message]
set ::env(FLOW_OUT) $flow_out
if {$failed || ![file exists $routed_def]} {
    error "metal: the scratch route failed, see $route_log ([lindex [split $message \n] 0])"
}
set route_seconds [expr {[clock seconds] - $route_start}]

# ============================================================================
# Splice
# ============================================================================

proc net_entries {path names} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set section [string first "\nNETS " $text]
    if {$section < 0} { error "metal: $path has no NETS section" }
    set entries {}
    foreach name $names {
        set start [string first "\n    - $name " $text $section]
        if {$start < 0} { error "metal: $path holds no net $name" }
        set end [string first ";\n" $text $start]
        dict set entries $name [string range $text $start $end]
    }
    return $entries
}

# Each path of the router's DEF is laid again with the wire encoder. Only the
# forms that the router writes are taken, and any other word stops the stage.
proc lay_wire {net entry} {
    set words [regexp -all -inline {\S+} $entry]
    set index [lsearch -regexp $words {^(ROUTED|FIXED|COVER|NOSHIELD)$}]
    if {$index < 1 || [lindex $words $index-1] ne "+"} { return 0 }
    set tech  [[ord::get_db] getTech]
    set block [ord::get_db_block]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set type [lindex $words $index]
    incr index
    set paths 0
    set fresh 1
    set x {}
    set y {}
    while {$index < [llength $words]} {
        set word [lindex $words $index]
        if {$fresh} {
            set layer [$tech findLayer $word]
            if {$layer eq "NULL"} { error "metal: [$net getName] has a path on $word, which is no layer" }
            $encoder newPath $layer $type
            set fresh 0
            incr paths
            incr index
            continue
        }
        if {$word eq ";"} break
        if {$word eq "TAPER"} {
            # a path of default width near a pin, as every path of a
            # spacing rule is drawn
            incr index
        } elseif {$word eq "NEW"} {
            set fresh 1
            incr index
        } elseif {$word eq "+"} {
            set type [lindex $words $index+1]
            if {$type ni {ROUTED FIXED COVER NOSHIELD}} break
            set fresh 1
            incr index 2
        } elseif {$word eq "("} {
            lassign [lrange $words $index+1 $index+3] point_x point_y close
            if {$close ne ")"} { error "metal: [$net getName] has a point that is not ( X Y ): [lrange $words $index $index+4]" }
            if {$point_x ne "*"} { set x $point_x }
            if {$point_y ne "*"} { set y $point_y }
            $encoder addPoint $x $y
            incr index 4
        } elseif {$word eq "RECT"} {
            lassign [lrange $words $index+1 $index+6] open left bottom right top close
            if {$open ne "(" || $close ne ")"} { error "metal: [$net getName] has a patch that is not RECT ( 4 numbers )" }
            $encoder addRect $left $bottom $right $top
            incr index 7
        } elseif {[$tech findVia $word] ne "NULL"} {
            $encoder addTechVia [$tech findVia $word]
            incr index
        } elseif {[$block findVia $word] ne "NULL"} {
            $encoder addVia [$block findVia $word]
            incr index
        } else {
            error "metal: [$net getName] has the word $word in its route, which is not understood"
        }
    }
    $encoder end
    return $paths
}

set channel [open $routed_def]
set def_units [lindex [regexp -inline {UNITS DISTANCE MICRONS (\d+)} [read $channel 2000]] 1]
close $channel
if {$def_units != [$db_block getDbUnitsPerMicron]} {
    error "metal: $routed_def has $def_units units a micron, the database [$db_block getDbUnitsPerMicron]"
}
set laid 0
dict for {name entry} [net_entries $routed_def $route_nets] {
    incr laid [lay_wire [$db_block findNet $name] $entry]
}
puts "metal: $laid paths of the router laid on [llength $route_nets] nets"

if {[info exists ::env(FLOW_CHECK_CASE)]} {
    source $::env(FLOW_CHECK_CASE)
}
write_def $base.def

# ============================================================================
# Checks
# ============================================================================

set check_lines {}
set failures {}
proc record_check {name passed text} {
    lappend ::check_lines [format "%-4s  %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    if {!$passed} { lappend ::failures $name }
}

# Markers are counted from a router report, whose only lines are those of its
# violations.
proc drc_markers {path} {
    if {![file exists $path]} { return unread }
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set markers 0
    foreach line $lines {
        if {[string match "violation type:*" $line]} {
            incr markers
        } elseif {[string trim $line] ne "" && ![regexp {^\s+(srcs|bbox)} $line]} {
            return unread
        }
    }
    return $markers
}

# The routed nets in the result against the router's own wiring
set compare_report [file join $report_dir compare.txt]
file delete $compare_report
set status [catch {
    exec python3 scripts/metal_compare.py --result $base.def --routed $routed_def \
        --nets $nets_file --report $compare_report 2>@1
} message options]
set code [expr {$status ? [lindex [dict get $options -errorcode] 2] : 0}]
if {[file exists $compare_report] && $code in {0 1}} {
    set channel [open $compare_report]
    foreach line [split [string trim [read $channel]] \n] {
        if {![regexp {^(PASS|FAIL)\s+(\S+)\s+(.*)$} $line -> verdict name text]} {
            record_check compare 0 "unparsed line in $compare_report: $line"
            continue
        }
        record_check $name [expr {$verdict eq "PASS"}] $text
    }
    close $channel
} else {
    record_check compare 0 "the DEF comparison did not run: [lindex [split $message \n] 0]"
}

# The router's own wiring check comes with its hooks.
if {[info procs wiring_faults] eq ""} {
    record_check wiring 0 "the router's hooks give no wiring check"
} else {
    set wiring_faults [wiring_faults]
    record_check wiring [expr {$wiring_faults == 0}] "$wiring_faults opens, dead ends, rings or joints"
}

set bottom_layer [lindex [split $tech(signal_layers) -] 0]
set top_layer    [lindex [split $tech(signal_layers) -] 1]
file delete [file join $report_dir drc.rpt]
detailed_route -check_only -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [file join $report_dir drc.rpt]
set router_markers [drc_markers [file join $route_dir reports drc.rpt]]
set result_markers [drc_markers [file join $report_dir drc.rpt]]
if {"unread" in [list $router_markers $result_markers]} {
    record_check drc 0 "a router report is missing or unread ([file join $route_dir reports drc.rpt], [file join $report_dir drc.rpt])"
} else {
    record_check drc [expr {$router_markers + $result_markers == 0}] \
        "$router_markers markers left by the router, $result_markers in the spliced layout"
}

set channel [open [file join $report_dir checks.txt] w]
puts $channel [join $check_lines \n]
close $channel
puts [join $check_lines \n]
if {[llength $failures]} {
    error "metal: [llength $failures] checks failed ([join $failures {, }]), see [file join $report_dir checks.txt]"
}

# ============================================================================
# Layout files
# ============================================================================

# Extraction drops the router's patches, so the database is written ahead of it.
write_verilog -remove_cells [concat [list $tech(tap_cell)] $tech(fill_cells) [string map {_L _SL} $tech(fill_cells)]] $base.v
write_db $base.odb

# ============================================================================
# Extraction
# ============================================================================

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $base.spef
read_spef $base.spef

# ============================================================================
# Reports
# ============================================================================

set channel [open [file join $report_dir spares.txt] w]
puts $channel [format "%-24s %-8s %-18s %10s  %s" label kind spare "um away" anchor]
puts $channel [join $spare_lines \n]
close $channel

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > [file join $report_dir setup_paths.txt]
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > [file join $report_dir hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $report_dir electrical.txt]
report_clock_skew -digits 1          > [file join $report_dir skew.txt]
report_clock_skew -hold -digits 1    >> [file join $report_dir skew.txt]
report_clock_latency -digits 1       > [file join $report_dir latency.txt]
report_cell_usage -verbose           > [file join $report_dir cells.txt]

set channel [open [file join $report_dir summary.txt] w]
scene_slacks $channel
puts $channel [format "%-28s %12.1f" "setup TNS (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $channel [format "%-28s %12.1f" "hold TNS (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $channel [format "%-28s %12.4f" "SLVT share" [slvt_share]]
puts $channel [format "%-28s %12d" "spares taken" [dict size $taken]]
puts $channel [format "%-28s %12d" "nets routed" [llength $route_nets]]
puts $channel [format "%-28s %12d" "scratch route (s)" $route_seconds]
puts $channel [format "%-28s %12d" "stage (s)" [expr {[clock seconds] - $stage_start}]]
close $channel
puts "flow: saved metal to $base.odb"
