# ============================================================================
# wire_rc_table.tcl
# Layer RC fitted to sign-off extraction
# ============================================================================

# Written by scripts/wire_rc.py (make wire-rc on the ECO database of run R06, commit 4246001).
# Fitted on the routed wires of build/boxfish_mte/eco/boxfish_mte.odb (sha256 8d752bffea7c)
# against SS.spef (sha256 b6fb27a8414b).
# Regenerate with make wire-rc; do not edit.

set_layer_rc -layer M2 -resistance 2.97277E-02 -capacitance 1.75397E-01
set_layer_rc -layer M3 -resistance 3.12912E-02 -capacitance 1.54179E-01
set_layer_rc -layer M4 -resistance 1.80272E-02 -capacitance 1.69281E-01
set_layer_rc -layer M5 -resistance 1.89881E-02 -capacitance 1.51629E-01
set_layer_rc -layer M6 -resistance 1.18831E-02 -capacitance 1.67213E-01
set_layer_rc -layer M7 -resistance 1.25046E-02 -capacitance 1.46737E-01
set_layer_rc -via V1 -resistance 1.75437E-02
set_layer_rc -via V2 -resistance 1.77738E-02
set_layer_rc -via V3 -resistance 1.77279E-02
set_layer_rc -via V4 -resistance 1.22410E-02
set_layer_rc -via V5 -resistance 1.21976E-02
set_layer_rc -via V6 -resistance 8.55445E-03
