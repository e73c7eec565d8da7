# ============================================================================
# repair_classes_stray.tcl
# Stray buffer under no repair name
# ============================================================================

set db_block [ord::get_db_block]
set core [$db_block getCoreArea]
set stray [odb::dbInst_create $db_block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] stray_buffer]
$stray setLocation [$core xMin] [$core yMin]
$stray setPlacementStatus PLACED
