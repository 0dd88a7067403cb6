# ============================================================================
# smap_func_unmatched.sdc
# Functional hand-off SDC with three planted faults
# ============================================================================
# Written by flow/handoff_sdc.tcl on the routed layout of run r05, then
# edited by hand: ingress_valid is misspelled, the ring_out budgets are
# left out and the beam budget is 350 ps. The view check must fail on each.

# ---------------------------------------------------------------- periods (ps)
set core_clk_period 678.17
set fh_clk_period   2560.0
set ring_clk_period 10000.0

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
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memory macros have a typical view only, so they carry twice the OCV.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# ---------------------------------------------------------------- test controls
# Functional mode: test_mode is tied low by the system.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan_en is held low, so every scan flop takes D and every
# regional gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Budgets count from the register clock pin whose arrival lies nearest the
# mean arrival of its clock at SS and FF on the routed layout.

# ---------------------------------------------------------------- electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------- west: ingress (fh_clk)
set ingress_inputs [get_ports {ingress_data[*] ingress_vld}]

set_input_delay  -clock fh_clk -reference_pin [get_pins {u_ingress_unpack.g_stream[1].u_slots.slot_q[1][52]$_DFFE_PP_/CLK}] -max 1150 $ingress_inputs
set_input_delay  -clock fh_clk -reference_pin [get_pins {u_ingress_unpack.g_stream[1].u_slots.slot_q[1][52]$_DFFE_PP_/CLK}] -min 0    $ingress_inputs
set_output_delay -clock fh_clk -reference_pin [get_pins {u_ingress_unpack.g_stream[1].u_slots.slot_q[1][52]$_DFFE_PP_/CLK}] -max 1150 [get_ports {ingress_credit[*]}]
set_output_delay -clock fh_clk -reference_pin [get_pins {u_ingress_unpack.g_stream[1].u_slots.slot_q[1][52]$_DFFE_PP_/CLK}] -min 0    [get_ports {ingress_credit[*]}]

# ---------------------------------------------------------------- east: egress and beam (core_clk)
set egress_outputs [get_ports {egress_data[*] egress_valid[*] egress_symbol_start[*]}]
set beam_outputs   [get_ports {beam_command[*] beam_strobe[*]}]

set_output_delay -clock core_clk -reference_pin [get_pins {g_lane[6].u_lane.active_q[3]$_DFFE_PP_/CLK}] -max 270 $egress_outputs
set_output_delay -clock core_clk -reference_pin [get_pins {g_lane[6].u_lane.active_q[3]$_DFFE_PP_/CLK}] -min 0   $egress_outputs
set_output_delay -clock core_clk -reference_pin [get_pins {g_lane[6].u_lane.active_q[3]$_DFFE_PP_/CLK}] -max 350 $beam_outputs
set_output_delay -clock core_clk -reference_pin [get_pins {g_lane[6].u_lane.active_q[3]$_DFFE_PP_/CLK}] -min 0   $beam_outputs

# ---------------------------------------------------------------- south: register ring (ring_clk)

set_input_delay  -clock ring_clk -reference_pin [get_pins {u_ring_node.carriers_q[0]$_SDFFE_PP1P_/CLK}] -max 5000 [get_ports {ring_in[*]}]
set_input_delay  -clock ring_clk -reference_pin [get_pins {u_ring_node.carriers_q[0]$_SDFFE_PP1P_/CLK}] -min 0    [get_ports {ring_in[*]}]

# ---------------------------------------------------------------- south: scan chains
# Chains 0 to 11 shift on core_clk, 12 to 14 on fh_clk and 15 on ring_clk.
set scan_in_core  {}
set scan_out_core {}
for {set chain 0} {$chain < 12} {incr chain} {
  lappend scan_in_core  scan_in[$chain]
  lappend scan_out_core scan_out[$chain]
}
set scan_in_fh  {scan_in[12] scan_in[13] scan_in[14]}
set scan_out_fh {scan_out[12] scan_out[13] scan_out[14]}

