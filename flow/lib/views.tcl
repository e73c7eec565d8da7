# ============================================================================
# views.tcl
# Hand-off abstract, constraints and timing views of the block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source scripts/scenes.tcl

# One session for each view. A timing model written with both corners loaded
# takes the slow clock-to-output into the fast view and hides hold misses at
# the top level.
set view $::env(FLOW_VIEW)
set cell $::env(FLOW_VIEW_CELL)
set base [file join $flow_out $cell]

# $text with each line that matches pattern rewritten, and exactly the
# expected number of such lines
proc rename_lines {text pattern replacement expected what} {
    set count [regsub -all -line $pattern $text $replacement text]
    if {$count != $expected} {
        error "views: $count $what lines, expected $expected"
    }
    return $text
}

# ============================================================================
# Abstract
# ============================================================================

# The M7 band is a routing blockage of the block's own, so it is taken out
# before the abstract is written. The top level then sees the band's tracks
# free, with only the fixed supply pads on M7 in it.
if {$view eq "lef"} {
    read_lef $tech(tech_lef)
    foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
        read_lef $lef
    }
    read_db $::env(FLOW_IN)
    set db_block [ord::get_db_block]
    set die [$db_block getDieArea]
    set removed 0
    foreach obstruction [$db_block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $block(top_signal_layer)
            && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    if {$removed != 1} {
        error "views: found $removed $block(top_signal_layer) blockages across the die, expected the band alone"
    }
    write_abstract_lef $base.lef

    # The writer names the macro after the layout's top, so the macro, its
    # GDS cell and its end are renamed to the views' cell.
    set channel [open $base.lef r]
    set text [read $channel]
    close $channel
    set text [rename_lines $text "^MACRO $block(top)\$" "MACRO $cell" 1 MACRO]
    set text [rename_lines $text "^(\[ \t\]+FOREIGN) $block(top)( .*)?\$" "\\1 $cell\\2" 1 FOREIGN]
    set text [rename_lines $text "^END $block(top)\$" "END $cell" 1 "macro END"]
    set channel [open $base.lef w]
    puts -nonewline $channel $text
    close $channel
    puts "views: abstract of $cell written without the $block(top_signal_layer) band blockage"
    exit
}

# ============================================================================
# Constraints
# ============================================================================

# Both modes as the block is timed, with the port budgets' reference
# register found again on the extracted wires.
if {$view eq "sdc"} {
    read_corner_views
    read_db $::env(FLOW_IN)
    set ::clock_tree_built 1
    read_modes
    read_spef $::env(FLOW_SPEF)

    # The writer names the library of the first corner read (FF) in every
    # set_driving_cell. The name is dropped, so that the driver is found in
    # whichever corner's libraries the reader has loaded.
    foreach {mode sdc} [list func $::env(FLOW_SDC) scan_shift $::env(FLOW_SCAN_SDC)] {
        read_sdc -mode $mode $sdc
        set path [file join $flow_out ${cell}_$mode.sdc]
        write_sdc -mode $mode $path
        set channel [open $path r]
        set text [read $channel]
        close $channel
        set text [regsub -all {(set_driving_cell) -library \S+} $text {\1}]
        set text [rename_lines $text {^current_design \S+$} "current_design $cell" 1 current_design]
        set channel [open $path w]
        puts -nonewline $channel $text
        close $channel
    }
    puts "views: constraints of $cell written"
    exit
}

# ============================================================================
# Timing model
# ============================================================================

# The SDC here has no set_driving_cell, because the model would count the
# driver of the clock port into every arc. It has no on-chip variation
# derate either, because the writer applies a derate to the setup and hold
# checks but not to clock-to-output. The model is written nominal, for the
# top level to derate as a whole.
read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $lef
}
foreach lib $tech(libs,$view) {
    read_liberty $lib
}
read_db $::env(FLOW_IN)
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEW_SDC)

set lib_file ${base}_$view.lib
write_timing_model -library_name ${cell}_$view -cell_name $cell $lib_file

# Estimate mark
set channel [open $lib_file r]
set text [read $channel]
close $channel
set split [expr {[string first \n $text] + 1}]
set channel [open $lib_file w]
puts -nonewline $channel [string range $text 0 [expr {$split - 1}]]
puts $channel "/* Estimate: the SRAM macros have a typical view only, so this $view view is an estimate. */"
puts -nonewline $channel [string range $text $split end]
close $channel
puts "views: $view timing model written"
