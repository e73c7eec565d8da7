# ============================================================================
# scan_swap.tcl
# Swap every flop for the scan flop
# ============================================================================

set swap_block  [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $block(scan_flop)]
set scan_enable [[$swap_block findBTerm $block(scan_enable)] getNet]
if {$scan_master eq "NULL" || $scan_enable eq "NULL"} {
    error "scan swap: no $block(scan_flop) or no net on $block(scan_enable)"
}

# The scan flop adds SE and SI to the flop's pins, so each flop is remade
# under its own name with the same nets on D, CLK and QN.
set swapped 0
foreach inst [$swap_block getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $swap_block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
if {!$swapped} {
    error "scan swap: no flop to swap"
}
puts "scan swap: $swapped flops now $block(scan_flop), SE on $block(scan_enable)"
