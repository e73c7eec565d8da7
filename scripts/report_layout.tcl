# ============================================================================
# report_layout.tcl
# Vt mix, clock gating, arrival, floorplan and cell kinds
# ============================================================================

source flow/lib/common.tcl
source scripts/scenes.tcl

set started [clock seconds]

read_corner_views
read_db $::env(FLOW_CHECK_DB)
if {[info exists ::env(FLOW_CHECK_CASE)]} {
    source $::env(FLOW_CHECK_CASE)
}

set ::clock_tree_built 1
read_modes
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
    read_spef $::env(FLOW_SPEF)
    set parasitics "extracted ($::env(FLOW_SPEF))"
} else {
    set parasitics "estimated from placement"
}

set db_block [ord::get_db_block]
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

proc stats {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

set fill_masters [concat $tech(fill_cells) [string map {_L _SL} $tech(fill_cells)]]
set tap_masters  [list $tech(tap_cell) [string map {_L _SL} $tech(tap_cell)]]

line "Layout report of $block(top)"
line
figure "database" $::env(FLOW_CHECK_DB)
figure "parasitics" $parasitics
if {[info exists ::env(FLOW_CHECK_CASE)]} {
    figure "bad-input case" $::env(FLOW_CHECK_CASE)
}

# ============================================================================
# Vt mix
# ============================================================================

set vt_counts [dict create LVT 0 RVT 0 SLVT 0]
set unknown {}
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || $name in $tap_masters || $name in $fill_masters} continue
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    dict incr vt_counts [dict get {L LVT R RVT SL SLVT} $flavour]
}
set logic_cells [tcl::mathop::+ {*}[dict values $vt_counts]]
set slvt_share [expr {$logic_cells ? double([dict get $vt_counts SLVT]) / $logic_cells : 1.0}]

line
line "1 Vt mix (standard cells, fill, taps and macros left out)"
dict for {flavour count} $vt_counts {
    figure "$flavour instances" $count
}
figure "SLVT share" [format "%.4f (limit %.2f)" $slvt_share $block(slvt_max_share)]
if {[llength $unknown]} {
    figure "cells of no known Vt" "[llength $unknown], first [lindex $unknown 0]"
    verdict "Vt mix" 0 "[llength $unknown] cells of no known Vt"
} elseif {!$logic_cells} {
    verdict "Vt mix" 0 "no standard cells found"
} else {
    verdict "Vt mix" [expr {$slvt_share <= $block(slvt_max_share)}] \
        [format "SLVT share %.4f, limit %.2f" $slvt_share $block(slvt_max_share)]
}

# ============================================================================
# Clock gating
# ============================================================================

# Cell kinds come from the Liberty views and are kept by master name.
set master_kinds {}
proc master_kind {name} {
    if {![dict exists $::master_kinds $name]} {
        set kind other
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$cell eq ""} {
            set kind unknown
        } elseif {[get_property $cell is_clock_gate]} {
            set kind gate
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set kind repeater
        }
        dict set ::master_kinds $name $kind
    }
    dict get $::master_kinds $name
}

# Clock gates between a net and the clock port, nearest first. A net that is
# neither reached from the port nor driven by a gate, buffer or inverter
# raises an error naming its driver.
set net_gates {}
proc gates_above {net} {
    set key [$net getName]
    if {[dict exists $::net_gates $key]} {
        return [dict get $::net_gates $key]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        if {![llength [$net getBTerms]]} {
            error "clock net $key has no driver"
        }
        set gates {}
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch [master_kind $master] {
            gate {
                set input [[$inst findITerm CLK] getNet]
                if {$input eq "NULL"} {
                    error "clock gate [$inst getName] has no clock net"
                }
                set gates [concat [list [$inst getName]] [gates_above $input]]
            }
            repeater {
                set input NULL
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
                }
                if {$input eq "NULL"} {
                    error "clock repeater [$inst getName] has no input"
                }
                set gates [gates_above [$input getNet]]
            }
            default {
                error "clock net $key is driven by [$inst getName] ($master)"
            }
        }
    }
    dict set ::net_gates $key $gates
    return $gates
}

