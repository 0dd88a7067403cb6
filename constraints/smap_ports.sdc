# ============================================================================
# smap_ports.sdc
# Port budgets, resets and clock crossings of both modes
# ============================================================================
# Budgets count from the mean clock arrival at the registers, which the
# helper gives as a reference pin once the clock tree is built.

# ---------------------------------------------------------------- electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- west: ingress (fh_clk)
set fh_outside [at_mean_arrival fh_clk]
set ingress_inputs [get_ports {ingress_data[*] ingress_valid}]

set_input_delay  {*}$fh_outside -max 1150 $ingress_inputs
set_input_delay  {*}$fh_outside -min 0    $ingress_inputs
set_output_delay {*}$fh_outside -max 1150 [get_ports {ingress_credit[*]}]
set_output_delay {*}$fh_outside -min 0    [get_ports {ingress_credit[*]}]

# ---------------------------------------------------------------- east: egress and beam (core_clk)
set core_outside [at_mean_arrival core_clk]
set egress_outputs [get_ports {egress_data[*] egress_valid[*] egress_symbol_start[*]}]
set beam_outputs   [get_ports {beam_command[*] beam_strobe[*]}]

set_output_delay {*}$core_outside -max 270 $egress_outputs
set_output_delay {*}$core_outside -min 0   $egress_outputs
set_output_delay {*}$core_outside -max 340 $beam_outputs
set_output_delay {*}$core_outside -min 0   $beam_outputs

# ---------------------------------------------------------------- south: register ring (ring_clk)
set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_outside -max 5000 [get_ports {ring_in[*]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {ring_in[*]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out[*]}]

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

set_input_delay  {*}$core_outside -max 2000 [get_ports $scan_in_core]
set_input_delay  {*}$core_outside -min 0    [get_ports $scan_in_core]
set_output_delay {*}$core_outside -max 2000 [get_ports $scan_out_core]
set_output_delay {*}$core_outside -min 0    [get_ports $scan_out_core]
set_input_delay  {*}$fh_outside   -max 2000 [get_ports $scan_in_fh]
set_input_delay  {*}$fh_outside   -min 0    [get_ports $scan_in_fh]
set_output_delay {*}$fh_outside   -max 2000 [get_ports $scan_out_fh]
set_output_delay {*}$fh_outside   -min 0    [get_ports $scan_out_fh]
set_input_delay  {*}$ring_outside -max 2000 [get_ports {scan_in[15]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[15]}]

# ---------------------------------------------------------------- resets
# Each reset is asserted asynchronously and released through the reset
# synchronizer of its own domain. The input delay names that domain, and the
# release is bounded to one period of its clock with no hold requirement.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fh_outside   0 [get_ports fh_rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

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
