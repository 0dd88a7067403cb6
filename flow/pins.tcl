# ============================================================================
# pins.tcl
# Edge assignment of the ports of smap
# ============================================================================

# West: fronthaul ingress. East: egress and beam commands. North: core_clk at
# the centre of the edge with its reset. South: register ring and test ports,
# under the keep-out, where the ring node sits.
proc constrain_pins {} {
  global routing
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
  set top_y    [expr {double([$die yMax]) / $dbu}]

  set keepout [lindex [$block getBlockages] 0]
  set south_x0 [expr {double([[$keepout getBBox] xMin]) / $dbu}]
  set south_x1 [expr {double([[$keepout getBBox] xMax]) / $dbu}]

  set_io_pin_constraint -region left:*  -pin_names {fh_clk fh_rst_n ingress_data[*] ingress_valid ingress_credit[*]}
  set_io_pin_constraint -region right:* -pin_names {egress_data[*] egress_valid[*] egress_symbol_start[*] beam_command[*] beam_strobe[*]}
  set_io_pin_constraint -region top:[expr {$centre_x - 6}]-[expr {$centre_x + 6}] -pin_names {core_rst_n}
  set_io_pin_constraint -region bottom:$south_x0-$south_x1 \
    -pin_names {ring_clk ring_rst_n ring_in[*] ring_out[*] scan_en test_mode scan_in[*] scan_out[*]}

  place_pin -pin_name core_clk -layer $routing(pin_vertical) -location [list $centre_x $top_y] -force_to_die_boundary
}
