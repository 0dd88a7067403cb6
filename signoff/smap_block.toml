# ============================================================================
# smap_block.toml
# Port budgets, macros, scan, crossings and power of smap
# ============================================================================
# The parts that every sign-off configuration of smap shares: the block's
# own (smap.toml) and that of a metal-only change on it (smap_mute.toml).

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
# notes: 32.4 um pitch, a VSS bump 5.4 um east of each VDD bump, none over the
# keep-out. Each 16 um pad is taken as three points 5 um apart along its strap.
[power]
sources.VDD = [["M9", 8.48, 3.00], ["M9", 8.48, 8.00], ["M9", 8.48, 13.00], ["M9", 8.48, 35.40], ["M9", 8.48, 40.40], ["M9", 8.48, 45.40], ["M9", 8.48, 67.80], ["M9", 8.48, 72.80], ["M9", 8.48, 77.80], ["M9", 8.48, 100.20], ["M9", 8.48, 105.20], ["M9", 8.48, 110.20], ["M9", 8.48, 132.60], ["M9", 8.48, 137.60], ["M9", 8.48, 142.60], ["M9", 40.88, 3.00], ["M9", 40.88, 8.00], ["M9", 40.88, 13.00], ["M9", 40.88, 35.40], ["M9", 40.88, 40.40], ["M9", 40.88, 45.40], ["M9", 40.88, 67.80], ["M9", 40.88, 72.80], ["M9", 40.88, 77.80], ["M9", 40.88, 100.20], ["M9", 40.88, 105.20], ["M9", 40.88, 110.20], ["M9", 40.88, 132.60], ["M9", 40.88, 137.60], ["M9", 40.88, 142.60], ["M9", 73.28, 3.00], ["M9", 73.28, 8.00], ["M9", 73.28, 13.00], ["M9", 73.28, 35.40], ["M9", 73.28, 40.40], ["M9", 73.28, 45.40], ["M9", 73.28, 67.80], ["M9", 73.28, 72.80], ["M9", 73.28, 77.80], ["M9", 73.28, 100.20], ["M9", 73.28, 105.20], ["M9", 73.28, 110.20], ["M9", 73.28, 132.60], ["M9", 73.28, 137.60], ["M9", 73.28, 142.60], ["M9", 105.68, 3.00], ["M9", 105.68, 8.00], ["M9", 105.68, 13.00], ["M9", 105.68, 35.40], ["M9", 105.68, 40.40], ["M9", 105.68, 45.40], ["M9", 105.68, 100.20], ["M9", 105.68, 105.20], ["M9", 105.68, 110.20], ["M9", 105.68, 132.60], ["M9", 105.68, 137.60], ["M9", 105.68, 142.60], ["M9", 138.08, 3.00], ["M9", 138.08, 8.00], ["M9", 138.08, 13.00], ["M9", 138.08, 35.40], ["M9", 138.08, 40.40], ["M9", 138.08, 45.40], ["M9", 138.08, 67.80], ["M9", 138.08, 72.80], ["M9", 138.08, 77.80], ["M9", 138.08, 100.20], ["M9", 138.08, 105.20], ["M9", 138.08, 110.20], ["M9", 138.08, 132.60], ["M9", 138.08, 137.60], ["M9", 138.08, 142.60], ["M9", 170.48, 3.00], ["M9", 170.48, 8.00], ["M9", 170.48, 13.00], ["M9", 170.48, 35.40], ["M9", 170.48, 40.40], ["M9", 170.48, 45.40], ["M9", 170.48, 67.80], ["M9", 170.48, 72.80], ["M9", 170.48, 77.80], ["M9", 170.48, 100.20], ["M9", 170.48, 105.20], ["M9", 170.48, 110.20], ["M9", 170.48, 132.60], ["M9", 170.48, 137.60], ["M9", 170.48, 142.60], ["M9", 202.88, 3.00], ["M9", 202.88, 8.00], ["M9", 202.88, 13.00], ["M9", 202.88, 35.40], ["M9", 202.88, 40.40], ["M9", 202.88, 45.40], ["M9", 202.88, 67.80], ["M9", 202.88, 72.80], ["M9", 202.88, 77.80], ["M9", 202.88, 100.20], ["M9", 202.88, 105.20], ["M9", 202.88, 110.20], ["M9", 202.88, 132.60], ["M9", 202.88, 137.60], ["M9", 202.88, 142.60]]
sources.VSS = [["M9", 13.88, 3.00], ["M9", 13.88, 8.00], ["M9", 13.88, 13.00], ["M9", 13.88, 35.40], ["M9", 13.88, 40.40], ["M9", 13.88, 45.40], ["M9", 13.88, 67.80], ["M9", 13.88, 72.80], ["M9", 13.88, 77.80], ["M9", 13.88, 100.20], ["M9", 13.88, 105.20], ["M9", 13.88, 110.20], ["M9", 13.88, 132.60], ["M9", 13.88, 137.60], ["M9", 13.88, 142.60], ["M9", 46.28, 3.00], ["M9", 46.28, 8.00], ["M9", 46.28, 13.00], ["M9", 46.28, 35.40], ["M9", 46.28, 40.40], ["M9", 46.28, 45.40], ["M9", 46.28, 67.80], ["M9", 46.28, 72.80], ["M9", 46.28, 77.80], ["M9", 46.28, 100.20], ["M9", 46.28, 105.20], ["M9", 46.28, 110.20], ["M9", 46.28, 132.60], ["M9", 46.28, 137.60], ["M9", 46.28, 142.60], ["M9", 78.68, 3.00], ["M9", 78.68, 8.00], ["M9", 78.68, 13.00], ["M9", 78.68, 35.40], ["M9", 78.68, 40.40], ["M9", 78.68, 45.40], ["M9", 78.68, 67.80], ["M9", 78.68, 72.80], ["M9", 78.68, 77.80], ["M9", 78.68, 100.20], ["M9", 78.68, 105.20], ["M9", 78.68, 110.20], ["M9", 78.68, 132.60], ["M9", 78.68, 137.60], ["M9", 78.68, 142.60], ["M9", 111.08, 3.00], ["M9", 111.08, 8.00], ["M9", 111.08, 13.00], ["M9", 111.08, 35.40], ["M9", 111.08, 40.40], ["M9", 111.08, 45.40], ["M9", 111.08, 100.20], ["M9", 111.08, 105.20], ["M9", 111.08, 110.20], ["M9", 111.08, 132.60], ["M9", 111.08, 137.60], ["M9", 111.08, 142.60], ["M9", 143.48, 3.00], ["M9", 143.48, 8.00], ["M9", 143.48, 13.00], ["M9", 143.48, 35.40], ["M9", 143.48, 40.40], ["M9", 143.48, 45.40], ["M9", 143.48, 67.80], ["M9", 143.48, 72.80], ["M9", 143.48, 77.80], ["M9", 143.48, 100.20], ["M9", 143.48, 105.20], ["M9", 143.48, 110.20], ["M9", 143.48, 132.60], ["M9", 143.48, 137.60], ["M9", 143.48, 142.60], ["M9", 175.88, 3.00], ["M9", 175.88, 8.00], ["M9", 175.88, 13.00], ["M9", 175.88, 35.40], ["M9", 175.88, 40.40], ["M9", 175.88, 45.40], ["M9", 175.88, 67.80], ["M9", 175.88, 72.80], ["M9", 175.88, 77.80], ["M9", 175.88, 100.20], ["M9", 175.88, 105.20], ["M9", 175.88, 110.20], ["M9", 175.88, 132.60], ["M9", 175.88, 137.60], ["M9", 175.88, 142.60], ["M9", 208.28, 3.00], ["M9", 208.28, 8.00], ["M9", 208.28, 13.00], ["M9", 208.28, 35.40], ["M9", 208.28, 40.40], ["M9", 208.28, 45.40], ["M9", 208.28, 67.80], ["M9", 208.28, 72.80], ["M9", 208.28, 77.80], ["M9", 208.28, 100.20], ["M9", 208.28, 105.20], ["M9", 208.28, 110.20], ["M9", 208.28, 132.60], ["M9", 208.28, 137.60], ["M9", 208.28, 142.60]]
