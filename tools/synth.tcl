# ============================================================================
# synth.tcl
# Synthesis of smap for the ASAP7 slow corner
# ============================================================================
# Words: netlist, constraints, thread count, then the RTL files in order.

lassign $argv netlist sdc threads
set sources [lrange $argv 3 end]
set out_dir [file dirname $netlist]

# ---------------------------------------------------------------- libraries
# LVT is the main threshold and SLVT is offered where a path needs it. The
# first file sets the units (ps, fF). The memory views come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# ---------------------------------------------------------------- cells
# Flops without a scan twin are barred, so that every register can be swapped
# for an SDFH or SDFL cell after the floorplan, and scan flops come only from
# that swap. DFFASRHQNx1 stays free, because the reset synchronizers need its
# asynchronous clear, and they stay out of the chains. Clock gates come only
# from the RTL's wrapper, since gating is not inferred. The smallest
# fractional drives are barred as in the platform, for routability.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  SDF*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# ---------------------------------------------------------------- design
read_rtl -top smap {*}$sources

# Registers keep their names and none is merged or dropped for being equal or
# constant, so that the netlist can be compared register by register with
# the RTL. A register keeps its polarity for the same reason.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# The units of the plan keep their borders, so that every cell carries its
# unit's path: placement confines each lane group's cells to its region and
# the reports count cells by unit. The reset synchronizers keep theirs, so
# that the test-mode bypass stays one multiplexer at their output, which
# case analysis cuts in functional mode.
set_keep_hierarchy {
  ingress_unpack layer_buffer layer_reader precoder_loader slot_sequencer
  mac_lane beam_tracker chain_egress ring_node clock_regions reset_sync
}

# The constraints source their shared parts and the port budget helper.
read_sdc -read_dir constraints -read_dir /opt/signoff $sdc

# Synthesis aims 15 ps inside the core_clk period, for the setup slack that
# the tree and routing take after placement (10 to 17 ps in release 2.0).
set_clock_uncertainty -setup 35 [get_clocks core_clk]

# The regional clock gates are instances of the kit's ICG cell and stay as written.
set_dont_touch [get_cells -hierarchical *u_icg]

# ---------------------------------------------------------------- build
# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort high -stages $out_dir/stages

write_netlist -flat -paths $netlist
report_cell_usage > $out_dir/cells.rpt
report_cell_usage -flat > $out_dir/cells_flat.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
