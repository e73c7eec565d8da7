# ============================================================================
# boxfish_mte.toml
# Sign-off configuration of the Boxfish-MTE block
# ============================================================================

include = "signoff/boxfish_mte.limits.toml"
design = "design.json"

[files]
synth = "build/boxfish_mte/synth/boxfish_mte.v"
def   = "build/boxfish_mte/final/boxfish_mte.def"
gds   = "build/boxfish_mte/final/boxfish_mte.gds"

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

# scan chains are stitched after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the eight scan chains are stitched by location after the first global placement"
