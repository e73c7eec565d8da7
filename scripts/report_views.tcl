# ============================================================================
# report_views.tcl
# Hand-off abstract and timing views read back
# ============================================================================

source flow/lib/common.tcl
set contract_procedures_only 1
source scripts/lef_contract.tcl

set started [clock seconds]
set lib_files $::env(FLOW_VIEW_LIBS)
set view_cell $::env(FLOW_VIEW_CELL)

# ============================================================================
# Procedures
# ============================================================================

# Timing model from its text. The writer puts the early times in the timing
# groups that carry an sdf_cond, and the late ones in the others. Each table
# is kept at its first point, with the first index of each of its variables.
proc read_model {path} {
    set channel [open $path r]
    set model [dict create mark 0 pins {} tables {}]
    set templates {}
    lassign {"" "" "" "" "" late} template pin table related type side
    set number 0
    while {[gets $channel text] >= 0} {
        incr number
        if {$number <= 10 && [regexp -nocase {^\s*/\*.*\mestimate\M.*typical view only} $text]} {
            dict set model mark 1
        }
        regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $text -> related
        regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $text -> type
        if {[regexp {^\s*lu_table_template\s*\(\s*"?([^")]+)"?\s*\)} $text -> template]} {
            dict set templates $template {}
        } elseif {[regexp {^\s*cell\s*\(} $text]} {
            set template ""
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $text -> pin]} {
            dict set model pins $pin [dict create clock 0]
        } elseif {[regexp {^\s*(bus|pg_pin)\s*\(} $text]} {
            set pin ""
        } elseif {[regexp {^\s*timing\s*\(\s*\)\s*\{} $text]} {
            lassign {"" "" late} related type side
        } elseif {[regexp {^\s*(variable_\d|index_\d)\s*(?::\s*(\w+)|\(\s*"\s*(-?[0-9.eE+-]+))} $text -> key name first]} {
            set value [expr {$name ne "" ? $name : $first}]
            if {$table ne ""} {
                dict set table indices $key $value
            } elseif {$template ne ""} {
                dict set templates $template $key $value
            }
        } elseif {$pin eq ""} {
            continue
        } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $text -> direction]} {
            dict set model pins $pin direction $direction
        } elseif {[regexp {^\s*capacitance\s*:\s*(-?[0-9.eE+-]+)} $text -> capacitance]} {
            dict set model pins $pin capacitance $capacitance
        } elseif {[regexp {^\s*clock\s*:\s*true\s*;} $text]} {
            dict set model pins $pin clock 1
        } elseif {[regexp {^\s*sdf_cond\s*:} $text]} {
            set side early
        } elseif {[regexp {^\s*(cell|rise|fall)_(rise|fall|constraint)\s*\(\s*(\w+)\s*\)} $text -> first_word second_word name]} {
            set edge [expr {$first_word eq "cell" ? $second_word : $first_word}]
            set table [dict create edge $edge template $name indices {}]
        } elseif {$table ne "" && [regexp {values\s*\(\s*"\s*(-?[0-9.eE+-]+)} $text -> value]} {
            if {$related eq "clk"} {
                set indices [dict get $table indices]
                if {[dict exists $templates [dict get $table template]]} {
                    set indices [dict merge [dict get $templates [dict get $table template]] $indices]
                }
                set first {}
                foreach n {1 2 3} {
                    if {[dict exists $indices variable_$n] && [dict exists $indices index_$n]} {
                        dict set first [dict get $indices variable_$n] [dict get $indices index_$n]
                    }
                }
                dict set model tables [list $pin $type $side [dict get $table edge]] \
                    [dict create value $value first $first]
            }
            set table ""
        }
    }
    close $channel
    return $model
}

# Timing type and side of each port figure
set figure_arcs {
    setup {setup_rising late}
    hold  {hold_rising  late}
    late  {rising_edge  late}
    early {rising_edge  early}
}

# Tables of one figure of a pin, rise and fall
proc arc_tables {model pin kind} {
    lassign [dict get $::figure_arcs $kind] type side
    set found {}
    foreach edge {rise fall} {
        set key [list $pin $type $side $edge]
        if {[dict exists $model tables $key]} { lappend found [dict get $model tables $key] }
    }
    return $found
}

# Figure of a port at the tables' first point: setup, hold and late
# clock-to-output take the worse edge, early clock-to-output the earlier one
proc model_figure {model pin kind} {
    set values [lmap table [arc_tables $model $pin $kind] { dict get $table value }]
    if {![llength $values]} { return "" }
    tcl::mathfunc::[expr {$kind eq "early" ? "min" : "max"}] {*}$values
}

# First indices of one variable over the tables of a port's figures
proc first_indices {model pin kinds variable} {
    set found {}
    foreach kind $kinds {
        foreach table [arc_tables $model $pin $kind] {
            if {[dict exists $table first $variable]} { lappend found [dict get $table first $variable] }
        }
    }
    lsort -real -unique $found
}

# Worst slack of a list of path ends
proc worst_slack {ends} {
    tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]
}

# Inputs that reach an instance. The func mode holds scan_en at 0, so the
# model has no check at it.
proc timed_inputs {} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
        set name [$bterm getName]
        if {$name in [list clk $::block(scan_enable)]} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || ![llength [$net getITerms]]} continue
        lappend names $name
    }
    return $names
}

proc outputs {} {
    lmap bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        $bterm getName
    }
}

# The first, middle and last port of each interface and direction, in
# dictionary order
proc port_samples {} {
    set samples {}
    set inputs [timed_inputs]
    set outputs [outputs]
    foreach prefix {ing_ egr_ sc0_ sc1_} {
        foreach {direction names} [list input $inputs output $outputs] {
            set group [lsort -dictionary [lsearch -all -inline -glob $names ${prefix}*]]
            set count [llength $group]
            if {!$count} continue
            foreach index [lsort -integer -unique [list 0 [expr {$count / 2}] [expr {$count - 1}]]] {
                lappend samples [lindex $group $index] $direction
            }
        }
    }
    return $samples
}

# ============================================================================
# Block timing at one corner
# ============================================================================

# The block is timed alone on its extracted wires, with that corner's
# libraries only, for the port figures of the corner's model. Input and
# output delays are 0 and the clock has no uncertainty, so the setup figure
# is the period less the slack and the hold figure the negative slack.
if {[info exists ::env(FLOW_CHECK_CORNER)]} {
    set corner $::env(FLOW_CHECK_CORNER)
    set view_lib [dict get $lib_files $corner]
    foreach lib $tech(libs,$corner) {
        read_liberty $lib
    }
    read_db $::env(FLOW_CHECK_DB)
    read_spef $::env(FLOW_SPEF)
    set model [read_model $view_lib]
    set samples [port_samples]

    set channel [open $::env(FLOW_SDC) r]
    set sdc_text [read $channel]
    close $channel
    if {![regexp -line {^\s*create_clock\s.*-period\s+([0-9.]+).*\[get_ports\s+clk\]} $sdc_text -> period]} {
        error "views: no create_clock on clk in $::env(FLOW_SDC)"
    }
    create_clock -name core_clk -period $period [get_ports clk]
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports $block(scan_enable)]

    # Slews and loads at the tables' first point. The reader adds the model
    # pin's own capacitance to the load of an output table, so the port is
    # loaded with the table's first index less that capacitance.
    set clock_slews {}
    set conditions {}
    set untimed {}
    dict for {port direction} $samples {
        if {$direction eq "input"} {
            set slews [first_indices $model $port {setup hold} constrained_pin_transition]
            lappend clock_slews {*}[first_indices $model $port {setup hold} related_pin_transition]
            if {[llength $slews] != 1} {
                dict set untimed $port "no single first data slew in the model"
                continue
            }
            set_input_delay 0 -clock core_clk [get_ports $port]
            set_input_transition [lindex $slews 0] [get_ports $port]
            dict set conditions $port "slew [lindex $slews 0]"
        } else {
            set loads [first_indices $model $port {late early} total_output_net_capacitance]
            lappend clock_slews {*}[first_indices $model $port {late early} input_net_transition]
            if {[llength $loads] != 1 || ![dict exists $model pins $port capacitance]} {
                dict set untimed $port "no single first load or no capacitance in the model"
                continue
            }
            set load [expr {max(0.0, [lindex $loads 0] - [dict get $model pins $port capacitance])}]
            set_output_delay 0 -clock core_clk [get_ports $port]
            set_load $load [get_ports $port]
            dict set conditions $port [format "load %.4f" $load]
        }
    }
    set clock_slews [lsort -real -unique $clock_slews]
    if {[llength $clock_slews] != 1} {
        error "views: the tables of the $corner model start at clock slews '$clock_slews', not at one"
    }
    set_input_transition [lindex $clock_slews 0] [get_ports clk]

    # Every output carries the load of its table's first point, inputs and
    # outputs alike. Each NIC port that the block drives has the pin as its
    # only load since release 1.2.1, so the model's input checks, written
    # with the outputs at their rated load, no longer depend on that load.
    set figures {}
    dict for {port direction} $samples {
        if {$direction eq "output" && [dict exists $conditions $port]} {
            set_load [lindex [dict get $conditions $port] 1] [get_ports $port]
        }
    }
    dict for {port direction} $samples {
        if {$direction ne "input" || [dict exists $untimed $port]} continue
        set condition [dict get $conditions $port]
        set late [find_timing_paths -from [get_ports $port] -path_delay max]
        set early [find_timing_paths -from [get_ports $port] -path_delay min]
        if {![llength $late] || ![llength $early]} {
            dict set figures $port [list "none $port no path to a register"]
            continue
        }
        dict set figures $port [list \
            [format "setup %s %.3f %s" $port [expr {$period - [worst_slack $late]}] $condition] \
            [format "hold %s %.3f %s" $port [expr {-[worst_slack $early]}] $condition]]
    }

    dict for {port direction} $samples {
        if {$direction ne "output" || [dict exists $untimed $port]} continue
        set condition [dict get $conditions $port]
        set late [find_timing_paths -to [get_ports $port] -path_delay max]
        set early [find_timing_paths -to [get_ports $port] -path_delay min]
        if {![llength $late] || ![llength $early]} {
            dict set figures $port [list "none $port no path from a register"]
            continue
        }
        set late_arrival [tcl::mathfunc::max {*}[lmap end $late { get_property $end arrival }]]
        set early_arrival [tcl::mathfunc::min {*}[lmap end $early { get_property $end arrival }]]
        dict set figures $port [list \
            [format "late %s %.3f %s" $port $late_arrival $condition] \
            [format "early %s %.3f %s" $port $early_arrival $condition]]
    }

    set lines [list "view $view_lib" "corner $corner" "period $period" "clock_slew [lindex $clock_slews 0]"]
    dict for {port direction} $samples {
        if {[dict exists $untimed $port]} {
            lappend lines "none $port [dict get $untimed $port]"
        } else {
            lappend lines {*}[dict get $figures $port]
        }
    }
    set channel [open [file join $report_dir block_timing_$corner.txt] w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    exit
}

# ============================================================================
# Reading
# ============================================================================

foreach lib $tech(libs,slow) {
    read_liberty $lib
}
read_db $::env(FLOW_CHECK_DB)
set lef_file $::env(FLOW_VIEW_LEF)
read_lef $lef_file
dict for {corner path} $lib_files {
    read_liberty $path
}
set cases [expr {[info exists ::env(FLOW_CHECK_CASE)] ? $::env(FLOW_CHECK_CASE) : ""}]
foreach case $cases {
    source $case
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

line "Hand-off views of $view_cell read back"
line
figure "layout" $::env(FLOW_CHECK_DB)
figure "abstract" $lef_file
dict for {corner path} $lib_files {
    figure "$corner timing model" $path
}
foreach case $cases {
    figure "bad-input case" $case
}

# ============================================================================
# Abstract
# ============================================================================

line
line "1 Abstract"
set master [[ord::get_db] findMaster $view_cell]
if {$master eq "NULL"} {
    verdict "LEF block" 0 "no macro $view_cell in $lef_file"
} else {
    set width  [$master getWidth]
    set height [$master getHeight]
    set size_ok [expr {$width == [$die dx] && $height == [$die dy]}]
    figure "size (um)" [format "%.3f x %.3f" [microns $width] [microns $height]]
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

    # Pin edges and layers of the Boxfish-MTE design plan, section 7.2, with
    # the centre and end spans of the floorplan. Every shape of a pin is held
    # to its group's edge.
    set mid_y        [expr {$height / 2.0}]
    set centre_reach [dbu [expr {$block(pin_centre_span) / 2.0}]]
    set end_reach    [dbu [expr {$block(pin_corner_gap) + $block(pin_scan_span)}]]
    set misplaced {}
    set edges {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies $mterm
            continue
        }
        switch -glob -- $name {
            sc0_*           { set wanted east_north }
            sc1_*           { set wanted east_south }
            clk - rst_n     { set wanted west_centre }
            scan_*          { set wanted west_end }
            ing_* - egr_*   { set wanted west }
            default         { set wanted unlisted }
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                if {[$box xMin] == 0} {
                    set edge west
                } elseif {[$box xMax] == $width} {
                    set edge [expr {$y >= $mid_y ? "east_north" : "east_south"}]
                } else {
                    set edge inside
                }
                switch -- $wanted {
                    west_centre { set placed [expr {$edge eq "west" && abs($y - $mid_y) <= $centre_reach}] }
                    west_end    { set placed [expr {$edge eq "west" && ($y <= $end_reach || $y >= $height - $end_reach)}] }
                    default     { set placed [expr {$edge eq $wanted}] }
                }
                if {!$placed} {
                    lappend misplaced [format "%s at x %.3f y %.3f, %s edge, not %s" $name \
                        [microns [$box xMin]] [microns $y] $edge $wanted]
                }
                if {$layer ni $block(pin_layers_h)} {
                    lappend misplaced "$name on $layer, not [join $block(pin_layers_h) { or }]"
                }
                dict incr edges $edge
            }
        }
    }
    figure "pin shapes by edge" $edges
    foreach text [lrange $misplaced 0 3] {
        figure "shape astray" $text
    }
    if {[llength $misplaced]} {
        verdict "LEF pin sides" 0 "[llength $misplaced] shapes astray, first [lindex $misplaced 0]"
    } else {
        verdict "LEF pin sides" 1 "every signal pin on its edge, on [join $block(pin_layers_h) { or }]"
    }

    # Supply pins are the M9 straps (Boxfish-MTE design plan, section 8).
    set supply_layer M9
    set supply_faults {}
    set straps {}
    foreach {net type} [list $block(power_net) POWER $block(ground_net) GROUND] {
        set mterm [$master findMTerm $net]
        if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
            lappend supply_faults "no $type pin $net"
            continue
        }
        set count 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                incr count
                set layer [[$box getTechLayer] getName]
                if {$layer ne $supply_layer} { lappend supply_faults "$net has a shape on $layer" }
            }
        }
        if {!$count} { lappend supply_faults "$net has no shape" }
        lappend straps "$net $count"
    }
    foreach mterm $supplies {
        if {[$mterm getName] ni [list $block(power_net) $block(ground_net)]} {
            lappend supply_faults "supply pin [$mterm getName] that the grid lacks"
        }
    }
    figure "supply shapes" [join $straps ", "]
    if {[llength $supply_faults]} {
        verdict "LEF supply pins" 0 "[llength $supply_faults] faults, first [lindex $supply_faults 0]"
    } else {
        verdict "LEF supply pins" 1 "$block(power_net) and $block(ground_net), every shape on $supply_layer"
    }

    # Free M7 tracks in the band, with the LEF's own obstructions alone
    set band [abstract_band $master]
    if {![llength $band]} {
        verdict "LEF M7 band" 0 "the layout has no $block(top_signal_layer) blockage to place the band"
    } else {
        set free   [dict get $band free]
        set total  [dict get $band total]
        set needed [expr {int(ceil($total * $block(band_share)))}]
        figure "free M7 tracks in band" "$free of $total (needed $needed)"
        verdict "LEF M7 band" [expr {$free >= $needed}] "$free free tracks, needed $needed"
    }
}

