# ============================================================================
# repair_classes.tcl
# Cells, netlist and hold slacks of one stage
# ============================================================================

source flow/lib/common.tcl
source scripts/scenes.tcl

set stage   $::env(FLOW_REPAIR_STAGE)
set timed   [expr {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""}]
set started [clock milliseconds]

# The tech set-up names its wire values relative to the flow's folder. A run
# read from another build takes them from beside its own tech file.
if {[file pathtype $tech(rc_script)] eq "relative"} {
    set beside [file join [file dirname $::env(FLOW_TECH)] [file tail $tech(rc_script)]]
    if {[file exists $beside]} { set tech(rc_script) $beside }
}

# ============================================================================
# Session
# ============================================================================

if {$timed} {
    read_corner_views
}
read_db $::env(FLOW_CHECK_DB)
if {[info exists ::env(FLOW_CHECK_CASE)] && $::env(FLOW_CHECK_CASE) ne ""} {
    source $::env(FLOW_CHECK_CASE)
}
if {$timed} {
    set ::clock_tree_built 1
    read_modes
    read_spef $::env(FLOW_SPEF)
}

set db_block [ord::get_db_block]
set physical_masters [concat $tech(fill_cells) [string map {_L _SL} $tech(fill_cells)] \
    $tech(tap_cell) [string map {_L _SL} $tech(tap_cell)]]

# ============================================================================
# Cells
# ============================================================================

set channel [open [file join $flow_out cells_$stage.tsv] w]
puts $channel "# $::env(FLOW_CHECK_DB)"
foreach master $physical_masters {
    puts $channel "M\t$master"
}
foreach inst [$db_block getInsts] {
    puts $channel "I\t[$inst getName]\t[[$inst getMaster] getName]"
}
close $channel

if {!$timed} {
    puts "repair classes: $stage cells in [expr {[clock milliseconds] - $started}] ms"
    exit 0
}

# ============================================================================
# Netlist
# ============================================================================

# Each master gets a role from its Liberty view, and each pin its direction
# and whether it takes a clock.
set master_roles {}
set clock_pins {}
proc master_role {master} {
    set name [$master getName]
    if {[dict exists $::master_roles $name]} {
        return [dict get $::master_roles $name]
    }
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {[$master isBlock]} {
        set role macro
    } elseif {$name in $::physical_masters} {
        set role physical
    } elseif {$cell eq ""} {
        set role unknown
    } elseif {[get_property $cell is_clock_gate]} {
        set role gate
    } elseif {[get_property $cell is_sequential]} {
        set role register
    } else {
        set role cell
        set outputs 0
        set constants 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] ne "OUTPUT"} continue
            incr outputs
            set port [lindex [get_lib_pins -quiet */$name/[$mterm getName]] 0]
            if {$port ne "" && [get_property $port function] in {0 1}} { incr constants }
        }
        if {$outputs && $constants == $outputs} { set role tie }
    }
    if {$cell ne ""} {
        foreach mterm [$master getMTerms] {
            set port [lindex [get_lib_pins -quiet */$name/[$mterm getName]] 0]
            if {$port ne "" && [get_property $port is_clock]} {
                dict set ::clock_pins $name/[$mterm getName] 1
            }
        }
    }
    dict set ::master_roles $name $role
    return $role
}

set channel [open [file join $flow_out netlist_$stage.tsv] w]
puts $channel "# $::env(FLOW_CHECK_DB)"
foreach bterm [$db_block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    puts $channel "B\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
}
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    set role [master_role $master]
    if {$role eq "physical"} continue
    puts $channel "I\t[$inst getName]\t[$master getName]\t$role"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set pin [[$iterm getMTerm] getName]
        set clock [dict exists $clock_pins [$master getName]/$pin]
        puts $channel "P\t$pin\t[[$iterm getMTerm] getIoType]\t[$net getName]\t$clock"
    }
}
close $channel

# ============================================================================
# Hold slack of every endpoint
# ============================================================================

set channel [open [file join $flow_out hold_$stage.tsv] w]
puts $channel "# $::env(FLOW_CHECK_DB), $::env(FLOW_SPEF)"
foreach scene {func_slow func_fast scan_shift_slow scan_shift_fast} {
    set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $ends]} { error "repair classes: no hold endpoint in $scene" }
    foreach end $ends {
        puts $channel [format "%s\t%.3f\t%s" $scene [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
    }
    puts "repair classes: [llength $ends] hold endpoints in $scene"
}
close $channel

puts "repair classes: $stage netlist and hold slacks in [expr {[clock milliseconds] - $started}] ms"
