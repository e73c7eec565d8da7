# ============================================================================
# boxfish_mte_g1100_func.sdc
# Functional and capture mode constraints of the 1.1 GHz speed grade
# ============================================================================

# ============================================================================
# Clock core_clk
# ============================================================================

# The DDR5-8800 controller clock at 1:4 gear. Source jitter does not scale
# with the period, so the uncertainty stays as at 800 MHz.
create_clock -name core_clk -period 909 [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The staging and descriptor macros have a typical view only, so timing that
# rests on them is an estimate at the slow and fast corners. Their delay arcs
# are derated by 10% each way, and their setup and hold checks by 10% in the
# pessimistic direction: both checks grow, the hold check through the early
# factor, which hold analysis reads.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# Hold scan_en low, because this mode times functional operation and scan
# capture. The shift paths through the scan flops and the test enables of the
# clock gates are timed in the scan_shift mode.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Ports by interface
# ============================================================================

# Ingress stream
set ingress_inputs  [get_ports {ing_tvalid ing_tdata[*] ing_tuser[*] ing_tlast}]
set ingress_outputs [get_ports {ing_tready}]

# Egress stream
set egress_inputs   [get_ports {egr_tready}]
set egress_outputs  [get_ports {egr_tvalid egr_tdata[*] egr_tuser[*] egr_tlast}]

# Subchannel 0
set sc0_inputs  [get_ports {sc0_cmd_credit sc0_wd_credit sc0_rsp_valid sc0_rsp_data[*]
                            sc0_rsp_tag[*] sc0_rsp_last sc0_rsp_write sc0_rsp_error}]
set sc0_outputs [get_ports {sc0_cmd_valid sc0_cmd_write sc0_cmd_page[*] sc0_cmd_tag[*]
                            sc0_wd_valid sc0_wd_data[*] sc0_wd_last sc0_wd_poison
                            sc0_rsp_credit}]

# Subchannel 1
set sc1_inputs  [get_ports {sc1_cmd_credit sc1_wd_credit sc1_rsp_valid sc1_rsp_data[*]
                            sc1_rsp_tag[*] sc1_rsp_last sc1_rsp_write sc1_rsp_error}]
set sc1_outputs [get_ports {sc1_cmd_valid sc1_cmd_write sc1_cmd_page[*] sc1_cmd_tag[*]
                            sc1_wd_valid sc1_wd_data[*] sc1_wd_last sc1_wd_poison
                            sc1_rsp_credit}]

# Reset
set reset_inputs [get_ports {rst_n}]

# Test
set test_inputs  [get_ports {scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

# ============================================================================
# Drive and load
# ============================================================================

set driver BUFx4_ASAP7_75t_L

set_driving_cell -lib_cell $driver -pin Y [get_ports clk]
set_driving_cell -lib_cell $driver -pin Y $ingress_inputs
set_driving_cell -lib_cell $driver -pin Y $egress_inputs
set_driving_cell -lib_cell $driver -pin Y $sc0_inputs
set_driving_cell -lib_cell $driver -pin Y $sc1_inputs
set_driving_cell -lib_cell $driver -pin Y $reset_inputs
set_driving_cell -lib_cell $driver -pin Y $test_inputs

set_load 3.0 $ingress_outputs
set_load 3.0 $egress_outputs
set_load 6.0 $sc0_outputs
set_load 6.0 $sc1_outputs
set_load 3.0 $test_outputs

# ============================================================================
# Port budgets
# ============================================================================

# The transport block abuts, so the NIC ports keep 40% of the period outside
# (0.37 ns, rounded up). The subchannel controllers sit across the memory
# spine, whose crossing does not get faster, so they keep 150 ps over the
# NIC's share (0.52 ns). Reset and the scan ports in capture stand with the
# NIC ports on the west edge and take their budget.
# Budgets count from the mean clock arrival at the registers. The helper adds
# a reference pin once the tree is built, so loads and case analysis must be
# set before it runs.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Ingress stream
set_input_delay  {*}$outside -max 370 $ingress_inputs
set_input_delay  {*}$outside -min   0 $ingress_inputs
set_output_delay {*}$outside -max 370 $ingress_outputs
set_output_delay {*}$outside -min   0 $ingress_outputs

# Egress stream
set_input_delay  {*}$outside -max 370 $egress_inputs
set_input_delay  {*}$outside -min   0 $egress_inputs
set_output_delay {*}$outside -max 370 $egress_outputs
set_output_delay {*}$outside -min   0 $egress_outputs

# Subchannel 0
set_input_delay  {*}$outside -max 520 $sc0_inputs
set_input_delay  {*}$outside -min   0 $sc0_inputs
set_output_delay {*}$outside -max 520 $sc0_outputs
set_output_delay {*}$outside -min   0 $sc0_outputs

# Subchannel 1
set_input_delay  {*}$outside -max 520 $sc1_inputs
set_input_delay  {*}$outside -min   0 $sc1_inputs
set_output_delay {*}$outside -max 520 $sc1_outputs
set_output_delay {*}$outside -min   0 $sc1_outputs

# Reset, synchronous and placed with the NIC ports on the west edge
set_input_delay  {*}$outside -max 370 $reset_inputs
set_input_delay  {*}$outside -min   0 $reset_inputs

# Test, on the west edge with the NIC ports
set_input_delay  {*}$outside -max 370 $test_inputs
set_input_delay  {*}$outside -min   0 $test_inputs
set_output_delay {*}$outside -max 370 $test_outputs
set_output_delay {*}$outside -min   0 $test_outputs