# Registers are the edge-triggered cells other than the macros. Their clock
# pins are kept as timing pins for the arrivals below.
set register_pins {}
set gate_loads {}
set reached {}
set unit_counts {}
set gated 0
set trace_errors {}
foreach inst [$db_block getInsts] {
    if {[master_kind [[$inst getMaster] getName]] eq "gate"} {
        dict set gate_loads [$inst getName] 0
        dict set reached [$inst getName] 0
    }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$db_block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL"} {
        lappend trace_errors "no layout instance for [get_full_name $pin]"
        continue
    }
    if {[[$inst getMaster] isBlock]} continue
    lappend register_pins $pin
    set unit [lindex [split [$inst getName] .] 0]
    if {[regexp {^spare_\d+_} $unit]} {
        set unit "(spares)"
    } elseif {$unit eq [$inst getName]} {
        set unit "(top level)"
    }
    dict incr unit_counts "$unit registers"
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    if {$net eq "NULL"} {
        lappend trace_errors "register [$inst getName] has no clock net"
        continue
    }
    if {[catch {gates_above $net} gates]} {
        lappend trace_errors $gates
        continue
    }
    if {[llength $gates]} {
        incr gated
        dict incr unit_counts "$unit gated"
        dict incr gate_loads [lindex $gates 0]
        foreach gate $gates { dict incr reached $gate }
    }
}

set registers [llength $register_pins]
set gate_count [dict size $gate_loads]
set idle_gates [lmap {gate count} $reached { if {$count} continue; set gate }]
set loads [lmap {gate count} $gate_loads { if {!$count} continue; set count }]

line
line "2 Clock gating"
figure "registers" $registers
figure "registers behind a clock gate" $gated
figure "coverage" [format "%.4f" [expr {$registers ? double($gated) / $registers : 0.0}]]
figure "clock gates" $gate_count
if {[llength $loads]} {
    lassign [stats $loads] least mean most
    figure "registers per gate (min mean max)" [format "%d %.1f %d" $least $mean $most]
    lassign [lrange [lsort -integer -stride 2 -index 1 $gate_loads] end-1 end] busiest count
    figure "gate with the most registers" "$busiest ($count)"
}
line
line [format "  %-24s %10s %10s %8s" "unit" "registers" "gated" "share"]
foreach unit [lsort -unique [lmap {key count} $unit_counts { lindex $key 0 }]] {
    set total [dict get $unit_counts "$unit registers"]
    set behind [expr {[dict exists $unit_counts "$unit gated"] ? [dict get $unit_counts "$unit gated"] : 0}]
    line [format "  %-24s %10d %10d %8.3f" $unit $total $behind [expr {double($behind) / $total}]]
}
if {[llength $trace_errors]} {
    figure "clock paths not traced" "[llength $trace_errors], first: [lindex $trace_errors 0]"
    verdict "clock gating" 0 "[llength $trace_errors] of $registers register clocks not traced"
} elseif {!$registers || !$gated} {
    verdict "clock gating" 0 "no register behind a clock gate"
} elseif {[llength $idle_gates]} {
    figure "gates that reach no register" "[llength $idle_gates], first [lindex $idle_gates 0]"
    verdict "clock gating" 0 "[llength $idle_gates] clock gates reach no register"
} else {
    verdict "clock gating" 1 "$gated of $registers registers behind $gate_count gates"
}

# ============================================================================
# Clock arrival
# ============================================================================

# Arrival of the rising edge of core_clk in func mode, midway between early
# and late, so that the OCV derates cancel.
set arrival_clock core_clk
proc rise_arrival {scene pin} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
    set pattern "\\($::arrival_clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)"
    if {![regexp $pattern $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

set macro_pins {}
foreach macro $block(macros) {
    foreach cell [get_cells -hierarchical -filter "ref_name == $macro"] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
                lappend macro_pins $pin
            }
        }
    }
}