# ============================================================================
# Timing models
# ============================================================================

line
line "2 Timing models (clock-to-output in ps, worst output)"
set outputs [outputs]
set inputs  [timed_inputs]
set untimed {}
foreach bterm [$db_block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] eq "INPUT" && $name ne "clk" && $name ni $inputs} { lappend untimed $name }
}
figure "inputs without checks" "[llength $untimed] ([join $untimed {, }])"

set models {}
dict for {corner path} $lib_files {
    set model [read_model $path]
    dict set models $corner $model
    set library ${view_cell}_$corner
    set cell [get_lib_cells -quiet $library/$view_cell]
    set pins [dict get $model pins]

    set late {}
    set early {}
    foreach name $outputs {
        foreach side {late early} {
            set tables [arc_tables $model $name $side]
            if {[llength $tables]} {
                lappend $side [tcl::mathfunc::max {*}[lmap table $tables { dict get $table value }]]
            }
        }
    }
    if {[llength $late] && [llength $early]} {
        figure "$corner late, early" [format "%.1f, %.1f" [tcl::mathfunc::max {*}$late] [tcl::mathfunc::max {*}$early]]
    }

    set lacking [missing_from $signal_ports [dict keys $pins]]
    if {$cell eq ""} {
        verdict "$corner model" 0 "no cell $view_cell in library $library"
    } elseif {[llength $lacking]} {
        verdict "$corner model" 0 "[llength $lacking] of [llength $signal_ports] ports without a pin, first [lindex $lacking 0]"
    } else {
        verdict "$corner model" 1 "read, a pin for every port"
    }

    set clock_ok [expr {[dict exists $pins clk direction] && [dict get $pins clk direction] eq "input"
        && [dict get $pins clk clock]}]
    verdict "$corner clock pin" $clock_ok [expr {$clock_ok ? "clk, an input marked as clock" : "clk is missing or not marked as clock"}]

    # Ports without a pin fail above, and are left out below.
    set modelled [missing_from $signal_ports $lacking]
    set no_cap [lmap name $modelled {
        if {[dict exists $pins $name capacitance]} continue
        set name
    }]
    if {[llength $no_cap]} {
        verdict "$corner pin caps" 0 "[llength $no_cap] of [llength $modelled] ports without capacitance, first [lindex $no_cap 0]"
    } else {
        verdict "$corner pin caps" 1 "capacitance on all [llength $modelled] ports"
    }

    set no_arc {}
    foreach name [missing_from $inputs $lacking] {
        foreach kind {setup hold} {
            if {[model_figure $model $name $kind] eq ""} { lappend no_arc "$name $kind" }
        }
    }
    foreach name [missing_from $outputs $lacking] {
        foreach kind {late early} {
            if {[model_figure $model $name $kind] eq ""} { lappend no_arc "$name $kind clock-to-output" }
        }
    }
    if {[llength $no_arc]} {
        verdict "$corner arcs" 0 "[llength $no_arc] of [expr {2 * ([llength $inputs] + [llength $outputs])}] arcs missing, first [lindex $no_arc 0]"
    } else {
        verdict "$corner arcs" 1 "setup and hold at [llength $inputs] inputs, clock-to-output at [llength $outputs] outputs"
    }

    verdict "$corner estimate mark" [dict get $model mark] \
        [expr {[dict get $model mark] ? "marked as an estimate near its top" : "no estimate mark in its first lines"}]
}

