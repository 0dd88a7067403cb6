# ============================================================================
# settings.tcl
# Layout settings of smap, by stage of the flow
# ============================================================================

# ---------------------------------------------------------------- run
set build_dir   [expr {[info exists ::env(SMAP_BUILD)] ? $::env(SMAP_BUILD) : "build/smap"}]
set design      smap
set platform    $::env(FLOW_HOME)/platforms/asap7

# ---------------------------------------------------------------- floorplan
# Release 2.0 outline, kept by release 2.1: 506 rows at 1.5:1, set by the
# die area goal. The starting utilization counts synthesized cells and
# macros over the core less the keep-out, and is release 2.1's own figure,
# from the first synthesis of the cut lane product. Widths and heights in
# um, core coordinates.
set floorplan(utilization)   0.707
set floorplan(aspect)        1.5
set floorplan(core_width)    204.930
set floorplan(core_height)   136.620
set floorplan(core_margin)   1.08
set floorplan(site_width)    0.054
set floorplan(row_height)    0.270

# Keep-out for the process monitor and thermal sensor: a fixed square, 79
# rows, since the monitor and sensor do not shrink with the die. The centre
# is given as shares of the core.
set keepout(side)            21.330
set keepout(x)               0.55
set keepout(y)               0.45

# The east band holds the output FIFO column and the egress logic. The west
# band is wider by a tenth of the core width, so that both lane groups, which
# end at the keep-out flanks centred at 55% of the width, are equally wide.
set band(east_width)         26.0

# Space kept free of rows around every macro
set macro(halo_x)            1.08
set macro(halo_y)            0.54

# Memory instances and the index that each name carries: stream 4k + l,
# lane 4k + c and chain c, for carrier k, layer l and chain c
set macro(layer_buffer)      {^g_stream\[(\d+)\]\.u_layer_buffer\.u_ram\.u_macro$}
set macro(coef_ram)          {^g_lane\[(\d+)\]\.u_lane\.u_coef_ram\.u_macro$}
set macro(output_fifo)       {^g_chain\[(\d+)\]\.u_egress\.u_fifo_ram\.u_macro$}
set macro(count)             20

# Cells of lane 4k + c, which stay inside the region of their clock gate:
# R0 and R1 are the north and south halves of lane group 0, R2 and R3 those
# of lane group 1, and chains 0 and 1 lie north
set lanes(cells)             {^g_lane\[(\d+)\]\.u_lane\.}

# ---------------------------------------------------------------- scan
# Both stages of every synchronizer and reset synchronizer are scanned, and
# a stage's name less its suffix names its synchronizer. A first stage must
# never end a chain, because the sign-off crossings check fails a first
# stage that drives scan_out. Each one is therefore stitched straight ahead
# of its own second stage, so that its output stays inside the synchronizer.
set scan(first_stage)        {^(.+)\.meta_q($|\$|\[)}
set scan(second_stage)       {^(.+)\.sync_q($|\$|\[)}

# ASAP7 has no scan flop with an asynchronous clear. The reset
# synchronizers' flops keep theirs and take a mux in front of D instead:
# A1 the functional D, A2 scan_en inverted, B1 the chain, B2 scan_en.
set scan(async_flops)        {^DFFASRHQNx\d_ASAP7_75t_}
set scan(mux)                AO22x1_ASAP7_75t_L
set scan(inverter)           INVx1_ASAP7_75t_L

# ---------------------------------------------------------------- taps
set tap(master)              TAPCELL_ASAP7_75t_L
set tap(distance)            25

# ---------------------------------------------------------------- routing layers
# M1 holds the cell pins and the rails of every row, so signals start on M2.
# M8 and M9 carry only the supply straps.
set routing(signal)          {M2 M7}
set routing(clock)           {M4 M7}
set routing(pin_horizontal)  M4
set routing(pin_vertical)    M5
set routing(supply_pins)     M9

# Signal pin shapes, release 2.0's, which release 2.1 keeps
set floorplan(pins)          flow/footprint_2.0.txt

# ---------------------------------------------------------------- placement
set place(density_margin)    0.10
set place(pad_left)          1
set place(pad_right)         1
# An input's buffer farther than this from its pin is moved beside it (um)
set place(port_buffer_reach) 5.0

# ---------------------------------------------------------------- spare cells
# The specification's spare-cell plan: groups of gates, a hold-fix delay
# cell, scan flops and tie cells, all of the LVT library, fixed from
# placement on and kept (the flops once their trees stand). Counts are cells
# of each kind in one group. The first tie-low cell holds the flops' data
# pins, the second the gates' inputs; the tie-high cell is open, a source of
# 1 for an ECO.
set spare(prefix)        spare_
set spare(suffix)        _ASAP7_75t_L
set spare(cells) {
  INVx2   2  BUFx2   2  NAND2x1 2  NOR2x1  2
  AND2x2  1  OR2x2   1  XOR2x1  1  NAND3x1 1
  AOI21x1 1  OAI21x1 1  AOI22x1 1  OAI22x1 1
  HB1xp67 1  SDFHx1  4  TIEHIx1 1  TIELOx1 2
}
set spare(groups)        30
set spare(lloyd_steps)   20
# The ECO class that the groups within reach of any unit must hold, and
# that reach (um) around the unit's cells
set spare(class_gates)   40
set spare(class_flops)   12
set spare(reach)         30.0
# Groups are added at registers farther than the reach less this margin
# (um) from every group, up to far_groups of them
set spare(reach_margin)  2.0
set spare(far_groups)    24
# A group's flops join the clock area of most of its this many nearest
# registers, unless the group was added for an area
set spare(area_vote)     16
# Each bit of the ID register's revision field, and how many there are
set spare(revision_ties) {^u_ring_node\.g_revision\[(\d+)\]\.u_bit\.g_(?:high|low)\.u_tie$}
set spare(revision_bits) 8