line
line "3 Clock arrival in func mode (ps)"
set missing 0
foreach scene {func_slow func_fast} {
    set arrivals {}
    foreach pin $register_pins {
        set time [rise_arrival $scene $pin]
        if {$time eq ""} { incr missing; continue }
        dict set arrivals [get_full_name $pin] $time
    }
    set values [dict values $arrivals]
    line
    line "  $scene"
    if {![llength $values]} continue
    lassign [stats $values] earliest mean latest
    set order [lsort -real -stride 2 -index 1 $arrivals]
    figure "registers (min mean max)" [format "%.1f %.1f %.1f" $earliest $mean $latest]
    figure "register skew (max - min)" [format "%.1f" [expr {$latest - $earliest}]]
    figure "earliest register" [lindex $order 0]
    figure "latest register" [lindex $order end-1]
    line
    line [format "  %-52s %8s %8s" "macro clock pin" "arrival" "offset"]
    set macro_times {}
    foreach pin $macro_pins {
        set time [rise_arrival $scene $pin]
        if {$time eq ""} { incr missing; continue }
        lappend macro_times $time
        line [format "  %-52s %8.1f %+8.1f" [get_full_name $pin] $time [expr {$time - $mean}]]
    }
    if {[llength $macro_times]} {
        line
        lassign [stats $macro_times] earliest mean_macro latest
        figure "macros (min mean max)" [format "%.1f %.1f %.1f" $earliest $mean_macro $latest]
        figure "macros from the register mean" [format "%+.1f to %+.1f, mean %+.1f" \
            [expr {$earliest - $mean}] [expr {$latest - $mean}] [expr {$mean_macro - $mean}]]
    }
}
line
line "  The design plan sets no figure for skew or insertion delay, so these are reported only."
if {!$registers || ![llength $macro_pins]} {
    verdict "clock arrival" 0 "found $registers register and [llength $macro_pins] macro clock pins"
} elseif {$missing} {
    verdict "clock arrival" 0 "$missing arrivals of $arrival_clock missing, counted over pins and corners"
} else {
    verdict "clock arrival" 1 "all $registers register and [llength $macro_pins] macro clock pins timed at both corners"
}

# ============================================================================
# Floorplan
# ============================================================================

set die  [$db_block getDieArea]
set core [$db_block getCoreArea]

line
line "4 Floorplan on this layout"

# Utilization, fill left out
set cell_area 0.0
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_masters} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$cell_area / ([microns [$core dx]] * [microns [$core dy]])}]
figure "utilization, fill left out" [format "%.4f (%.2f to %.2f)" $utilization \
    [expr {$block(utilization) - 0.01}] $block(utilization_limit)]
verdict "utilization" [expr {$utilization >= $block(utilization) - 0.01 && $utilization <= $block(utilization_limit)}] \
    [format "%.4f" $utilization]

# Macro orientation
set turned {}
foreach inst [instances_of $block(staging_macro)] {
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        lappend turned "[$inst getName] has no bank"
        continue
    }
    set wanted [expr {$bank == 0 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $wanted} { lappend turned "[$inst getName] is [$inst getOrient]" }
}
foreach inst [instances_of $block(descriptor_macro)] {
    if {[$inst getOrient] ne "MY"} { lappend turned "[$inst getName] is [$inst getOrient]" }
}
set macro_count [expr {[llength [instances_of $block(staging_macro)]] + [llength [instances_of $block(descriptor_macro)]]}]
set planned [expr {$block(bank_columns) * $block(macros_per_column) + 1}]
figure "macros" "$macro_count (planned $planned)"
verdict "macro orientation" [expr {$macro_count == $planned && ![llength $turned]}] \
    [expr {[llength $turned] ? [lindex $turned 0] : "$macro_count macros as planned"}]