set_input_delay  -clock core_clk -reference_pin [get_pins {g_lane[6].u_lane.active_q[3]$_DFFE_PP_/CLK}] -max 2000 [get_ports $scan_in_core]
set_input_delay  -clock core_clk -reference_pin [get_pins {g_lane[6].u_lane.active_q[3]$_DFFE_PP_/CLK}] -min 0    [get_ports $scan_in_core]
set_output_delay -clock core_clk -reference_pin [get_pins {g_lane[6].u_lane.active_q[3]$_DFFE_PP_/CLK}] -max 2000 [get_ports $scan_out_core]
set_output_delay -clock core_clk -reference_pin [get_pins {g_lane[6].u_lane.active_q[3]$_DFFE_PP_/CLK}] -min 0    [get_ports $scan_out_core]
set_input_delay  -clock fh_clk -reference_pin [get_pins {u_ingress_unpack.g_stream[1].u_slots.slot_q[1][52]$_DFFE_PP_/CLK}]   -max 2000 [get_ports $scan_in_fh]
set_input_delay  -clock fh_clk -reference_pin [get_pins {u_ingress_unpack.g_stream[1].u_slots.slot_q[1][52]$_DFFE_PP_/CLK}]   -min 0    [get_ports $scan_in_fh]
set_output_delay -clock fh_clk -reference_pin [get_pins {u_ingress_unpack.g_stream[1].u_slots.slot_q[1][52]$_DFFE_PP_/CLK}]   -max 2000 [get_ports $scan_out_fh]
set_output_delay -clock fh_clk -reference_pin [get_pins {u_ingress_unpack.g_stream[1].u_slots.slot_q[1][52]$_DFFE_PP_/CLK}]   -min 0    [get_ports $scan_out_fh]
set_input_delay  -clock ring_clk -reference_pin [get_pins {u_ring_node.carriers_q[0]$_SDFFE_PP1P_/CLK}] -max 2000 [get_ports {scan_in[15]}]
set_input_delay  -clock ring_clk -reference_pin [get_pins {u_ring_node.carriers_q[0]$_SDFFE_PP1P_/CLK}] -min 0    [get_ports {scan_in[15]}]
set_output_delay -clock ring_clk -reference_pin [get_pins {u_ring_node.carriers_q[0]$_SDFFE_PP1P_/CLK}] -max 2000 [get_ports {scan_out[15]}]
set_output_delay -clock ring_clk -reference_pin [get_pins {u_ring_node.carriers_q[0]$_SDFFE_PP1P_/CLK}] -min 0    [get_ports {scan_out[15]}]

# ---------------------------------------------------------------- resets
# Each reset is asserted asynchronously and released through the reset
# synchronizer of its own domain. The input delay names that domain, and the
# release is bounded to one period of its clock with no hold requirement.
set_input_delay -clock core_clk -reference_pin [get_pins {g_lane[6].u_lane.active_q[3]$_DFFE_PP_/CLK}] 0 [get_ports core_rst_n]
set_input_delay -clock fh_clk -reference_pin [get_pins {u_ingress_unpack.g_stream[1].u_slots.slot_q[1][52]$_DFFE_PP_/CLK}]   0 [get_ports fh_rst_n]
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring_node.carriers_q[0]$_SDFFE_PP1P_/CLK}] 0 [get_ports ring_rst_n]

# core_rst_n: asynchronous, released through u_core_reset.
set_max_delay -ignore_clock_latency $core_clk_period -from [get_ports core_rst_n]
# core_rst_n: asynchronous, bounded above.
set_false_path -hold -from [get_ports core_rst_n]

# fh_rst_n: asynchronous, released through u_fh_reset.
set_max_delay -ignore_clock_latency $fh_clk_period -from [get_ports fh_rst_n]
# fh_rst_n: asynchronous, bounded above.
set_false_path -hold -from [get_ports fh_rst_n]

# ring_rst_n: asynchronous, released through u_ring_reset.
set_max_delay -ignore_clock_latency $ring_clk_period -from [get_ports ring_rst_n]
# ring_rst_n: asynchronous, bounded above.
set_false_path -hold -from [get_ports ring_rst_n]

# ---------------------------------------------------------------- crossings
# The three clocks are asynchronous. Every crossing ends in a two-flop
# synchronizer (Gray pointers of the layer buffers and of the precoder beat
# FIFO, reset status) or is data held stable by the ring handshake until its
# synchronized request arrives. Each direction is bounded to one period of
# the faster clock, which keeps a Gray pointer from skipping a code and the
# held data ahead of its request, and has no hold requirement.
set core_fh_bound   [expr {min($core_clk_period, $fh_clk_period)}]
set core_ring_bound [expr {min($core_clk_period, $ring_clk_period)}]

# fh to core: write pointers of the layer buffers and the precoder beat FIFO, fh reset status.
set_max_delay -ignore_clock_latency $core_fh_bound -from [get_clocks fh_clk] -to [get_clocks core_clk]
# fh to core: asynchronous, bounded above.
set_false_path -hold -from [get_clocks fh_clk] -to [get_clocks core_clk]

# core to fh: read pointers back to the fh side, core reset status.
set_max_delay -ignore_clock_latency $core_fh_bound -from [get_clocks core_clk] -to [get_clocks fh_clk]
# core to fh: asynchronous, bounded above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fh_clk]

# ring to core: configuration request and the data it holds.
set_max_delay -ignore_clock_latency $core_ring_bound -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ring to core: asynchronous, bounded above.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# core to ring: configuration acknowledge and core reset status.
set_max_delay -ignore_clock_latency $core_ring_bound -from [get_clocks core_clk] -to [get_clocks ring_clk]
# core to ring: asynchronous, bounded above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ---------------------------------------------------------------- south: scan chains
# The chains shift only with scan_en high, which this mode excludes, so no
# value from scan_in is ever taken.
set_false_path -from [get_ports {scan_in[*]}]
# scan_out is read by the tester only in shift mode.
set_false_path -to [get_ports {scan_out[*]}]
