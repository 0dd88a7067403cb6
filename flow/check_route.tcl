# ============================================================================
# check_route.tcl
# Routed slack, limits and router violations against the pending list
# ============================================================================
# Usage: tclsh flow/check_route.tcl TIMING_REPORT PENDING_LIST
# A negative worst slack passes only where the pending list has a row
# route_slack_SCENE_DELAY, and a count of broken limits or router violations
# above 0 only where it has route_slew, route_capacitance, route_fanout or
# route_drc. A figure that is missing or unparsed fails.

lassign $argv report_file pending_file
set scenes {ss ff shift_ss shift_ff}
set failed 0

if {[catch {
  set report [open $report_file]
  set text [read $report]
  close $report
} message]} {
  puts "FAIL  route_slack  cannot read $report_file: $message"
  exit 1
}

set pending {}
if {[file exists $pending_file]} {
  set list [open $pending_file]
  foreach line [split [read $list] "\n"] {
    if {[regexp {^(\S+)} $line -> key]} {
      lappend pending $key
    }
  }
  close $list
}

foreach scene $scenes {
  foreach delay {max min} {
    set key route_slack_${scene}_${delay}
    if {![regexp -line "^$scene +$delay +worst slack (\\S+)" $text -> slack]
        || ![string is double -strict $slack]} {
      puts "FAIL  $key  no figure in $report_file"
      incr failed
    } elseif {$slack >= 0} {
      puts [format "PASS  %-26s %.1f ps" $key $slack]
    } elseif {$key in $pending} {
      puts [format "OPEN  %-26s %.1f ps, listed in %s" $key $slack $pending_file]
    } else {
      puts [format "FAIL  %-26s %.1f ps" $key $slack]
      incr failed
    }
  }
}

foreach {kind key} {slew route_slew capacitance route_capacitance fanout route_fanout router route_drc} {
  if {![regexp -line "^$kind +violations +(\\S+)\\s*$" $text -> count]
      || ![string is integer -strict $count]} {
    puts "FAIL  $key  no figure in $report_file"
    incr failed
  } elseif {$count == 0} {
    puts [format "PASS  %-26s 0" $key]
  } elseif {$key in $pending} {
    puts [format "OPEN  %-26s %d, listed in %s" $key $count $pending_file]
  } else {
    puts [format "FAIL  %-26s %d" $key $count]
    incr failed
  }
}

exit [expr {$failed ? 1 : 0}]
