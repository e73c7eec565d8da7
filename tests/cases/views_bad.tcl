# ============================================================================
# views_bad.tcl
# Abstract with its M7 band closed and a port missing
# ============================================================================

# Block the whole height of the die on M7 in the abstract.
set master [[ord::get_db] findMaster $view_cell]
set die [[ord::get_db_block] getDieArea]
set layer [[[ord::get_db] getTech] findLayer $block(top_signal_layer)]
odb::dbBox_create $master $layer 0 0 [$die dx] [$die dy]

# A port that the layout has and the abstract does not
set net [odb::dbNet_create [ord::get_db_block] views_bad_port]
odb::dbBTerm_create $net views_bad_port
