# ============================================================================
# excepted_mute_paths.tcl
# Paths of a metal-only change that an exception matches
# ============================================================================
# Under the timer, one session per exception (INDEX, in the order of the
# calls), on the final layout in FINAL with the edit list EDITS: every path
# that starts at a used spare flop, ends at one or passes through a used
# spare gate and that the exception names, with its class. EXTRA_SDC, if
# given, is sourced after the mode's constraints (the bad case). Under
# tclsh, the verdicts on every session's listing:
#
#   tclsh flow/excepted_mute_paths.tcl verdicts FOLDER
#
# A path of a reset pin, of the scan ports or of the ring_clk to core_clk
# crossing from a transfer flop to a core copy flop is expected, and any
# other excepted path of the change fails. Every part exits 1 on anything
# that cannot be read.

# ---------------------------------------------------------------- verdicts
if {[info commands read_verilog] eq ""} {
  lassign $argv mode folder
  if {$mode ne "verdicts" || $folder eq ""} {
    puts "usage: tclsh flow/excepted_mute_paths.tcl verdicts FOLDER"
    exit 2
  }
  set failed 0
  set sessions [lsort -dictionary [glob -nocomplain $folder/exception_*.tsv]]
  set expected ""
  foreach session $sessions {
    set channel [open $session]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set last [lindex $lines end]
    if {![regexp {^done\t(\d+)\t(\d+)\t(\S+)\t(\d+)\t(\S+)\t(\d+)\t(\d+)$} $last -> index count command pass site max min]} {
      puts "FAIL  [file tail $session]: no closing line, the session did not end"
      incr failed
      continue
    }
    set expected $count
    set classes {}
    foreach line [lrange $lines 0 end-1] {
      lassign [split $line "\t"] class start end delay cells
      if {$class eq "other"} {
        puts "FAIL  $site pass $pass $command: $start -> $end ($delay, through $cells)"
        incr failed
      }
      dict incr classes $class
    }
    set summary [join [lmap {class paths} $classes { string cat $class " " $paths }] ", "]
    puts [format "%s  %-36s %-15s %3d paths  %s" [expr {$failed ? "INFO" : "PASS"}] "$site pass $pass" $command \
      [expr {[llength $lines] - 1}] [expr {$summary eq "" ? "none" : $summary}]]
  }
  if {$expected eq "" || [llength $sessions] != $expected} {
    puts "FAIL  [llength $sessions] sessions for [expr {$expected eq "" ? "an unknown number of" : $expected}] exceptions"
    incr failed
  }
  if {$failed} {
    puts "excepted-mute-paths: FAIL, $failed excepted paths or sessions outside the expected classes"
    exit 1
  }
  puts "excepted-mute-paths: PASS, every excepted path of the change is a reset, scan or qualified crossing path"
  exit 0
}

# ---------------------------------------------------------------- session
if {[catch {

set platform $::env(FLOW_HOME)/platforms/asap7
source flow/corners.tcl
suppress_msg 1010

set mode  $::env(MODE)
set final $::env(FINAL)
set index $::env(INDEX)
foreach lib [corner_libraries SS] {
  read_liberty $lib
}
read_verilog $final/smap.v
link_design smap

# ---------------------------------------------------------------- cells of the change
set flops {}
set gates {}
set channel [open $::env(EDITS)]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^connect\s+(spare_\w+)/(\w+)\s} $line -> cell pin]} continue
  if {[string match "spare_revision_*" $cell] || $pin eq "SI"} continue
  if {[string match "*_sdfh_*" $cell]} {
    if {$cell ni $flops} { lappend flops $cell }
  } elseif {$cell ni $gates} {
    lappend gates $cell
  }
}
close $channel
if {![llength $flops] || ![llength $gates]} {
  error "no used spare flop or gate in $::env(EDITS)"
}

# ---------------------------------------------------------------- constraints, exceptions held back
# Each exception is noted with its site and its pass through that site, as
# in flow/excepted_endpoints.tcl.
set held {}
set passes {}
proc hold {command args} {
  global held passes
  set site ""
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [regexp {(constraints|tests/cases)/[^/]+$} [dict get $frame file] file]} {
      set site $file:[dict get $frame line]
      break
    }
  }
  if {$site eq ""} {
    error "$command outside the constraints: $args"
  }
  dict incr passes $site
  lappend held [list $command $site [dict get $passes $site] $args]
}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups} {
  rename ::$command {}
  interp alias {} ::$command {} hold $command
}

