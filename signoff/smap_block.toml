# ============================================================================
# smap_block.toml
# Port budgets, macros, scan, crossings and power of smap
# ============================================================================
# The parts that every sign-off configuration of smap shares: the block's
# own (smap.toml) and that of the metal-only trial on it (smap_trial.toml).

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
reason = "test_mode passes the reset pins straight to the logic in scan; the tester holds them high while it shifts"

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
from   = ["u_ring_node.transfer_q", "u_ring_node.transfer_immediate_q"]
reason = "configuration, with MUTE bits 7:4, held stable by the ring side while its request is up; the core side takes it after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_precoder_loader.u_fifo.entry_q"]
reason = "precoder FIFO words, read only below the synchronized Gray write pointer"

# ---------------------------------------------------------------- power
# The chip grid feeds the M9 straps at the bump array of the integration
# notes: 32.4 um pitch, a VSS bump 5.4 um west of each VDD bump, none over the
# keep-out. Each 16 um pad is taken as three points 5 um apart along its
# strap. Written by flow/bump_sites.py from the floorplan.
[power]
sources.VDD = [["M9", 8.48, 14.28], ["M9", 8.48, 19.28], ["M9", 8.48, 24.28], ["M9", 8.48, 46.68], ["M9", 8.48, 51.68], ["M9", 8.48, 56.68], ["M9", 8.48, 79.08], ["M9", 8.48, 84.08], ["M9", 8.48, 89.08], ["M9", 8.48, 111.48], ["M9", 8.48, 116.48], ["M9", 8.48, 121.48], ["M9", 40.88, 14.28], ["M9", 40.88, 19.28], ["M9", 40.88, 24.28], ["M9", 40.88, 46.68], ["M9", 40.88, 51.68], ["M9", 40.88, 56.68], ["M9", 40.88, 79.08], ["M9", 40.88, 84.08], ["M9", 40.88, 89.08], ["M9", 40.88, 111.48], ["M9", 40.88, 116.48], ["M9", 40.88, 121.48], ["M9", 73.28, 14.28], ["M9", 73.28, 19.28], ["M9", 73.28, 24.28], ["M9", 73.28, 46.68], ["M9", 73.28, 51.68], ["M9", 73.28, 56.68], ["M9", 73.28, 79.08], ["M9", 73.28, 84.08], ["M9", 73.28, 89.08], ["M9", 73.28, 111.48], ["M9", 73.28, 116.48], ["M9", 73.28, 121.48], ["M9", 105.68, 14.28], ["M9", 105.68, 19.28], ["M9", 105.68, 24.28], ["M9", 105.68, 79.08], ["M9", 105.68, 84.08], ["M9", 105.68, 89.08], ["M9", 105.68, 111.48], ["M9", 105.68, 116.48], ["M9", 105.68, 121.48], ["M9", 138.08, 14.28], ["M9", 138.08, 19.28], ["M9", 138.08, 24.28], ["M9", 138.08, 46.68], ["M9", 138.08, 51.68], ["M9", 138.08, 56.68], ["M9", 138.08, 79.08], ["M9", 138.08, 84.08], ["M9", 138.08, 89.08], ["M9", 138.08, 111.48], ["M9", 138.08, 116.48], ["M9", 138.08, 121.48], ["M9", 170.48, 14.28], ["M9", 170.48, 19.28], ["M9", 170.48, 24.28], ["M9", 170.48, 46.68], ["M9", 170.48, 51.68], ["M9", 170.48, 56.68], ["M9", 170.48, 79.08], ["M9", 170.48, 84.08], ["M9", 170.48, 89.08], ["M9", 170.48, 111.48], ["M9", 170.48, 116.48], ["M9", 170.48, 121.48], ["M9", 202.88, 14.28], ["M9", 202.88, 19.28], ["M9", 202.88, 24.28], ["M9", 202.88, 46.68], ["M9", 202.88, 51.68], ["M9", 202.88, 56.68], ["M9", 202.88, 79.08], ["M9", 202.88, 84.08], ["M9", 202.88, 89.08], ["M9", 202.88, 111.48], ["M9", 202.88, 116.48], ["M9", 202.88, 121.48]]
sources.VSS = [["M9", 3.08, 14.28], ["M9", 3.08, 19.28], ["M9", 3.08, 24.28], ["M9", 3.08, 46.68], ["M9", 3.08, 51.68], ["M9", 3.08, 56.68], ["M9", 3.08, 79.08], ["M9", 3.08, 84.08], ["M9", 3.08, 89.08], ["M9", 3.08, 111.48], ["M9", 3.08, 116.48], ["M9", 3.08, 121.48], ["M9", 35.48, 14.28], ["M9", 35.48, 19.28], ["M9", 35.48, 24.28], ["M9", 35.48, 46.68], ["M9", 35.48, 51.68], ["M9", 35.48, 56.68], ["M9", 35.48, 79.08], ["M9", 35.48, 84.08], ["M9", 35.48, 89.08], ["M9", 35.48, 111.48], ["M9", 35.48, 116.48], ["M9", 35.48, 121.48], ["M9", 67.88, 14.28], ["M9", 67.88, 19.28], ["M9", 67.88, 24.28], ["M9", 67.88, 46.68], ["M9", 67.88, 51.68], ["M9", 67.88, 56.68], ["M9", 67.88, 79.08], ["M9", 67.88, 84.08], ["M9", 67.88, 89.08], ["M9", 67.88, 111.48], ["M9", 67.88, 116.48], ["M9", 67.88, 121.48], ["M9", 100.28, 14.28], ["M9", 100.28, 19.28], ["M9", 100.28, 24.28], ["M9", 100.28, 79.08], ["M9", 100.28, 84.08], ["M9", 100.28, 89.08], ["M9", 100.28, 111.48], ["M9", 100.28, 116.48], ["M9", 100.28, 121.48], ["M9", 132.68, 14.28], ["M9", 132.68, 19.28], ["M9", 132.68, 24.28], ["M9", 132.68, 46.68], ["M9", 132.68, 51.68], ["M9", 132.68, 56.68], ["M9", 132.68, 79.08], ["M9", 132.68, 84.08], ["M9", 132.68, 89.08], ["M9", 132.68, 111.48], ["M9", 132.68, 116.48], ["M9", 132.68, 121.48], ["M9", 165.08, 14.28], ["M9", 165.08, 19.28], ["M9", 165.08, 24.28], ["M9", 165.08, 46.68], ["M9", 165.08, 51.68], ["M9", 165.08, 56.68], ["M9", 165.08, 79.08], ["M9", 165.08, 84.08], ["M9", 165.08, 89.08], ["M9", 165.08, 111.48], ["M9", 165.08, 116.48], ["M9", 165.08, 121.48], ["M9", 197.48, 14.28], ["M9", 197.48, 19.28], ["M9", 197.48, 24.28], ["M9", 197.48, 46.68], ["M9", 197.48, 51.68], ["M9", 197.48, 56.68], ["M9", 197.48, 79.08], ["M9", 197.48, 84.08], ["M9", 197.48, 89.08], ["M9", 197.48, 111.48], ["M9", 197.48, 116.48], ["M9", 197.48, 121.48]]
