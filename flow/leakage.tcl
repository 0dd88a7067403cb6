# ============================================================================
# leakage.tcl
# Standard cell and macro leakage of the final layout by corner
# ============================================================================
# One session per corner (CORNER=SS or TT). Leakage needs no activity, so
# the timer's power report gives it from the libraries alone. Exits 1 on
# anything that cannot be read.

if {[catch {

source flow/setup.tcl
source flow/corners.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set def    [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/final/$design.def"}]
if {$corner ni {SS TT FF}} {
  error "unknown corner $corner"
}

foreach lef $lef_files {
  read_lef $lef
}
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_def $def
read_sdc constraints/smap_func.sdc

# ---------------------------------------------------------------- sums by class
set classes [dict create macro 0.0 sequential 0.0 clock 0.0 combinational 0.0]
set counts  [dict create macro 0 sequential 0 clock 0 combinational 0]
set slvt 0.0
set spare_leak 0.0
set spare_count 0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set name [get_full_name $inst]
  set leaf [lindex [split $name .] end]
  if {[regexp {^(TAP|FILLER|DECAP)} $cell]} continue
  if {[regexp {^fake} $cell]} {
    set class macro
  } elseif {[regexp {^ICG} $cell] || [regexp {^(clkbuf_|clkload|core_clk_.*_buf$)} $leaf]} {
    set class clock
  } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $cell]} {
    set class sequential
  } else {
    set class combinational
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set leak [lindex $power 2]
  if {![string is double -strict $leak]} {
    error "no leakage for $name ($cell)"
  }
  dict set classes $class [expr {[dict get $classes $class] + $leak}]
  dict incr counts $class
  if {[string match spare_* $name]} {
    set spare_leak [expr {$spare_leak + $leak}]
    incr spare_count
  }
  if {[string match *_ASAP7_75t_SL $cell]} {
    set slvt [expr {$slvt + $leak}]
  }
}

set cells 0.0
puts [format "leakage %s: %s" $corner $def]
foreach class {sequential clock combinational macro} {
  puts [format "leakage %-2s %-14s %6d cells %9.3f mW" $corner $class [dict get $counts $class] [expr {1e3 * [dict get $classes $class]}]]
  if {$class ne "macro"} {
    set cells [expr {$cells + [dict get $classes $class]}]
  }
}
puts [format "leakage %-2s standard cells  %9.3f mW, of which SLVT %.3f mW" $corner [expr {1e3 * $cells}] [expr {1e3 * $slvt}]]
puts [format "leakage %-2s spare cells    %6d cells %9.4f mW, within the classes above" $corner $spare_count [expr {1e3 * $spare_leak}]]

} message]} {
  puts "leakage: FAIL could not measure: $message"
  exit 1
}
