# ============================================================================
# smap_clocks.sdc
# Clocks, uncertainty and derates shared by both modes
# ============================================================================
# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# ---------------------------------------------------------------- core_clk
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ---------------------------------------------------------------- fh_clk
create_clock -name fh_clk -period $fh_clk_period [get_ports fh_clk]
set_clock_uncertainty -setup 75 [get_clocks fh_clk]
set_clock_uncertainty -hold  8  [get_clocks fh_clk]

# ---------------------------------------------------------------- ring_clk
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

# ---------------------------------------------------------------- clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memory macros have a typical view only, so they carry twice the OCV.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
