# ============================================================================
# smap.toml
# Sign-off configuration of the flat level smap
# ============================================================================

include = "signoff/smap.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/smap/synth/smap.v"
def   = "build/smap/final/smap.def"
gds   = "build/smap/final/smap.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/smap_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/smap_shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"