# Pin sides and layers
set misplaced {}
set sides {}
set mid_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach bterm [$db_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name has no pin"
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set box [$shape getBox]
    set side other
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side [expr {[$box yCenter] >= $mid_y ? "east_north" : "east_south"}]
    }
    if {[string match sc0_* $name]} {
        set wanted east_north
    } elseif {[string match sc1_* $name]} {
        set wanted east_south
    } else {
        set wanted west
    }
    if {$side ne $wanted} { lappend misplaced "$name is on $side" }
    if {[[$shape getTechLayer] getName] ni $block(pin_layers_h)} {
        lappend misplaced "$name is on [[$shape getTechLayer] getName]"
    }
    dict incr sides $side
}
figure "pins by side" $sides
verdict "pin sides" [expr {[dict size $sides] && ![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] pins astray, first [lindex $misplaced 0]" : "every pin on its edge and layer"}]

# Free M7 tracks in the band
set band {}
foreach obstruction [$db_block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $block(top_signal_layer)
        && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        set band [list [$box xMin] [$box xMax]]
    }
}
if {![llength $band]} {
    verdict "M7 band" 0 "no $block(top_signal_layer) blockage spans the die"
} else {
    lassign [band_tracks {*}$band] total inside free
    set needed [expr {int(ceil($total * $block(band_share)))}]
    figure "band (um)" [format "%.3f to %.3f" [microns [lindex $band 0]] [microns [lindex $band 1]]]
    figure "free M7 tracks in band" "$free of $total, $inside in the band (needed $needed)"
    verdict "M7 band" [expr {$free >= $needed}] "$free free tracks, needed $needed"
}

# ============================================================================
# Placed cells by kind
# ============================================================================

# A cell takes the first kind whose master and name patterns both match, so
# the order matters. A tie cell that repair adds is named after its load and
# must be caught before the synthesized logic.
set synthesized_name {^(_\d+_|u_.*)$}
set cell_kinds [list \
    macros                     "^([join $block(macros) |])\$"  {}                              other \
    "fill and decap"           "^([join $fill_masters |])\$"   {}                              other \
    taps                       "^([join $tap_masters |])\$"    {}                              other \
    "spare cells"              {}                              {^spare_\d+_[a-z0-9]+$}         spare \
    "tie cells"                {^TIE(HI|LO)}                   {^_\d+_$}                       synthesis \
    "clock gates"              {^ICG}                          $synthesized_name               synthesis \
    "flops"                    {^SDFH}                         $synthesized_name               synthesis \
    "tie cells"                {^TIE(HI|LO)}                   {}                              layout \
    "macro clock buffers"      {}                              {^clkbuf_macro_\d+$}            layout \
    "clock tree buffers"       {}                              {^clkbuf_}                      layout \
    "scan_en tree"             {}                              {^scan_en_tree_\d+_\d+_buffer$} layout \
    "scan port buffers"        {}                              {^scan_(in|out)_buffer_\d+$}    layout \
    "output port drivers"      {}                              {^port_driver_}                 layout \
    "input port buffers"       {}                              {^port_buffer_}                 layout \
    "electrical repair"        {}                              {^load_slew\d+$}                layout \
    "setup repair"             {}                              {^rebuffer\d+$}                 layout \
    "setup remapping"          {}                              {^remap\d+$}                    layout \
    "hold repair"              {}                              {^hold\d+$}                     layout \
    "logic"                    {}                              $synthesized_name               synthesis \
]

set kind_counts {}
set subtotals {}
foreach {kind master_pattern name_pattern origin} $cell_kinds {
    dict set kind_counts "$origin,$kind" 0
}
set unclassified {}
set placed [$db_block getInsts]
foreach inst $placed {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set found ""
    foreach {kind master_pattern name_pattern origin} $cell_kinds {
        if {$master_pattern ne "" && ![regexp $master_pattern $master]} continue
        if {$name_pattern ne "" && ![regexp $name_pattern $name]} continue
        set found "$origin,$kind"
        break
    }
    if {$found eq ""} {
        lappend unclassified "$name ($master)"
    } else {
        dict incr kind_counts $found
    }
}

line
line "5 Placed cells by kind"
line
line [format "  %-36s %10s" "kind" "cells"]
set counted 0
foreach {origin title} {synthesis "from synthesis" layout "added in layout" spare "spare cells" other "taps, fill and macros"} {
    line "  $title"
    set subtotal 0
    dict for {key count} $kind_counts {
        lassign [split $key ,] kind_origin kind
        if {$kind_origin ne $origin} continue
        line [format "    %-34s %10d" $kind $count]
        incr subtotal $count
    }
    line [format "  %-36s %10d" "subtotal" $subtotal]
    line
    dict set subtotals $origin $subtotal
    incr counted $subtotal
}
line [format "  %-36s %10d" "unclassified" [llength $unclassified]]
incr counted [llength $unclassified]
line [format "  %-36s %10d" "sum of the kinds" $counted]
line [format "  %-36s %10d" "placed instances" [llength $placed]]
line [format "  %-36s %10d" "without taps, fill and macros" \
    [expr {[dict get $subtotals synthesis] + [dict get $subtotals layout] + [dict get $subtotals spare]}]]
line [format "  %-36s %10d" "the same without spare cells" \
    [expr {[dict get $subtotals synthesis] + [dict get $subtotals layout]}]]
if {[llength $unclassified]} {
    figure "first unclassified" [lindex $unclassified 0]
    verdict "cell kinds" 0 "[llength $unclassified] placed cells of no kind, first [lindex $unclassified 0]"
} elseif {$counted != [llength $placed]} {
    verdict "cell kinds" 0 "kinds sum to $counted of [llength $placed] placed cells"
} else {
    verdict "cell kinds" 1 "every one of [llength $placed] placed cells in one kind"
}

# ============================================================================
# Spare cells
# ============================================================================

# A group is complete when it holds every kind of the set-up. A gate is
# unused while its output drives no net, a flop while D is on its group's
# tie net. Distances are Manhattan, from each placed standard cell to the
# centre of the nearest group.
set spare_kinds [dict keys $block(spare_kinds)]
set groups {}
set kind_use {}
foreach kind $spare_kinds { dict set kind_use $kind [list 0 0] }
set spare_errors {}
foreach inst [$db_block getInsts] {
    if {![regexp {^(spare_\d+)_([a-z0-9]+)$} [$inst getName] -> group kind]} continue
    if {![dict exists $block(spare_kinds) $kind]} {
        lappend spare_errors "[$inst getName] is of no spare kind"
        continue
    }
    if {[[$inst getMaster] getName] ne [dict get $block(spare_kinds) $kind]} {
        lappend spare_errors "[$inst getName] is [[$inst getMaster] getName]"
    }
    dict lappend groups $group $inst
    if {$kind eq "flop"} {
        set used [expr {[[[$inst findITerm D] getNet] getName] ne "${group}_low"}]
    } elseif {$kind in {tielo tiehi}} {
        set used 0
    } else {
        set output ""
        foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output $iterm } }
        set used [expr {[$output getNet] ne "NULL"}]
    }
    lassign [dict get $kind_use $kind] unused taken
    dict set kind_use $kind [expr {$used ? [list $unused [incr taken]] : [list [incr unused] $taken]}]
}

