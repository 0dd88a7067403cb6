# ============================================================================
# route.tcl
# Global and detailed routing and fill of smap
# ============================================================================

source flow/setup.tcl
source flow/corners.tcl

read_corner_libraries
read_db $build_dir/cts/$design.odb

set ::clock_tree_built 1
read_modes

set block [ord::get_db_block]
file mkdir $build_dir/route

# ---------------------------------------------------------------- register file pin access
# The register files' M4 pins lie 24 nm from the ends of their supply
# stripes. A via dropped on a pin, or just outside it, has M4 around it that
# breaks spacing to the stripes, so M5 is blocked along each pin edge and
# every pin is left on M4 for 0.15 um before the wire turns up.
set tech    [ord::get_db_tech]
set dbu     [$block getDbUnitsPerMicron]
set inside  [expr {round(0.10 * $dbu)}]
set outside [expr {round(0.15 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] - $inside}]
    set x1 [expr {[$box xMax] + $outside}]
  } else {
    set x0 [expr {[$box xMin] - $outside}]
    set x1 [expr {[$box xMin] + $inside}]
  }
  odb::dbObstruction_create $block [$tech findLayer M5] $x0 [$box yMin] $x1 [$box yMax]
}

# ---------------------------------------------------------------- global route
# An overflow stops the run here, with the congestion report written.
global_route -guide_file $build_dir/route/$design.guide \
  -congestion_report_file $build_dir/route/congestion.rpt

# ---------------------------------------------------------------- repair on global routes
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -hold

set_mode shift
repair_timing -hold
set_mode func

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/route/congestion_repair.rpt

estimate_parasitics -global_routing
set report [open $build_dir/route/global_timing.rpt w]
foreach scene {ss ff shift_ss shift_ff} {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    puts $report [format "%-9s %-4s worst slack %s" $scene $delay $slack]
    puts [format "route: global %-9s %-4s worst slack %s" $scene $delay $slack]
  }
}
close $report

# ---------------------------------------------------------------- detailed route
# The router gets a wall-time limit, so that a route that does not converge
# ends with its violations listed rather than running on.
detailed_route -output_drc $build_dir/route/drc.rpt -droute_time_limit 5400 -verbose 1

# ASAP7's technology LEF has no antenna rules, so this finds nothing there.
check_antennas -report_file $build_dir/route/antenna.rpt

# ---------------------------------------------------------------- fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ---------------------------------------------------------------- save
write_db  $build_dir/route/$design.odb
write_def $build_dir/route/$design.def
write_flags $build_dir/route/$design.flags

# ---------------------------------------------------------------- router violations
# The stage fails on any violation that the router leaves, after the
# database and reports are written.
set drc_report [open $build_dir/route/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $drc_report]]
close $drc_report
puts "route: $violations router violation(s) left"
if {$violations} {
  error "route: $violations router violation(s) left, listed in $build_dir/route/drc.rpt"
}
