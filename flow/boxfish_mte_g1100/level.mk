# ============================================================================
# level.mk
# Boxfish-MTE 1.1 GHz speed grade: the level's settings for make
# ============================================================================

DESIGN_JSON    := design_g1100.json
SCAN_SDC       := constraints/boxfish_mte_scan_shift.sdc
BLOCK_DEPS     := flow/boxfish_mte/setup.tcl flow/boxfish_mte/wire_rc_table.tcl
FLOORPLAN_DEPS := flow/boxfish_mte/floorplan.tcl flow/boxfish_mte/abstract_contract_1_0.txt
CLOCK_DEPS     := flow/boxfish_mte/clock.tcl

# The function laid out: rtl/ and tb/ with the patches of eco/
ECO_DESIGN_JSON := design_g1100_eco.json

# The abstract contract that every level keeps
VIEWS_CONTRACT := flow/boxfish_mte/abstract_contract_1_0.txt

# The grade's views carry its own cell name.
VIEWS_CELL     := boxfish_mte_g1100

# Slack that the layout keeps on the egress ready path
KEEP_SDC       := constraints/boxfish_mte_g1100_keep.sdc

# A second repair round on the first round's own routing and extraction,
# since the first round times the nets that it changes on their old wires
ECO_ROUNDS     := 2
