// ============================================================================
// lockstep.f
// Shared leaf models and the lockstep wrapper
// ============================================================================

models/ICGx1_ASAP7_75t_L.v
models/fakeram_256x64.v
models/fakeregfile_128x64.v
scripts/lockstep/boxfish_mte_lockstep.sv
