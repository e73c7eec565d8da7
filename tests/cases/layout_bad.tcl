# ============================================================================
# layout_bad.tcl
# Layout past the SLVT limit, cut clock, turned macro, lost spares, a spare
# flop off the scan_en tree
# ============================================================================

set db [ord::get_db]
set db_block [ord::get_db_block]

# Every second LVT logic cell to SLVT
set logic 0
foreach inst [$db_block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[$inst isDoNotTouch]} continue
    incr logic
    if {$logic % 2} continue
    set twin [$db findMaster [regsub {_L$} $name _SL]]
    if {$twin ne "NULL"} { $inst swapMaster $twin }
}

# One register clocked from an undriven net, and a clock gate with no load
foreach inst [$db_block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm CLK]
        $iterm disconnect
        $iterm connect [odb::dbNet_create $db_block layout_bad_clock]
        break
    }
}
odb::dbInst_create $db_block [$db findMaster ICGx1_ASAP7_75t_L] layout_bad_gate

# The first macro of bank 1 turned to face west, and the M7 band opened
foreach inst [$db_block getInsts] {
    if {[regexp {g_bank\\?\[1\\?\]\.g_macro\\?\[0\\?\]} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}
foreach obstruction [$db_block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $block(top_signal_layer)} {
        odb::dbObstruction_destroy $obstruction
    }
}

# One spare group taken out
foreach name {spare_00_low spare_00_high} {
    [$db_block findNet $name] setDoNotTouch 0
}
foreach inst [$db_block getInsts] {
    if {[string match spare_00_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}

# One spare flop's scan enable behind a buffer that no part of the scan_en
# tree drives, so that the walk through buffers finds no tree
set flop [$db_block findInst spare_01_flop]
$flop setDoNotTouch 0
set loose [odb::dbNet_create $db_block layout_bad_enable_source]
set behind [odb::dbNet_create $db_block layout_bad_enable]
set buffer [odb::dbInst_create $db_block [$db findMaster BUFx2_ASAP7_75t_L] layout_bad_enable_buffer]
[$buffer findITerm A] connect $loose
[$buffer findITerm Y] connect $behind
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $behind
