# ============================================================================
# level.mk
# Boxfish-MTE 1.1 GHz speed grade: the level's settings for make
# ============================================================================

DESIGN_JSON    := design_g1100.json
SCAN_SDC       := constraints/boxfish_mte_scan_shift.sdc
BLOCK_DEPS     := flow/boxfish_mte/setup.tcl flow/boxfish_mte/wire_rc_table.tcl
FLOORPLAN_DEPS := flow/boxfish_mte/floorplan.tcl flow/boxfish_mte/abstract_contract_1_0.txt
CLOCK_DEPS     := flow/boxfish_mte/clock.tcl
ECO_DEPS       := flow/boxfish_mte/eco.tcl

# The grade is laid out whole: the layout signed off is the ECO stage's.
SIGNED_GDS     := $(BUILD)/eco/$(TOP).gds

# The abstract contract that every level keeps
VIEWS_CONTRACT := flow/boxfish_mte/abstract_contract_1_0.txt

# The grade's views carry its own cell name.
VIEWS_CELL     := boxfish_mte_g1100
