# ============================================================================
# repair_classes_setup_uncounted.tcl
# Setup buffer that no stage log counts
# ============================================================================

# The number sorts above every cell that repair gives, so the cell follows
# the routing stage's counted hold cells and no near-miss pass can have put
# it in.
set db_block [ord::get_db_block]
if {[$db_block findInst rebuffer9999999] ne "NULL"} {
    error "repair classes case: rebuffer9999999 is in the database already"
}
set core [$db_block getCoreArea]
set planted [odb::dbInst_create $db_block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] rebuffer9999999]
$planted setLocation [$core xMin] [$core yMin]
$planted setPlacementStatus PLACED
