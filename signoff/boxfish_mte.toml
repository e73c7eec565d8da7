# ============================================================================
# boxfish_mte.toml
# Sign-off configuration of the Boxfish-MTE block
# ============================================================================

include = "signoff/boxfish_mte.limits.toml"
design = "design_eco.json"

# The block is laid out whole from rtl/ and tb/ with the patches of eco/
# applied, with spare cells in its base; the layout signed off is the ECO
# stage's.
[files]
synth = "build/boxfish_mte/synth/boxfish_mte.v"
def   = "build/boxfish_mte/eco/boxfish_mte.def"
gds   = "build/boxfish_mte/eco/boxfish_mte.gds"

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
