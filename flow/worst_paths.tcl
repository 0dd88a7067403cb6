# ============================================================================
# worst_paths.tcl
# Ten worst paths of one mode at one corner
# ============================================================================
# One session per mode and corner (MODE=func or shift, CORNER=SS or FF,
# DELAY=max or min). Each line splits the data path into cell and wire
# delay, so that its class can be read off. Exits 1 on anything that cannot
# be timed.

if {[catch {

source flow/setup.tcl
source flow/corners.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)
set delay  $::env(DELAY)
set def    $::env(DEF)
set spef   $::env(SPEF)
set output $::env(OUT)
if {$mode ni {func shift} || $corner ni {SS FF} || $delay ni {max min}} {
  error "worst_paths: MODE, CORNER or DELAY out of range: $mode $corner $delay"
}

foreach lef $lef_files {
  read_lef $lef
}
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_def $def
set ::clock_tree_built 1
read_sdc constraints/smap_$mode.sdc
read_spef $spef

# ---------------------------------------------------------------- paths
set paths [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  error "worst_paths: no $delay path in mode $mode at $corner"
}

set report [open $output w]
puts $report "# $mode $corner $delay, $def with $spef"
puts $report [format "%8s %5s %8s %8s %8s %8s  %s" slack cells cell_ps wire_ps launch arrival "startpoint -> endpoint"]
foreach path [lrange $paths 0 9] {
  set points [get_property $path points]
  set cell_delay 0.0
  set wire_delay 0.0
  set cells 0
  set previous ""
  foreach point $points {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "output"} {
        set cell_delay [expr {$cell_delay + $step}]
        incr cells
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous $arrival
  }
  set launch [get_property [lindex $points 0] arrival]
  puts $report [format "%8.1f %5d %8.1f %8.1f %8.1f %8.1f  %s -> %s" \
    [get_property $path slack] $cells $cell_delay $wire_delay $launch $previous \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

# The worst three in full, clock paths expanded, for the log
report_checks -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1

} message]} {
  puts "worst_paths: $message"
  exit 1
}
