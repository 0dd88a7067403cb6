# smap.limits.toml: specification limits of the stream mapper
kind = "block"
kit = "asap7"
cells = 156000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeregfile_128x64 = 3.0

# functional clocks; release 2.1 is the 1597.44 MHz speed grade (0.67817 ns,
# 1474.56 MHz, through release 2.0)
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.62600
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "fh_clk"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "fh_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# west ingress
[[timing.port]]
name = "ingress_*"
modes = ["func"]
input_ns = [0.0, 1.15]

# east egress and beam commands
[[timing.port]]
name = "egress_*"
modes = ["func"]
output_ns = [0.0, 0.27]

[[timing.port]]
name = "beam_*"
modes = ["func"]
output_ns = [0.0, 0.34]

# south register ring
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 5.0]

# port electrical
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# sustained throughput, mapped subcarriers per microsecond: one subcarrier
# every two core_clk cycles at 1597.44 MHz is 798.72 at most, and release
# 2.0's RTL gives 796.11 at that clock (710 needed by the radio unit, 737
# at 1474.56 MHz)
[[goal]]
figure = "bench_msc_per_s"
min = 790

# release 2.0 outline: 7.5% below the 31,135 um2 fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 28800

# release 1.1: workload power at the typical corner, 226.4 mW at release 1.0
[[goal]]
figure = "power_mw"
max = 160
