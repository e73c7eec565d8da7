// ============================================================================
// scan_flush.f
// Macro models and testbench of the scan flush
// ============================================================================

models/fakeram_256x64.v
models/fakeregfile_128x64.v
scripts/scan_flush/scan_flush_tb.sv
