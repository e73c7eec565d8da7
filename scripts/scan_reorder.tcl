# ============================================================================
# scan_reorder.tcl
# Scan chains reordered by clock tree leaf
# ============================================================================

# Each chain keeps its flops and its ends. Within it, the flops of one leaf
# net of the clock tree are made to follow each other, so that most shift
# paths share their whole clock path and need no hold buffer. The leaves are
# then taken from the latest clock to the earliest, so that a shift path from
# one leaf to the next is clocked no later at its end than at its start.
# Leaves within half a ps of each other count as one band, in which the
# nearest leaf comes next. Wider bands keep the scan wires shorter but save
# few hold buffers, because the derate on the unshared clock path takes the
# rest of a shift path's hold slack.
set reorder_band 0.5

set reorder_block [ord::get_db_block]

proc scan_driver {net} {
    # The flop or port behind a scan input, through any buffers on the way
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { error "scan reorder: net [$net getName] has no driver" }
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL"} { return [list flop $inst] }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "scan reorder: [$inst getName] on a scan path is no buffer"
        }
        set net [$input getNet]
    }
}

# Centre of a group of flops
proc scan_centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# ============================================================================
# Clock arrival at the fast corner
# ============================================================================

# The tree is timed as built, on placement wires, where hold is judged.
set ::clock_tree_built 1
read_modes
set leaf_arrival_of {}
foreach pin [get_pins */CLK] {
    set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
    dict set leaf_arrival_of $name [get_property $pin arrival_min_rise]
}

# ============================================================================
# Chains as stitched
# ============================================================================

set successor {}
set heads {}
foreach inst [$reorder_block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL"} continue
    lassign [scan_driver [$scan_input getNet]] kind from
    if {$kind eq "port"} {
        dict set heads [$from getName] $inst
    } else {
        dict set successor [$from getName] $inst
    }
}
if {[dict size $heads] != $block(scan_chains)} {
    error "scan reorder: found [dict size $heads] chain heads, expected $block(scan_chains)"
}

# ============================================================================
# Reordering
# ============================================================================

set moved 0
set breaks_before 0
set breaks_after 0
dict for {port head} $heads {
    set order {}
    for {set inst $head} {$inst ne ""} {} {
        lappend order $inst
        set name [$inst getName]
        set inst [expr {[dict exists $successor $name] ? [dict get $successor $name] : ""}]
    }

    set leaves {}
    foreach inst $order {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set bands {}
    dict for {leaf insts} $leaves {
        set total 0.0
        foreach inst $insts {
            set name [string map {\\ {}} [$inst getName]]
            if {![dict exists $leaf_arrival_of $name]} { error "scan reorder: no clock arrival at $name" }
            set total [expr {$total + [dict get $leaf_arrival_of $name]}]
        }
        dict lappend bands [expr {int(floor($total / [llength $insts] / $reorder_band))}] $leaf
    }

    set new_order {}
    set here [scan_centre [list $head]]
    foreach band [lsort -integer -decreasing [dict keys $bands]] {
        set waiting [dict get $bands $band]
        while {[llength $waiting]} {
            set best -1
            set best_distance 0
            foreach leaf $waiting {
                lassign [scan_centre [dict get $leaves $leaf]] x y
                set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
                if {$best < 0 || $distance < $best_distance} {
                    set best [lsearch -exact $waiting $leaf]
                    set best_distance $distance
                }
            }
            set leaf [lindex $waiting $best]
            set waiting [lreplace $waiting $best $best]
            lappend new_order {*}[dict get $leaves $leaf]
            set here [scan_centre [list [lindex [dict get $leaves $leaf] end]]]
        }
    }
    if {[llength $new_order] != [llength $order]} { error "scan reorder: chain at $port lost flops" }

    set last_leaf ""
    foreach inst $order {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$leaf ne $last_leaf} { incr breaks_before }
        set last_leaf $leaf
    }
    incr breaks_after [dict size $leaves]

    # The end of the chain, the port or the first buffer in front of it,
    # is moved to the new last flop. The walk back from the port stops at a
    # net with other loads, since a buffer that the last flop shares with
    # logic must stay on that flop.
    set out_port [$reorder_block findBTerm [string map [list $block(scan_in) $block(scan_out)] $port]]
    set tail_load $out_port
    set tail_net [$out_port getNet]
    while {[lindex [scan_driver $tail_net] 0] eq "flop"} {
        set driver [$tail_net getFirstOutput]
        if {[[$driver getInst] findITerm SI] ne "NULL"} break
        set sinks [llength [$tail_net getBTerms]]
        foreach iterm [$tail_net getITerms] {
            if {![$iterm isOutputSignal]} { incr sinks }
        }
        if {$sinks != 1} break
        set tail_load [[$driver getInst] findITerm A]
        set tail_net [$tail_load getNet]
    }
    if {[scan_driver $tail_net] ne [list flop [lindex $order end]]} {
        error "scan reorder: chain at $port does not end on its scan_out port"
    }
    $tail_load disconnect

    set previous [[$head findITerm SI] getNet]
    foreach inst $new_order {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne $previous} {
            $scan_input disconnect
            $scan_input connect $previous
            incr moved
        }
        set previous [[$inst findITerm QN] getNet]
    }
    $tail_load connect $previous
}

# Buffers left with no load behind a moved scan input. A removed buffer can
# leave the buffer ahead of it without load, so the sweep is repeated until
# it removes nothing.
set removed 0
set swept 1
while {$swept > 0} {
    set swept 0
    foreach inst [$reorder_block getInsts] {
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [[$inst getMaster] isBlock]} continue
        set net [$output getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]] && [$inst findITerm A] ne "NULL"} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr swept
        }
    }
    incr removed $swept
}

puts "scan reorder: $removed buffers without load removed"
puts "scan reorder: $moved scan inputs moved, leaf changes along the chains $breaks_before before and $breaks_after after"
