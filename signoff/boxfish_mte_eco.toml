# ============================================================================
# boxfish_mte_eco.toml
# Sign-off configuration of release 1.2.2, run at commit 9df5d90
# ============================================================================

include = "signoff/boxfish_mte.limits.toml"
design = "design_eco.json"

# Release 1.2.2 changes the function on release 1.2's base through the metal
# layers alone. Its change file holds release 1.2.1's lines and its own, so
# the layout signed off is the change stage's, and the base that it starts
# from is rebuilt and checked against the releases table before the stage
# runs. The RTL, bench and model are the patched copies of eco/.
[files]
synth = "build/boxfish_mte/synth_change/boxfish_mte.v"
def   = "build/boxfish_mte/change/boxfish_mte.def"
gds   = "build/boxfish_mte/change/boxfish_mte.gds"

# No cell is added, removed, resized or moved, and the tree, the ports and
# the layers above the change's wires stay as in the base. The function
# changes, so the logic is not kept; the equivalence with the patched RTL
# stands in for it.
[frozen]
start  = "build/boxfish_mte/eco/boxfish_mte.def"
keep   = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]

# ============================================================================
# Targets of the change
# ============================================================================

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the nets that the change file routes, release 1.2.1's six among them
[[goal]]
figure = "nets_rerouted"
min = 24
max = 24

# release 1.2.1's 60.11 mW (R27) and 0.1 mW
[[goal]]
figure = "power_mw"
max = 60.21

# staging buffer, single port
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# descriptor store; the kit's model has the wrong ports
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc  = ["constraints/boxfish_mte_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/boxfish_mte_scan_shift.sdc"]

# ============================================================================
# Ports that the limits leave open
# ============================================================================

# clock port, driven like the data ports
[[timing.port]]
name   = "clk"
driver = "BUFx4_ASAP7_75t_L"

# synchronous reset, on the west edge with the NIC ports
[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.5]
driver   = "BUFx4_ASAP7_75t_L"

# scan ports in capture, on the west edge with the NIC ports
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 3.0

# functional ports in shift, 40% of the shift period like the scan ports
[[timing.port]]
name       = ["ing_*", "egr_*", "rst_n"]
modes      = ["scan_shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 3.0

[[timing.port]]
name       = ["sc0_*", "sc1_*"]
modes      = ["scan_shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 6.0

# header bits that the interface specification (section 3.1, request header) ignores
[[allow]]
what   = "unread_input"
names  = ["ing_tuser[60]", "ing_tuser[61]", "ing_tuser[62]", "ing_tuser[63]"]
reason = "bits 63 to 60 of the request header are reserved and ignored by the engine"

# scan chains are stitched after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the eight scan chains are stitched by location after the first global placement"
