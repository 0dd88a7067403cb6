# ============================================================================
# timing_model.tcl
# Liberty timing model of the routed smap block
# ============================================================================
# One session per corner (CORNER=SS, FF or TT), with only that corner's
# libraries read, because with several corners loaded the fast view takes
# the slow clock-to-output.

source flow/setup.tcl
source flow/corners.tcl

set corner [string toupper $::env(CORNER)]
set name   ${design}_[string tolower $corner]

foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
foreach lef $lef_files {
  read_lef $lef
}
read_def $build_dir/final/$design.def

# The SDC copy has no set_driving_cell, which would add the clock port's
# driver to every arc of the model.
read_sdc $::env(SDC)
read_spef $build_dir/final/$design.spef

report_tns -digits 1
report_wns -digits 1

set model $build_dir/views/$name.lib
write_timing_model -library_name $name -cell_name $design $model

# ---------------------------------------------------------------- output derates
# The layout tool writes the checks at the inputs with the derates of the
# SDC but the clock-to-output arcs without them, about 5% optimistic for
# setup and for hold at the top. Each clock-to-output delay table is scaled
# here by the late derate, or by the early one in the groups with an
# sdf_cond, which hold the early times. This is exact only where cells and
# nets carry the same derate.
set channel [open $::env(SDC)]
set constraints [read $channel]
close $channel
foreach {when} {early late} {
  set factors {}
  foreach kind {cell_delay net_delay} {
    if {![regexp -line "^set_timing_derate -$when +-$kind +(\\S+)\\s*$" $constraints -> factor]} {
      error "no design-wide $when $kind derate in $::env(SDC)"
    }
    lappend factors $factor
  }
  if {[lindex $factors 0] != [lindex $factors 1]} {
    error "$when derates of cells and nets differ ($factors), so the arcs cannot be scaled"
  }
  set derate($when) [lindex $factors 0]
}

proc scale_numbers {text factor} {
  set result ""
  set start 0
  foreach range [regexp -all -indices -inline -- {-?[0-9]+(?:\.[0-9]+)?(?:e[-+]?[0-9]+)?} $text] {
    lassign $range first last
    append result [string range $text $start [expr {$first - 1}]] \
      [format %.2f [expr {[string range $text $first $last] * $factor}]]
    set start [expr {$last + 1}]
  }
  append result [string range $text $start end]
}

set channel [open $model]
set lines [split [read $channel] "\n"]
close $channel
set output {}
set group {}
set scaled 0
foreach line $lines {
  if {![llength $group] && ![regexp {^\s*timing\(\) \{} $line]} {
    lappend output $line
    continue
  }
  lappend group $line
  set text [join $group "\n"]
  if {[regexp -all {\{} $text] != [regexp -all {\}} $text]} continue
  if {[regexp {timing_type : (rising|falling)_edge;} $text]} {
    set factor [expr {[regexp {sdf_cond :} $text] ? $derate(early) : $derate(late)}]
    set result ""
    while {[regexp -indices {cell_(?:rise|fall)\([^)]*\) \{\s*values\(([^)]*)\)} $text -> range]} {
      lassign $range first last
      append result [string range $text 0 [expr {$first - 1}]] [scale_numbers [string range $text $first $last] $factor]
      set text [string range $text [expr {$last + 1}] end]
    }
    set text "$result$text"
    incr scaled
  }
  lappend output $text
  set group {}
}
if {!$scaled} {
  error "no clock-to-output arcs found in $model"
}
set channel [open $model w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts "timing model: $scaled clock-to-output groups scaled by $derate(late) late and $derate(early) early"
