# ============================================================================
# views_fast_driver.sdc
# Constraints whose driver names the fast library
# ============================================================================

create_clock -name core_clk -period 1250 [get_ports clk]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_FF_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
