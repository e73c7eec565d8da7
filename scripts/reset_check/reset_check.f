// ============================================================================
// reset_check.f
// Models and testbench of the reset check
// ============================================================================

models/ICGx1_ASAP7_75t_L.v
models/fakeram_256x64.v
models/fakeregfile_128x64.v
scripts/reset_check/reset_check_tb.sv
