# ============================================================================
# congestion.tcl
# Global route congestion map of the clocked placement
# ============================================================================

source flow/setup.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $build_dir/cts/$design.def
set_routing_layers -signal [join $routing(signal) -] -clock [join $routing(clock) -]

# ---------------------------------------------------------------- global route
# The route stage's own global route, without its repair, so that the map
# shows the placement as the router first meets it.
global_route -verbose -allow_congestion -congestion_report_file $build_dir/route/congestion_map.rpt

# ---------------------------------------------------------------- picture
gui::set_heatmap Routing ShowLegend 1
save_image -resolution 0.15 \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  $build_dir/route/${design}_congestion.png
