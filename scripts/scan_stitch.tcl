# ============================================================================
# scan_stitch.tcl
# Scan chains by location and the scan_en tree
# ============================================================================

set stitch_block [ord::get_db_block]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_buffer {name beside} {
    global block
    set master [[ord::get_db] findMaster $block(scan_port_buffer)]
    set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
    lassign [centre $beside] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ============================================================================
# Chain order
# ============================================================================

# Flops are cut into horizontal bands of equal count, one chain each. A chain
# runs east through the lower half of its band and back west through the
# upper half, so that it starts and ends near the west edge.
set flops {}
foreach inst [$stitch_block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [centre $inst] x y
        lappend flops [list $inst $x $y]
    }
}
set count [llength $flops]
set chains $block(scan_chains)
if {$count < 2 * $chains} { error "scan stitch: only $count scan flops" }
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]

set chain_order {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $chains}]
    set band [lrange $flops $start [expr {$end - 1}]]
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set inward  [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    lappend chain_order [lmap flop [concat $outward $inward] { lindex $flop 0 }]
    set start $end
}

# ============================================================================
# Stitching
# ============================================================================

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $chain_order $chain]

    # scan_out stands tied low in the RTL until the chain takes it over.
    set out_term [$stitch_block findBTerm "$block(scan_out)\[$chain\]"]
    set tie_net [$out_term getNet]
    if {$tie_net ne "NULL"} {
        $out_term disconnect
        set iterms [$tie_net getITerms]
        if {[llength $iterms] == 1 && ![llength [$tie_net getBTerms]]} {
            set tie [[lindex $iterms 0] getInst]
            if {[string match TIELO* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tie_net
            }
        }
    }

    # Each chain meets its ports through buffers, beside the first and last flop.
    set in_buffer [port_buffer "$block(scan_in)_buffer_$chain" [lindex $order 0]]
    [$in_buffer findITerm A] connect [port_net "$block(scan_in)\[$chain\]"]
    set previous [odb::dbNet_create $stitch_block "$block(scan_in)_$chain"]
    [$in_buffer findITerm Y] connect $previous

    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }

    set out_buffer [port_buffer "$block(scan_out)_buffer_$chain" [lindex $order end]]
    [$out_buffer findITerm A] connect $previous
    set out_net [odb::dbNet_create $stitch_block "$block(scan_out)_$chain"]
    [$out_buffer findITerm Y] connect $out_net
    $out_term connect $out_net
    lappend lengths [llength $order]
}
puts "scan stitch: $chains chains of [join $lengths {, }] flops"

# ============================================================================
# scan_en tree
# ============================================================================

# Loads are taken in groups by place, each group behind a buffer at its
# centre, and the buffers in turn, until the port drives few enough.
set buffer_master [[ord::get_db] findMaster $block(scan_buffer)]
set enable_net [port_net $block(scan_enable)]
set loads [$enable_net getITerms]
set level 0
while {[llength $loads] > $block(scan_fanout)} {
    set placed {}
    foreach iterm $loads {
        lassign [centre [$iterm getInst]] x y
        lappend placed [list $iterm $x $y]
    }
    set rows [expr {int(ceil(sqrt(double([llength $placed]) / $block(scan_fanout))))}]
    set placed [lsort -integer -index 2 $placed]
    set per_row [expr {int(ceil(double([llength $placed]) / $rows))}]
    set drivers {}
    set group_index 0
    for {set row 0} {$row < $rows} {incr row} {
        set row_loads [lsort -integer -index 1 [lrange $placed [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]]
        for {set first 0} {$first < [llength $row_loads]} {incr first $block(scan_fanout)} {
            set group [lrange $row_loads $first [expr {$first + $block(scan_fanout) - 1}]]
            # A cell and a net of one name break netlist readers downstream.
            set name "$block(scan_enable)_tree_${level}_$group_index"
            set buffer [odb::dbInst_create $stitch_block $buffer_master ${name}_buffer]
            set net [odb::dbNet_create $stitch_block $name]
            [$buffer findITerm Y] connect $net
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load iterm x y
                $iterm disconnect
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            lappend drivers [$buffer findITerm A]
            incr group_index
        }
    }
    foreach iterm $drivers {
        $iterm connect $enable_net
    }
    puts "scan stitch: $block(scan_enable) level $level has $group_index buffers"
    set loads $drivers
    incr level
}
