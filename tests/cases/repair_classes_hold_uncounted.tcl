# ============================================================================
# repair_classes_hold_uncounted.tcl
# Hold buffer that no stage log counts
# ============================================================================

# The number sorts below every hold cell of the stage, so the cell can be
# given to no repair step.
set db_block [ord::get_db_block]
if {[$db_block findInst hold1] ne "NULL"} {
    error "repair classes case: hold1 is in the database already"
}
set core [$db_block getCoreArea]
set planted [odb::dbInst_create $db_block [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L] hold1]
$planted setLocation [$core xMin] [$core yMin]
$planted setPlacementStatus PLACED