set ::clock_tree_built 1
source constraints/smap_$mode.sdc
if {[info exists ::env(EXTRA_SDC)]} {
  source $::env(EXTRA_SDC)
}
set_operating_conditions -analysis_type on_chip_variation
foreach exception $held {
  lassign $exception command site pass arguments
  if {$command in {set_max_delay set_min_delay}} {
    ::sta::$command {*}$arguments
  }
}
if {$index >= [llength $held]} {
  error "no exception $index of [llength $held]"
}

# ---------------------------------------------------------------- pins of the change
# A path from a spare flop is caught at the loads of its QN net, since a
# -through at QN itself finds nothing together with a -from clock.
set starts {}
foreach flop $flops {
  lappend starts {*}[get_pins -of_objects [get_nets -of_objects [get_pins $flop/QN]] -filter "direction == input"]
}
set ends [get_pins [join [lmap flop $flops { list $flop/D $flop/SI $flop/SE }]]]
set outputs [get_pins -of_objects [get_cells $gates] -filter "direction == output"]
set change [concat $starts $ends $outputs]

# ---------------------------------------------------------------- class of the exception
lassign [lindex $held $index] command site pass arguments
set filter {}
set from {}
set to {}
for {set at 0} {$at < [llength $arguments]} {incr at} {
  set word [lindex $arguments $at]
  if {[regexp {^-(rise_|fall_)?(from|through|to)$} $word -> - side]} {
    set objects [lindex $arguments [incr at]]
    lappend filter $word $objects
    if {$side eq "from"} { set from [join [lmap object [join $objects] { get_full_name $object }]] }
    if {$side eq "to"} { set to [join [lmap object [join $objects] { get_full_name $object }]] }
  } elseif {$word in {-comment -name}} {
    incr at
  }
}
proc all_match {names pattern} {
  expr {[llength $names] && [llength [lsearch -all -not -glob $names $pattern]] == 0}
}
if {$command eq "set_clock_groups" || ![llength $filter]} {
  set class other
} elseif {[all_match $from "*_rst_n"]} {
  set class reset
} elseif {[all_match $from "scan_in*"] || [all_match $to "scan_out*"]} {
  set class scan
} elseif {$from eq "ring_clk" && $to eq "core_clk"} {
  set class crossing
} else {
  set class other
}

# ---------------------------------------------------------------- paths
# The query runs for max and min, then max again, which must repeat. Its
# -through lists are ordered, so the change's pins go after the exception's
# own -through and, in a second query, before it.
# A pin in both -through lists crashes the timer, so the change's list
# leaves out the exception's own -through pins.
set named {}
foreach {word objects} $filter {
  if {[regexp {through$} $word]} {
    lappend named {*}[lmap object [join $objects] { get_full_name $object }]
  }
}
set rest [lmap pin $change { if {[get_full_name $pin] in $named} continue; set pin }]
set queries [list [concat $filter [list -through $rest]]]
if {[llength $named]} {
  lappend queries [concat [list -through $rest] $filter]
}
set out [open $::env(OUT) w]
set counts {}
foreach delay {max min max} {
  # A query frees the paths of the one before, so each is read at once.
  set found {}
  foreach query $queries {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1000 {*}$query] {
      set cells [lsort -unique [lmap point [get_property $path points] {
        set cell [file dirname [get_full_name [get_property $point pin]]]
        if {$cell ni $flops && $cell ni $gates} continue
        set cell
      }]]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      # Of the crossing, only a transfer flop to a core copy flop is expected.
      set path_class $class
      if {$class eq "crossing" && !([regexp {^spare_g06_sdfh_\d+/} $start] && [regexp {^spare_g04_sdfh_\d+/D$} $end])} {
        set path_class other
      }
      dict set found [list $path_class $start $end $delay [join $cells ,]] 1
    }
  }
  lappend counts [dict size $found]
  if {[llength $counts] < 3} {
    foreach key [lsort [dict keys $found]] {
      puts $out [join $key "\t"]
    }
  }
}
if {[lindex $counts 0] != [lindex $counts 2]} {
  error "the repeated query found [lindex $counts 2] paths, the first [lindex $counts 0]"
}
puts $out [join [list done $index [llength $held] $command $pass $site {*}[lrange $counts 0 1]] "\t"]
close $out
puts "excepted_mute_paths: $index of [llength $held], $command $site pass $pass, $class, max [lindex $counts 0] min [lindex $counts 1]"

} message]} {
  puts "excepted_mute_paths: FAIL $message"
  exit 1
}
