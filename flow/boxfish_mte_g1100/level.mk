# ============================================================================
# level.mk
# Boxfish-MTE 1.1 GHz speed grade: the level's settings for make
# ============================================================================

DESIGN_JSON    := design_g1100.json
SCAN_SDC       := constraints/boxfish_mte_scan_shift.sdc
BLOCK_DEPS     := flow/boxfish_mte/setup.tcl flow/boxfish_mte/wire_rc_table.tcl
FLOORPLAN_DEPS := flow/boxfish_mte/floorplan.tcl flow/boxfish_mte/abstract_contract_1_0.txt
CLOCK_DEPS     := flow/boxfish_mte/clock.tcl

# The grade is laid out whole, and release 2.0.1 is its ECO stage's layout
# (SIGNED_STAGE=eco). The functional change of release 2.0.2 is laid out on
# that base, with the patched RTL, bench and model of eco/.
ECO_DESIGN_JSON := design_g1100_eco.json
ECO_CHANGE      := flow/boxfish_mte_g1100/change_2_0_2.txt
METAL_CHANGE    :=

# The abstract contract that every level keeps
VIEWS_CONTRACT := flow/boxfish_mte/abstract_contract_1_0.txt

# The grade's views carry its own cell name.
VIEWS_CELL     := boxfish_mte_g1100

# The base of release 2.0.1, recorded in the releases table, and its layout
BASE_RELEASE   := 2.0.1
CHANGE_BASE_STAGE := eco

# Own checks of the signed-off layout, and of the change stage with its bad
# cases where that is signed off
OWN_CHECKS      = reset-check scan-flush layout-report views wire-rc stage-margins repair-classes base-check equiv \
                  $(if $(filter change,$(SIGNED_STAGE)),change-slack)
OWN_BAD_CHECKS  = reset-check-bad scan-flush-bad layout-report-bad cell-kinds-bad views-check-bad views-identity-bad \
                  wire-rc-bad stage-margins-bad stage-margins-hold-bad repair-classes-bad repair-classes-hold-bad base-check-bad \
                  $(if $(filter change,$(SIGNED_STAGE)),metal-bad metal-routes-bad metal-checks-bad equiv-change-bad \
                  change-slack-bad) \
                  equiv-bad own-checks-bad

# Slack that the layout keeps on the egress ready path
KEEP_SDC       := constraints/boxfish_mte_g1100_keep.sdc

# A second repair round on the first round's own routing and extraction,
# since the first round times the nets that it changes on their old wires
ECO_ROUNDS     := 2