# The fast view must be faster at every output, early and late, or a top
# level timed on it would pass hold on the slow corner's clock-to-output.
if {[dict exists $models slow] && [dict exists $models fast]} {
    set slower {}
    set compared 0
    foreach name $outputs {
        foreach side {late early} {
            set fast_tables [arc_tables [dict get $models fast] $name $side]
            set slow_tables [arc_tables [dict get $models slow] $name $side]
            if {![llength $fast_tables] || ![llength $slow_tables]} continue
            incr compared
            set fast_time [tcl::mathfunc::max {*}[lmap table $fast_tables { dict get $table value }]]
            set slow_time [tcl::mathfunc::max {*}[lmap table $slow_tables { dict get $table value }]]
            if {$fast_time >= $slow_time} { lappend slower $name }
        }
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
# Port figures against the block
# ============================================================================

# The tolerance is about four times the largest difference measured on the
# ECO layout (0.54 ps, late clock-to-output at TT).
set tolerance 2.0

line
line "3 Port figures against the block timed alone (ps, first table point)"
figure "tolerance" [format "%.1f ps" $tolerance]
set samples [port_samples]
figure "ports compared at each corner" "[dict size $samples] ([join [dict keys $samples] {, }])"

set table_lines [list [format "%-8s %-22s %-6s %10s %10s %8s" corner port figure model block difference]]
dict for {corner path} $lib_files {
    set model [dict get $models $corner]
    set timing_file [file join $report_dir block_timing_$corner.txt]
    if {![file exists $timing_file]} {
        verdict "$corner port timing" 0 "no block timing, see block_timing_$corner.log"
        continue
    }
    set reference {}
    set timed_view ""
    set unread {}
    set channel [open $timing_file r]
    while {[gets $channel text] >= 0} {
        set fields [split [regsub -all {\s+} [string trim $text] " "] " "]
        lassign $fields kind port value
        switch -- $kind {
            view                        { set timed_view $port }
            corner - period - clock_slew {}
            setup - hold - late - early { dict set reference [list $port $kind] $value }
            none                        { dict set reference [list $port none] [join [lrange $fields 2 end]] }
            default                     { lappend unread $text }
        }
    }
    close $channel
    if {$timed_view ne $path} {
        verdict "$corner port timing" 0 "the block timing was made for '$timed_view'"
        continue
    }
    if {[llength $unread]} {
        verdict "$corner port timing" 0 "[llength $unread] lines of the block timing not read, first '[lindex $unread 0]'"
        continue
    }

    set misses {}
    set expected 0
    set worst 0.0
    set worst_port ""
    set compared 0
    dict for {port direction} $samples {
        if {[dict exists $reference [list $port none]]} {
            lappend misses "$port not timed: [dict get $reference [list $port none]]"
            continue
        }
        foreach kind [expr {$direction eq "input" ? {setup hold} : {late early}}] {
            incr expected
            set model_value [model_figure $model $port $kind]
            if {![dict exists $reference [list $port $kind]]} {
                lappend misses "$port $kind not timed"
                continue
            }
            set block_value [dict get $reference [list $port $kind]]
            if {$model_value eq ""} {
                lappend misses "$port $kind not in the model"
                continue
            }
            incr compared
            set difference [expr {$model_value - $block_value}]
            lappend table_lines [format "%-8s %-22s %-6s %10.2f %10.2f %8.2f" $corner $port $kind \
                $model_value $block_value $difference]
            if {abs($difference) > abs($worst)} {
                set worst $difference
                set worst_port "$port $kind"
            }
            if {abs($difference) > $tolerance} {
                lappend misses [format "%s %s %.1f against %.1f" $port $kind $model_value $block_value]
            }
        }
    }
    figure "$corner largest difference" [format "%.2f ps (%s), %d figures" $worst $worst_port $compared]
    if {[llength $misses]} {
        verdict "$corner port timing" 0 "[llength $misses] of $expected figures off, first [lindex $misses 0]"
    } else {
        verdict "$corner port timing" 1 "$compared figures within the tolerance"
    }
}
set channel [open [file join $report_dir port_timing.txt] w]
puts $channel [join $table_lines \n]
close $channel
figure "figures by port" [file join $report_dir port_timing.txt]

# ============================================================================
# Constraints
# ============================================================================

# Designs other than the views' cell that the constraints name
proc other_designs {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set others {}
    foreach {whole name} [regexp -all -line -inline {^\s*current_design\s+(\S+)} $text] {
        if {$name ne $::view_cell} { lappend others $name }
    }
    return $others
}

line
line "4 Constraints"
dict for {mode path} $::env(FLOW_VIEW_SDCS) {
    figure "$mode" $path
    if {![file exists $path]} {
        verdict "$mode SDC" 0 "not written"
    } elseif {[llength [set others [other_designs $path]]]} {
        verdict "$mode SDC" 0 "current_design [lindex $others 0], not $view_cell"
    } elseif {[catch {read_sdc -mode $mode $path} message]} {
        verdict "$mode SDC" 0 "read stopped: $message"
    } else {
        verdict "$mode SDC" 1 "read with the slow libraries"
    }
}

# ============================================================================
# Abstract against the held contract
# ============================================================================

# Items of contract lines by kind. Pins and supply nets are keyed by name,
# each with its shapes sorted.
proc contract_items {lines} {
    set items  [dict create units {} outline {} band {} pin {} supply {}]
    set counts {units 2 outline 3 band 5 pin 7 supply 7}
    set number 0
    foreach text $lines {
        incr number
        set text [string trim $text]
        if {$text eq "" || [string index $text 0] eq "#"} continue
        set fields [regexp -all -inline {\S+} $text]
        set kind [lindex $fields 0]
        switch -- $kind {
            units - outline { set first 1 }
            band            { set first 2 }
            pin - supply    { set first 3 }
            default         { set first 0 }
        }
        set whole [expr {$first > 0 && [llength $fields] == [dict get $counts $kind]}]
        foreach value [lrange $fields $first end] {
            if {![string is entier -strict $value]} { set whole 0 }
        }
        if {!$whole} {
            error "line $number not read: '$text'"
        }
        if {$kind in {pin supply}} {
            set name [lindex $fields 1]
            set shapes [expr {[dict exists $items $kind $name] ? [dict get $items $kind $name] : {}}]
            dict set items $kind $name [lsort [concat $shapes [list [lrange $fields 2 end]]]]
        } elseif {[llength [dict get $items $kind]]} {
            error "line $number is a second $kind line"
        } else {
            dict set items $kind [lrange $fields 1 end]
        }
    }
    return $items
}

# Differences of two keyed shape sets, in dictionary order of the names
proc shape_differences {held found} {
    set differences {}
    foreach name [lsort -dictionary -unique [concat [dict keys $held] [dict keys $found]]] {
        if {![dict exists $found $name]} {
            lappend differences "$name: held, not in the LEF"
        } elseif {![dict exists $held $name]} {
            lappend differences "$name: in the LEF, not held"
        } elseif {[dict get $held $name] ne [dict get $found $name]} {
            set held_shapes  [dict get $held $name]
            set found_shapes [dict get $found $name]
            set old [missing_from $held_shapes $found_shapes]
            set new [missing_from $found_shapes $held_shapes]
            set text "$name: held [expr {[llength $old] ? [lindex $old 0] : "-"}], now [expr {[llength $new] ? [lindex $new 0] : "-"}]"
            if {[llength $held_shapes] != [llength $found_shapes]} {
                append text ", [llength $held_shapes] shapes held, [llength $found_shapes] now"
            }
            lappend differences $text
        }
    }
    return $differences
}

proc shape_count {keyed} {
    set count 0
    dict for {name shapes} $keyed { incr count [llength $shapes] }
    return $count
}

line
line "5 Abstract against the held contract (database units)"

# The held contract must be read whole. A missing or damaged file fails
# every contract item.
set held {}
set held_fault ""
if {![info exists ::env(FLOW_VIEW_CONTRACT)] || $::env(FLOW_VIEW_CONTRACT) eq ""} {
    set held_fault "missing: no contract given"
} else {
    set contract_file $::env(FLOW_VIEW_CONTRACT)
    figure "contract" $contract_file
    if {![file exists $contract_file]} {
        set held_fault "missing: $contract_file"
    } elseif {[catch {
        set channel [open $contract_file r]
        set text [read $channel]
        close $channel
        set held [contract_items [split $text \n]]
    } message]} {
        set held_fault "unread: $contract_file, $message"
    } else {
        foreach kind {units outline band pin supply} {
            if {![llength [dict get $held $kind]]} {
                set held_fault "unread: $contract_file has no $kind line"
                break
            }
        }
    }
}

set found {}
if {$master ne "NULL"} {
    set found_lines [contract_lines $master]
    set found [contract_items $found_lines]
    write_contract [file join $report_dir abstract_contract.txt] $found_lines $lef_file
    figure "contract of this LEF" [file join $report_dir abstract_contract.txt]
}

if {$held_fault ne ""} {
    foreach item {outline pins {M7 band} supply} {
        verdict "contract $item" 0 $held_fault
    }
} elseif {$master eq "NULL"} {
    foreach item {outline pins {M7 band} supply} {
        verdict "contract $item" 0 "no macro $view_cell in $lef_file"
    }
} else {
    set held_outline  "[join [dict get $held outline] { x }] at [dict get $held units] per um"
    set found_outline "[join [dict get $found outline] { x }] at [dict get $found units] per um"
    figure "outline held" $held_outline
    if {$held_outline eq $found_outline} {
        verdict "contract outline" 1 "$found_outline, as held"
    } else {
        verdict "contract outline" 0 "held $held_outline, the LEF has $found_outline"
    }

    set held_band [dict get $held band]
    set found_band [dict get $found band]
    figure "M7 band held" "[lindex $held_band 0] x [lindex $held_band 1] to [lindex $held_band 2], [lindex $held_band 3] free tracks"
    if {![llength $found_band]} {
        verdict "contract M7 band" 0 "the layout has no $block(top_signal_layer) blockage to place the band"
    } elseif {$held_band eq $found_band} {
        verdict "contract M7 band" 1 "[lindex $found_band 3] free tracks in x [lindex $found_band 1] to [lindex $found_band 2], as held"
    } else {
        verdict "contract M7 band" 0 "held '$held_band', the LEF gives '$found_band' (layer, x span, free tracks)"
    }

    foreach {kind item} {pin pins supply supply} {
        set differences [shape_differences [dict get $held $kind] [dict get $found $kind]]
        set names [dict size [dict get $held $kind]]
        set shapes [shape_count [dict get $held $kind]]
        figure "$item held" "$names with $shapes shapes"
        foreach text [lrange $differences 0 3] {
            figure "$kind differs" $text
        }
        if {[llength $differences]} {
            verdict "contract $item" 0 "[llength $differences] names differ from the $names held, first [lindex $differences 0]"
        } else {
            verdict "contract $item" 1 "$names with $shapes shapes, each as held"
        }
    }
}

# ============================================================================
# Layout, netlist and wires against the signed-off files
# ============================================================================

# The comparison runs before this session and leaves its report whole or not
# at all. A report that is missing, or has a line or an item unread, fails
# the items concerned.
line
line "6 Layout, netlist and wires against the signed-off files"
set identity_items {gds "GDS as signed off" netlist "netlist as signed off" spef "SPEF as signed off"}
set identity_file [file join $report_dir views_identity.txt]
figure "comparison" $identity_file
set identity {}
set unread {}
if {[file exists $identity_file]} {
    set channel [open $identity_file r]
    while {[gets $channel text] >= 0} {
        if {[regexp {^compared (\w+) (\S+) (\S+)$} $text -> kind signed copy] && [dict exists $identity_items $kind]} {
            figure "$kind signed off" $signed
            figure "$kind view" $copy
        } elseif {[regexp {^(\w+) (PASS|FAIL) (.+)$} $text -> kind result detail] && [dict exists $identity_items $kind]} {
            dict set identity $kind [list [expr {$result eq "PASS"}] $detail]
        } else {
            lappend unread $text
        }
    }
    close $channel
}
dict for {kind item} $identity_items {
    if {![file exists $identity_file]} {
        verdict $item 0 "not compared, see views_identity.log"
    } elseif {[llength $unread]} {
        verdict $item 0 "[llength $unread] lines of the comparison not read, first '[lindex $unread 0]'"
    } elseif {![dict exists $identity $kind]} {
        verdict $item 0 "not in the comparison"
    } else {
        verdict $item {*}[dict get $identity $kind]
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
