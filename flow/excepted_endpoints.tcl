# ============================================================================
# excepted_endpoints.tcl
# Endpoints of every path exception of one mode
# ============================================================================

if {[catch {

set platform $::env(FLOW_HOME)/platforms/asap7
source flow/corners.tcl

set mode $::env(MODE)
if {$mode ni {func shift}} {
  error "MODE out of range: $mode"
}

# ---------------------------------------------------------------- sign-off record
# The record names each site by the path of the clone that ran, so a site is
# compared from constraints/ on. Lines of one site are kept in their order.
set record {}
set channel [open $::env(RECORD)]
set text [read $channel]
close $channel
foreach line [split $text "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] ne "covers"} continue
  lassign $fields - command site count
  set parts [lmap part [split $site |] {
    if {![regexp {(constraints/[^/|]+:\d+)$} $part -> part]} {
      error "cannot parse the record line '$line'"
    }
    set part
  }]
  if {[llength $fields] != 4 || ![string is digit -strict $count] || ![llength $parts]} {
    error "cannot parse the record line '$line'"
  }
  dict lappend record [join $parts |] [list $command $count]
}
if {![dict size $record]} {
  error "no covers line in $::env(RECORD)"
}

# ---------------------------------------------------------------- layout
set final $::env(FINAL)
suppress_msg 1010
foreach lib [corner_libraries SS] {
  read_liberty $lib
}
read_verilog $final/smap.v
link_design smap

# ---------------------------------------------------------------- constraints, exceptions held back
# Each exception is noted with its site, the SDC lines of one file that led
# to the call, innermost first. A line inside a foreach is called once per
# pass from the same site, so the calls are told apart by their pass number,
# which follows the loop's order as the record's lines of that site do. The
# -from objects of each pass (one reset pin each) name it in the listing.
set held {}
set passes {}
proc hold {command args} {
  global held passes
  set lines {}
  set file ""
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] ne "source" || ![regexp {constraints/[^/]+$} [dict get $frame file] name]} continue
    if {$file ne "" && $name ne $file} break
    set file $name
    lappend lines $name:[dict get $frame line]
  }
  if {![llength $lines]} {
    error "$command outside the constraints: $args"
  }
  set site [join $lines |]
  dict incr passes $site
  lappend held [list $command $site [dict get $passes $site] $args]
}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups} {
  rename ::$command {}
  interp alias {} ::$command {} hold $command
}

set ::clock_tree_built 1
source constraints/smap_$mode.sdc
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Delay limits cut no path and bound paths that had no clock, so they are
# applied before the matching. False paths and multicycles are not, so that
# each exception meets every path that it names, and an endpoint that two
# exceptions name counts for both.
foreach exception $held {
  lassign $exception command site pass arguments
  if {$command in {set_max_delay set_min_delay}} {
    ::sta::$command {*}$arguments
  }
}
read_spef $final/smap.spef

# ---------------------------------------------------------------- endpoints of each exception
proc names {objects} {
  set objects [join $objects]
  if {[llength $objects] > 3} {
    return "[llength $objects] objects"
  }
  join [lmap object $objects { get_full_name $object }]
}

# Each exception is matched on min and max paths alike, as the record counts
# it. A -hold exception then also counts a pin that only a max path reaches,
# such as a reset bypass input that a delay limit makes an internal endpoint.
set listing [open $::env(OUT) w]
set counted {}
set order {}
foreach exception $held {
  lassign $exception command site pass arguments
  set filter {}
  set groups {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {[regexp {^-(rise_|fall_)?(from|through|to)$} $word]} {
      lappend filter $word [lindex $arguments [incr at]]
    } elseif {$word eq "-group"} {
      lappend groups [get_clocks [lindex $arguments [incr at]]]
    } elseif {$word in {-comment -name}} {
      incr at
    }
  }

  # A clock group names every ordered pair of its groups, and a single group
  # every other clock.
  set filters [list $filter]
  if {$command eq "set_clock_groups"} {
    if {[llength $groups] == 1} {
      lappend groups [lmap clock [all_clocks] { if {$clock in [lindex $groups 0]} continue; set clock }]
    }
    set filters {}
    foreach one $groups {
      foreach other $groups {
        if {$one ne $other} {
          lappend filters [list -from $one -to $other]
        }
      }
    }
  }

  # A query that joins -from and -to clocks with -through can come back empty
  # after queries of another shape in the same session, so a count of 0 is
  # suspect. The record comparison catches it as a count that differs.
  set endpoints {}
  foreach filter $filters {
    foreach end [find_timing_paths -path_delay min_max -group_path_count 100000000 -endpoint_path_count 1 {*}$filter] {
      dict set endpoints [get_full_name [get_property $end endpoint]] 1
    }
  }
  foreach endpoint [lsort [dict keys $endpoints]] {
    puts $listing "$site\t$pass\t$command\t$endpoint"
  }
  set what [join [lmap {word objects} [join $filters] { string cat $word " " [names $objects] }]]
  dict set counted $site $pass [list $command [dict size $endpoints] $what]
  if {$site ni $order} {
    lappend order $site
  }
}
close $listing

# ---------------------------------------------------------------- against the record
set failed 0
set listed 0
set total 0
set recorded_total 0
foreach site [dict keys $record] {
  if {$site ni $order} {
    lappend order $site
  }
}
foreach site $order {
  set lines [expr {[dict exists $record $site] ? [dict get $record $site] : {}}]
  set found [expr {[dict exists $counted $site] ? [dict get $counted $site] : {}}]
  for {set pass 1} {$pass <= max([llength $lines], [dict size $found])} {incr pass} {
    set label [regsub -all {\|[^|]+:} $site |][expr {$pass > 1 || [llength $lines] > 1 ? " pass $pass" : ""}]
    if {![dict exists $found $pass]} {
      lassign [lindex $lines $pass-1] command recorded
      puts [format "FAIL  %-40s %-16s %6s  record %6d  in the record, not listed" $label $command - $recorded]
      incr failed
      incr recorded_total $recorded
      continue
    }
    lassign [dict get $found $pass] command count what
    incr listed
    incr total $count
    if {$pass > [llength $lines]} {
      puts [format "FAIL  %-40s %-16s %6d  record %6s  listed, not in the record" $label $command $count -]
      incr failed
      continue
    }
    lassign [lindex $lines $pass-1] recorded_command recorded
    incr recorded_total $recorded
    set verdict [expr {$command eq $recorded_command && $count == $recorded ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failed
    }
    puts [format "%s  %-40s %-16s %6d  record %6d  %s" $verdict $label $command $count $recorded $what]
  }
}
puts "INFO  excepted endpoints $total, record $recorded_total"

if {$failed} {
  puts "FAIL  excepted endpoints: $failed exceptions differ from the record"
  exit 1
}
puts "PASS  excepted endpoints: $listed exceptions as recorded, listing in $::env(OUT)"

} message]} {
  puts "FAIL  excepted endpoints: $message"
  exit 1
}
