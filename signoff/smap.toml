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

# ---------------------------------------------------------------- port budgets
# The specification's output budget of the west credits, and the budgets of
# every port in scan shift, where all three clocks run at 100 MHz.
[[timing.port]]
name      = "ingress_credit*"
modes     = ["func"]
output_ns = [0.0, 1.15]

[[timing.port]]
name     = "ingress_*"
modes    = ["shift"]
input_ns = [0.0, 1.15]

[[timing.port]]
name      = "ingress_credit*"
modes     = ["shift"]
output_ns = [0.0, 1.15]

[[timing.port]]
name      = "egress_*"
modes     = ["shift"]
output_ns = [0.0, 0.27]

[[timing.port]]
name      = "beam_*"
modes     = ["shift"]
output_ns = [0.0, 0.34]

[[timing.port]]
name     = "ring_in*"
modes    = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = "ring_out*"
modes     = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name     = "scan_en"
modes    = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.0]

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

# ---------------------------------------------------------------- coverage
[[coverage.exclude]]
module = "mac_lane"
text   = ["default:"]
reason = "the write state register resets to idle and every transition names a state, so the three unused codes never occur after reset"
