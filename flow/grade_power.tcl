# ============================================================================
# grade_power.tcl
# Workload power of the final layout at one core clock
# ============================================================================
# One session at the typical corner (SDC with the grade's core period, SAIF
# and COUNT from flow/grade_power.py, DEF, SPEF, OUT). Exits 1 on anything
# that cannot be read, and on activity that does not land on every pin.

if {[catch {

source flow/setup.tcl
source flow/corners.tcl

set period $::env(PERIOD)
set saif   $::env(SAIF)
set def    $::env(DEF)
set spef   $::env(SPEF)
set output $::env(OUT)

set handle [open $::env(COUNT)]
set expected [string trim [read $handle]]
close $handle
if {![string is integer -strict $expected] || $expected <= 0} {
  error "no pin count in $::env(COUNT)"
}

# ---------------------------------------------------------------- layout
foreach lef $lef_files {
  read_lef $lef
}
foreach lib [corner_libraries TT] {
  read_liberty $lib
}
read_def $def
set ::clock_tree_built 1
read_sdc $::env(SDC)
set applied [get_property [get_clocks core_clk] period]
if {abs($applied - $period) > 0.005} {
  error "core_clk runs at $applied ps after $::env(SDC), not at $period ps"
}
read_spef $spef

# ---------------------------------------------------------------- activity
# Registers, memory outputs, clock gates and inputs carry the workload's
# own activity; the timer carries it through the logic between them.
sta::redirect_string_begin
read_saif -scope smap $saif
set text [sta::redirect_string_end]
puts $text
if {![regexp {Annotated (\d+) pin activities} $text -> annotated]} {
  error "read_saif gave no count of annotated pins"
}
if {$annotated != $expected} {
  error "$annotated of the $expected pins in $saif found in the netlist"
}
report_activity_annotation

# ---------------------------------------------------------------- power
sta::redirect_string_begin
report_power -format json -digits 6
set text [sta::redirect_string_end]
package require json
set power [json::json2dict $text]

set macros [dict create]
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[string match fake* $cell]} {
    dict incr macros $cell
  }
}

set lines [list \
  [format "grade power core_clk %s ps, typical corner, %s with %s" $period $def $spef] \
  [format "activity annotated %d of %d pins from %s" $annotated $expected $saif]]
foreach {group key} {sequential Sequential combinational Combinational clock Clock macro Macro pad Pad total Total} {
  if {![dict exists $power $key]} {
    error "no $key group in the power report"
  }
  set figures [dict get $power $key]
  set values {}
  foreach field {internal switching leakage total} {
    lappend values [expr {1e3 * [dict get $figures $field]}]
  }
  lappend lines [format "group %-13s internal %.4f switching %.4f leakage %.4f total %.4f mW" $group {*}$values]
}
dict for {cell count} $macros {
  lappend lines "macros $cell $count"
}

set handle [open $output w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]

} message]} {
  puts "grade_power: FAIL $message"
  exit 1
}
