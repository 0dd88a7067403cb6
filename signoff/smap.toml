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

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["ingress_data[220]", "ingress_data[221]", "ingress_data[222]", "ingress_data[223]",
          "ingress_data[224]", "ingress_data[225]", "ingress_data[226]", "ingress_data[227]",
          "ingress_data[228]", "ingress_data[229]", "ingress_data[230]", "ingress_data[231]",
          "ingress_data[232]", "ingress_data[233]"]
reason = "beat bits 233 to 220 are zero in every beat format of the interface specification"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.meta_q", "u_core_reset.sync_q"]
modes  = ["func"]
reason = "core reset pin into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["fh_rst_n"]
to     = ["u_fh_reset.meta_q", "u_fh_reset.sync_q"]
modes  = ["func"]
reason = "fh reset pin into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.meta_q", "u_ring_reset.sync_q"]
modes  = ["func"]
reason = "ring reset pin into its two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fh_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously through its synchronizer's clear and released on that domain's clock; the assertion reaches the domain's flops as a synchronous reset held for the specification's minimum length"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fh_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode passes the reset pins straight to the logic in scan; the tester holds them static while it shifts"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.sync_q", "u_fh_reset.sync_q"]
reason = "reset status of one domain into the two-flop status synchronizers of the others (u_core_down_fh, u_core_down_ring, u_fh_down_core)"

[[crossing]]
scheme = "synchroniser"
from   = ["g_stream[*].u_layer_buffer.rd_gray_q", "g_stream[*].u_layer_buffer.wr_gray_q",
          "u_precoder_loader.u_fifo.rd_gray_q", "u_precoder_loader.u_fifo.wr_gray_q",
          "u_ingress_unpack.pending_q", "u_ring_node.acknowledge_q", "u_ring_node.request_q"]
reason = "Gray-coded FIFO pointers, the fh pending flag for the R5 wake, and the ring configuration request and acknowledge, each bit through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.transfer_q"]
reason = "configuration held stable by the ring side while its request is up; the core side takes it after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_precoder_loader.u_fifo.entry_q"]
reason = "precoder FIFO words, read only below the synchronized Gray write pointer"

# ---------------------------------------------------------------- power
# The chip grid feeds the M9 straps at the bump array of the integration
# notes: 43.2 um pitch, 20 sites per net, VSS 5.4 um east of each VDD site.
[power]
sources.VDD = [["M9", 19.28, 10.00], ["M9", 19.28, 53.20], ["M9", 19.28, 96.40], ["M9", 19.28, 139.60], ["M9", 62.48, 10.00], ["M9", 62.48, 53.20], ["M9", 62.48, 96.40], ["M9", 62.48, 139.60], ["M9", 105.68, 10.00], ["M9", 105.68, 53.20], ["M9", 105.68, 96.40], ["M9", 105.68, 139.60], ["M9", 148.88, 10.00], ["M9", 148.88, 53.20], ["M9", 148.88, 96.40], ["M9", 148.88, 139.60], ["M9", 192.08, 10.00], ["M9", 192.08, 53.20], ["M9", 192.08, 96.40], ["M9", 192.08, 139.60]]
sources.VSS = [["M9", 24.68, 10.00], ["M9", 24.68, 53.20], ["M9", 24.68, 96.40], ["M9", 24.68, 139.60], ["M9", 67.88, 10.00], ["M9", 67.88, 53.20], ["M9", 67.88, 96.40], ["M9", 67.88, 139.60], ["M9", 111.08, 10.00], ["M9", 111.08, 53.20], ["M9", 111.08, 96.40], ["M9", 111.08, 139.60], ["M9", 154.28, 10.00], ["M9", 154.28, 53.20], ["M9", 154.28, 96.40], ["M9", 154.28, 139.60], ["M9", 197.48, 10.00], ["M9", 197.48, 53.20], ["M9", 197.48, 96.40], ["M9", 197.48, 139.60]]