set incomplete {}
set centres {}
dict for {group insts} $groups {
    set kinds [lmap inst $insts { regsub {^spare_\d+_} [$inst getName] {} }]
    foreach kind $spare_kinds {
        if {$kind ni $kinds} { lappend incomplete "$group has no $kind" }
    }
    set x_low Inf; set y_low Inf; set x_high -Inf; set y_high -Inf
    foreach inst $insts {
        set box [$inst getBBox]
        set x_low [expr {min($x_low, [$box xMin])}]
        set y_low [expr {min($y_low, [$box yMin])}]
        set x_high [expr {max($x_high, [$box xMax])}]
        set y_high [expr {max($y_high, [$box yMax])}]
    }
    lappend centres [list $group [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]]
}
set numbers [lsort -integer [lmap group [dict keys $groups] { scan [string range $group 6 end] %d }]]
if {[llength $numbers]} {
    for {set number 0} {$number <= [lindex $numbers end]} {incr number} {
        if {$number ni $numbers} { lappend incomplete [format "spare_%02d is missing" $number] }
    }
}

# Farthest placed standard cell from any group
set farthest 0
set farthest_cell ""
if {[llength $centres]} {
    foreach inst $placed {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || $name in $tap_masters || $name in $fill_masters} continue
        if {[string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        set nearest Inf
        foreach centre $centres {
            set distance [expr {abs($x - [lindex $centre 1]) + abs($y - [lindex $centre 2])}]
            if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_cell [$inst getName]
        }
    }
}
set farthest_um [microns $farthest]

# Spare flops on the chains, the scan_en tree and an ungated clock
set flop_errors {}
set enable_port_net [[$db_block findBTerm $block(scan_enable)] getNet]
dict for {group insts} $groups {
    foreach inst $insts {
        if {![string match *_flop [$inst getName]]} continue
        foreach pin {SI QN SE CLK} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} { lappend flop_errors "[$inst getName]/$pin is open" }
        }
        # The enable reaches the port through the tree's buffers and any
        # buffers or pairs of inverters that repair put on the tree's nets,
        # and it passes at least one buffer of the tree unless the port
        # drives it
        set enable [[$inst findITerm SE] getNet]
        set on_tree 0
        set through_tree 0
        set inverted 0
        for {set step 0} {$enable ne "NULL" && $step < 64} {incr step} {
            if {$enable eq $enable_port_net} {
                set on_tree [expr {!$inverted && ($through_tree || $step == 0)}]
                break
            }
            set driver [$enable getFirstOutput]
            if {$driver eq "NULL"} break
            set source [$driver getInst]
            set master [[$source getMaster] getName]
            if {[string match "$block(scan_enable)_tree_*" [$source getName]]} { set through_tree 1 }
            if {[regexp {^INV} $master]} {
                set inverted [expr {!$inverted}]
            } elseif {![regexp {^(BUF|HB)} $master]} {
                break
            }
            set enable [[$source findITerm A] getNet]
        }
        if {$enable ne "NULL" && !$on_tree} {
            lappend flop_errors "[$inst getName]/SE is not on the $block(scan_enable) tree"
        }
        set clock [[$inst findITerm CLK] getNet]
        if {$clock ne "NULL"} {
            if {[catch {gates_above $clock} gates]} {
                lappend flop_errors "[$inst getName]/CLK: $gates"
            } elseif {[llength $gates]} {
                lappend flop_errors "[$inst getName]/CLK is behind [lindex $gates 0]"
            }
        }
    }
}

