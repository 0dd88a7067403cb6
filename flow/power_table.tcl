# ============================================================================
# power_table.tcl
# Workload power of a sign-off run by unit and class
# ============================================================================
#
# tclsh flow/power_table.tcl RUN_DIR [LIMITS] > table.txt
#
# RUN_DIR is a sign-off run's output folder (power/instances.tsv and
# report.json). The class sums must equal the run's own class figures, so a
# changed cell naming or a cut file fails here rather than giving a wrong table.

package require json

if {[llength $argv] < 1} {
  puts stderr "usage: tclsh flow/power_table.tcl RUN_DIR \[LIMITS\]"
  exit 2
}
set run_dir [lindex $argv 0]
set limits  [expr {[llength $argv] > 1 ? [lindex $argv 1] : "signoff/smap.limits.toml"}]

proc fail {message} {
  puts stderr "power_table: FAIL $message"
  exit 1
}

foreach file [list $run_dir/power/instances.tsv $run_dir/report.json $limits] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# ---------------------------------------------------------------- macro additions
# The specification's power added to each macro instance, as the locked
# limits give it to the sign-off command
set macro_add [dict create]
set handle [open $limits]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> name value]} {
    dict set macro_add $name $value
  }
}
close $handle
if {[dict size $macro_add] == 0} {
  fail "no macro_mw entries in $limits"
}

# ---------------------------------------------------------------- units and classes
set units {
  lanes           {^g_lane\[[0-9]+\]\.u_lane\.}
  layer_buffers   {^g_stream\[[0-9]+\]\.u_layer_buffer\.}
  chain_egress    {^g_chain\[[0-9]+\]\.u_egress\.}
  ingress_unpack  {^u_ingress_unpack\.}
  layer_reader    {^u_layer_reader\.}
  precoder_loader {^u_precoder_loader\.}
  beam_tracker    {^u_beam_tracker\.}
  slot_sequencer  {^u_slot_sequencer\.}
  ring_node       {^u_ring_node\.}
  clock_regions   {^u_clock_regions\.}
  resets          {^u_(core|fh|ring)_(reset|down_[a-z]+)\.}
  spares          {^spare_}
  top_level       {^[^.]+$}
}
set classes {macro sequential clock combinational}

# Clock network: gates, the tree builder's buffers and the trunk's own cells
proc class_of {instance cell} {
  set leaf [lindex [split $instance .] end]
  if {[regexp {^fake} $cell]} {
    return macro
  }
  if {[regexp {^ICG} $cell] || [regexp {^(clkbuf_|clkload|memory_clock_buffer_|core_clk_.*_buf$)} $leaf]} {
    return clock
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $cell]} {
    return sequential
  }
  return combinational
}

# ---------------------------------------------------------------- sums
set total   [dict create]
set leakage [dict create]
set count   [dict create]
set macros  [dict create]
set handle [open $run_dir/power/instances.tsv]
set header [gets $handle]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "unexpected header in instances.tsv: $header"
}
set line_number 1
while {[gets $handle line] >= 0} {
  incr line_number
  set fields [split $line "\t"]
  if {[llength $fields] != 6} {
    fail "line $line_number of instances.tsv has [llength $fields] fields"
  }
  lassign $fields instance cell internal switching leak power
  foreach value [list $internal $switching $leak $power] {
    if {![string is double -strict $value]} {
      fail "line $line_number of instances.tsv: '$value' is not a number"
    }
  }
  set unit ""
  foreach {name pattern} $units {
    if {[regexp $pattern $instance]} {
      set unit $name
      break
    }
  }
  if {$unit eq ""} {
    fail "line $line_number of instances.tsv: $instance belongs to no unit"
  }
  set class [class_of $instance $cell]
  if {$class eq "macro"} {
    if {![dict exists $macro_add $cell]} {
      fail "macro $cell has no macro_mw entry"
    }
    set power [expr {$power + [dict get $macro_add $cell] * 1e-3}]
    dict incr macros $cell
  }
  dict set total $unit $class [expr {[dict exists $total $unit $class] ? [dict get $total $unit $class] + $power : $power}]
  dict set leakage $unit [expr {[dict exists $leakage $unit] ? [dict get $leakage $unit] + $leak : $leak}]
  dict incr count $unit
}
close $handle
if {$line_number < 2} {
  fail "instances.tsv holds no instance"
}

# ---------------------------------------------------------------- agreement with the run
set handle [open $run_dir/report.json]
set report [json::json2dict [read $handle]]
close $handle
set figures [dict get $report checks power figures]
set checked {
  macro         macro_power_mw
  sequential    sequential_power_mw
  clock         clock_power_mw
  combinational combinational_power_mw
}
set grand 0.0
foreach {class figure} $checked {
  set sum 0.0
  foreach unit [dict keys $total] {
    if {[dict exists $total $unit $class]} {
      set sum [expr {$sum + 1e3 * [dict get $total $unit $class]}]
    }
  }
  set grand [expr {$grand + $sum}]
  set expected [dict get $figures $figure value]
  if {abs($sum - $expected) > max(0.05, 0.002 * abs($expected))} {
    fail [format "%s sums to %.3f mW, the run gives %s %.3f mW" $class $sum $figure $expected]
  }
}
set expected [dict get $figures power_mw value]
if {abs($grand - $expected) > max(0.05, 0.002 * $expected)} {
  fail [format "total sums to %.3f mW, the run gives power_mw %.3f mW" $grand $expected]
}

# ---------------------------------------------------------------- table
set run_text ""
foreach item [dict get $report checks power items] {
  if {[dict get $item name] eq "total"} {
    set run_text [dict get $item text]
  }
}
if {$run_text eq ""} {
  fail "report.json has no total item under power"
}
puts "Workload power by unit and class in mW, $run_text"
set line [format "%-16s %8s" unit instances]
foreach class $classes {
  append line [format " %13s" $class]
}
append line [format " %9s %9s" total leakage]
puts $line
set column_sums [dict create]
foreach {unit pattern} $units {
  if {![dict exists $count $unit]} continue
  set line [format "%-16s %8d" $unit [dict get $count $unit]]
  set row 0.0
  foreach class $classes {
    set value [expr {[dict exists $total $unit $class] ? 1e3 * [dict get $total $unit $class] : 0.0}]
    set row [expr {$row + $value}]
    dict set column_sums $class [expr {([dict exists $column_sums $class] ? [dict get $column_sums $class] : 0.0) + $value}]
    append line [format " %13.2f" $value]
  }
  append line [format " %9.2f %9.3f" $row [expr {1e3 * [dict get $leakage $unit]}]]
  puts $line
}
set line [format "%-16s %8s" all ""]
foreach class $classes {
  append line [format " %13.2f" [dict get $column_sums $class]]
}
set all_leakage 0.0
foreach unit [dict keys $leakage] {
  set all_leakage [expr {$all_leakage + 1e3 * [dict get $leakage $unit]}]
}
append line [format " %9.2f %9.3f" $grand $all_leakage]
puts $line
set added 0.0
foreach cell [dict keys $macros] {
  set added [expr {$added + [dict get $macros $cell] * [dict get $macro_add $cell]}]
}
puts [format "Macro column includes %.1f mW of the specification's per-instance addition." $added]