# Chain lengths, from scan_in through SI and QN and any buffers
proc next_on_chain {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return ""
}
set chain_lengths {}
set chained_spares 0
for {set chain 0} {$chain < $block(scan_chains)} {incr chain} {
    set net [[$db_block findBTerm "$block(scan_in)\[$chain\]"] getNet]
    set length 0
    while {$net ne "NULL" && $length <= [llength $placed]} {
        set flop [next_on_chain $net]
        if {$flop eq ""} break
        incr length
        if {[string match spare_*_flop [$flop getName]]} { incr chained_spares }
        set net [[$flop findITerm QN] getNet]
    }
    lappend chain_lengths $length
}
set spare_flops [lindex [dict get $kind_use flop] 0]
incr spare_flops [lindex [dict get $kind_use flop] 1]
if {$chained_spares != $spare_flops} {
    lappend flop_errors "$chained_spares of $spare_flops spare flops on the chains"
}

line
line "6 Spare cells"
figure "groups" [dict size $groups]
figure "reach (um)" [format %.1f $block(spare_reach)]
figure "farthest cell from a group (um)" [format "%.1f (%s)" $farthest_um $farthest_cell]
figure "scan chains (flops)" [join $chain_lengths ", "]
figure "spare flops on the chains" "$chained_spares of $spare_flops"
line
line [format "  %-12s %-24s %8s %8s" "kind" "master" "unused" "used"]
set total_unused 0
set total_used 0
foreach kind $spare_kinds {
    lassign [dict get $kind_use $kind] unused taken
    line [format "  %-12s %-24s %8d %8d" $kind [dict get $block(spare_kinds) $kind] $unused $taken]
    incr total_unused $unused
    incr total_used $taken
}
line [format "  %-12s %-24s %8d %8d" "total" "" $total_unused $total_used]

if {![dict size $groups]} {
    verdict "spare cells" 0 "no spare cells"
} elseif {[llength $incomplete] || [llength $spare_errors]} {
    set first [lindex [concat $incomplete $spare_errors] 0]
    verdict "spare cells" 0 "[expr {[llength $incomplete] + [llength $spare_errors]}] faults, first: $first"
} else {
    verdict "spare cells" 1 "[dict size $groups] complete groups, $total_unused cells unused"
}
verdict "spare reach" [expr {[dict size $groups] && $farthest_um <= $block(spare_reach)}] \
    [format "farthest cell %.1f um from a group, reach %.1f um" $farthest_um $block(spare_reach)]
if {[llength $flop_errors]} {
    verdict "spare flops" 0 "[llength $flop_errors] faults, first: [lindex $flop_errors 0]"
} else {
    verdict "spare flops" 1 "$chained_spares on the chains, on the $block(scan_enable) tree and ungated clocks"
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

set channel [open [file join $report_dir layout.txt] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failed} {
    exit 1
}
