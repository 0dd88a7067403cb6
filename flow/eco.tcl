# ============================================================================
# eco.tcl
# Post-route repair, incremental routing and final views
# ============================================================================

source flow/setup.tcl
source flow/corners.tcl

read_corner_libraries
read_db $build_dir/route/$design.odb

set ::clock_tree_built 1
read_modes

set block [ord::get_db_block]
file mkdir $build_dir/eco $build_dir/final

set scenes(func)  {ss ff}
set scenes(shift) {shift_ss shift_ff}
set eco(rounds)   3

# Hold is repaired to 4 ps past zero. On paths through new hold buffers the
# routed wires came out up to 0.4 ps faster than their estimates, and the
# sign-off timing gave up to 2.8 ps less slack than the router's (run r06).
set eco(hold_margin) 4.0

# ---------------------------------------------------------------- procs
# Placed cells by name, fillers left out
proc cell_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

# Resized, inserted, removed and moved cells between two snapshots
proc cell_changes {before after} {
  set changes [dict create resized {} inserted {} removed {} moved {}]
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      dict lappend changes inserted $name
      continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $cell 0]} {
      dict lappend changes resized $name
    } elseif {[lrange $old 1 3] ne [lrange $cell 1 3]} {
      dict lappend changes moved $name
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# Pins of every signal net, so that a net whose loads or driver changed shows
proc net_terminals {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Worst setup and hold slack and setup TNS of each scene
proc scene_figures {} {
  set figures [dict create]
  foreach scene {ss ff shift_ss shift_ff} {
    dict set figures $scene [list \
      [worst_slack -max -scene $scene] \
      [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene]]
  }
  return $figures
}

proc misses {figures limits} {
  set all {ss ff shift_ss shift_ff}
  expr {[worst_of $figures $all 0] < 0 || [worst_of $figures $all 2] < 0
        || [tcl::mathop::+ {*}$limits] > 0}
}

proc limit_violations {} {
  return [list \
    [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

proc worst_of {figures scene_list index} {
  set worst {}
  foreach scene $scene_list {
    set slack [lindex [dict get $figures $scene] $index]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The timer takes an extraction only through a SPEF that it reads back.
proc extract_and_read {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# ---------------------------------------------------------------- routed timing before
extract_and_read $build_dir/eco/route.spef
set figures_before [scene_figures]
set limits_before  [limit_violations]

# ---------------------------------------------------------------- what to do
# Nothing below changes the database unless a check fails or the hand edit
# file holds a command, so that a clean route passes through untouched.
set hook [open flow/eco_edits.tcl]
set hand_edits 0
foreach line [split [read $hook] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    set hand_edits 1
  }
}
close $hook

# ---------------------------------------------------------------- clean route
if {!$hand_edits && ![misses $figures_before $limits_before]} {
  puts "eco: no violation and no hand edit, the routed database is kept"

  # A copy keeps the date of its source, which would leave the stage out of
  # date, so the copy is dated now.
  file copy -force $build_dir/route/$design.odb $build_dir/eco/$design.odb
  file mtime $build_dir/eco/$design.odb [clock seconds]
  write_def     $build_dir/final/$design.def
  write_flags   $build_dir/final/$design.flags
  write_verilog $build_dir/final/$design.v
  write_spef    $build_dir/final/$design.spef
  set rounds 0
} else {
  set rounds $eco(rounds)
}

# ---------------------------------------------------------------- rounds
# Each round repairs on the parasitics of the last extraction, routes the
# changed nets and extracts again. Rounds end once nothing misses.
set drc_file    $build_dir/route/drc.rpt
set cells_route [cell_snapshot $block]
set rerouted    {}
set steps       {}

set filler_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend filler_masters [[$inst getMaster] getName]
  }
}
set filler_masters [lsort -unique $filler_masters]

for {set round 1} {$round <= $rounds} {incr round} {
  set cells_round [cell_snapshot $block]
  set nets_round  [net_terminals $block]

  # -------------------------------------------------------------- open the route
  # Fillers are taken out to make room and laid again after the route, with
  # the masters that the route stage chose.
  remove_fillers
  global_route -start_incremental

  # -------------------------------------------------------------- hand edits
  if {$round == 1} {
    set cells_before [cell_snapshot $block]
    source flow/eco_edits.tcl
    lappend steps [list $round "hand edits" - [cell_changes $cells_before [cell_snapshot $block]]]
  }

  # -------------------------------------------------------------- repair by mode
  # Each repair acts on both corners of its mode and runs only where that
  # mode misses. Hold goes last, so that setup repair cannot undo it.
  foreach mode {func shift} {
    set_mode $mode

    if {[tcl::mathop::+ {*}[limit_violations]] > 0} {
      set cells_before [cell_snapshot $block]
      repair_design
      lappend steps [list $round "slew, cap, fanout" $mode [cell_changes $cells_before [cell_snapshot $block]]]
    }

    if {[worst_of [scene_figures] $scenes($mode) 0] < 0} {
      set cells_before [cell_snapshot $block]
      repair_timing -setup
      lappend steps [list $round "setup" $mode [cell_changes $cells_before [cell_snapshot $block]]]
    }

    if {[worst_of [scene_figures] $scenes($mode) 2] < 0} {
      set cells_before [cell_snapshot $block]
      repair_timing -hold -hold_margin $eco(hold_margin)
      lappend steps [list $round "hold" $mode [cell_changes $cells_before [cell_snapshot $block]]]
    }
  }
  set_mode func

  # -------------------------------------------------------------- legalize
  # Cells that no step touched are locked, so that only new and resized
  # cells find sites, and get their own status back afterwards.
  set locked {}
  dict for {name cell} [cell_snapshot $block] {
    if {[dict exists $cells_round $name] && [dict get $cells_round $name] eq $cell
        && [lindex $cell 4] eq "PLACED"} {
      set inst [$block findInst $name]
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # -------------------------------------------------------------- nets to route again
  set changes [cell_changes $cells_round [cell_snapshot $block]]
  set reroute {}
  dict for {name pins} [net_terminals $block] {
    if {![dict exists $nets_round $name] || [dict get $nets_round $name] ne $pins} {
      lappend reroute $name
    }
  }
  foreach name [concat [dict get $changes resized] [dict get $changes inserted] [dict get $changes moved]] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend reroute [$net getName]
      }
    }
  }
  set reroute [lsort -unique $reroute]
  foreach name $reroute {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set rerouted [lsort -unique [concat $rerouted $reroute]]
  puts "eco: round $round, [llength $reroute] net(s) to route again"

  # -------------------------------------------------------------- incremental route
  global_route -end_incremental -congestion_report_file $build_dir/eco/congestion_$round.rpt
  detailed_route -output_drc $build_dir/eco/drc.rpt -verbose 1
  set drc_file $build_dir/eco/drc.rpt

  # -------------------------------------------------------------- fill
  filler_placement $filler_masters
  global_connect
  check_placement -verbose

  # -------------------------------------------------------------- save
  write_db      $build_dir/eco/$design.odb
  write_def     $build_dir/final/$design.def
  write_flags   $build_dir/final/$design.flags
  write_verilog $build_dir/final/$design.v

  # -------------------------------------------------------------- routed timing
  extract_and_read $build_dir/final/$design.spef
  if {![misses [scene_figures] [limit_violations]]} break
}

set changes [cell_changes $cells_route [cell_snapshot $block]]
set figures_after [scene_figures]
set limits_after  [limit_violations]

set drc_report [open $drc_file]
set violations [regexp -all -line {^violation type:} [read $drc_report]]
close $drc_report

# ---------------------------------------------------------------- timing report
# Read by the routed slack check, in the form that it parses
set report [open $build_dir/eco/timing.rpt w]
foreach scene {ss ff shift_ss shift_ff} {
  lassign [dict get $figures_after $scene] setup tns hold
  puts $report [format "%-9s %-4s worst slack %s" $scene max $setup]
  puts $report [format "%-9s %-4s worst slack %s" $scene min $hold]
}
foreach kind {slew capacitance fanout} count $limits_after {
  puts $report [format "%-11s violations %d" $kind $count]
}
puts $report [format "%-11s violations %d" router $violations]
close $report
report_tns -digits 1 >> $build_dir/eco/timing.rpt
report_tns -min -digits 1 >> $build_dir/eco/timing.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 5 -format end -digits 1 >> $build_dir/eco/timing.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -format end -digits 1 >> $build_dir/eco/timing.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $build_dir/eco/timing.rpt

# ---------------------------------------------------------------- register paths
# The same figures without the port paths, whose budgets take their
# reference registers over both loaded corners, for the one-corner sessions
# of the slower grade. The layout is saved by now.
foreach mode {func shift} {
  set_mode $mode
  set_false_path -from [all_inputs -no_clocks]
  set_false_path -to [all_outputs]
}
set_mode func
set report [open $build_dir/eco/internal.rpt w]
dict for {scene figures} [scene_figures] {
  lassign $figures setup tns hold
  puts $report [format "%-9s %-4s internal slack %s" $scene max $setup]
  puts $report [format "%-9s %-4s internal slack %s" $scene min $hold]
}
close $report

# ---------------------------------------------------------------- ECO report
set resized  [llength [dict get $changes resized]]
set inserted [llength [dict get $changes inserted]]

set report [open $build_dir/eco/eco.rpt w]
puts $report "Routed timing before and after the ECO, in ps, on extracted parasitics"
puts $report ""
puts $report [format "%-6s %-6s  %10s %10s  %10s %10s  %11s %11s" \
  Mode Corner "WNS before" "WNS after" "TNS before" "TNS after" "Hold before" "Hold after"]
foreach mode {func shift} {
  foreach scene $scenes($mode) {
    lassign [dict get $figures_before $scene] setup_before tns_before hold_before
    lassign [dict get $figures_after $scene] setup_after tns_after hold_after
    puts $report [format "%-6s %-6s  %10.1f %10.1f  %10.1f %10.1f  %11.1f %11.1f" \
      $mode [string toupper [lindex [split $scene _] end]] \
      $setup_before $setup_after $tns_before $tns_after $hold_before $hold_after]
  }
}
puts $report ""
puts $report "Cells changed by each step. Every repair acts on both corners of its mode."
puts $report ""
puts $report [format "%-5s %-18s %-6s  %8s %8s %8s %8s" Round Step Mode Resized Inserted Removed Moved]
foreach step $steps {
  lassign $step round name mode step_changes
  puts $report [format "%-5d %-18s %-6s  %8d %8d %8d %8d" $round $name $mode \
    [llength [dict get $step_changes resized]] [llength [dict get $step_changes inserted]] \
    [llength [dict get $step_changes removed]] [llength [dict get $step_changes moved]]]
}
if {![llength $steps]} {
  puts $report "(no step ran)"
}
puts $report ""
puts $report [format "%-26s %8s %8s" "Limit violations" before after]
foreach kind {slew capacitance fanout} before $limits_before after $limits_after {
  puts $report [format "%-26s %8d %8d" $kind $before $after]
}
puts $report ""
puts $report [format "%-26s %8d" "changed cells" [expr {$resized + $inserted}]]
puts $report [format "%-26s %8d" "  resized" $resized]
puts $report [format "%-26s %8d" "  inserted" $inserted]
puts $report [format "%-26s %8d" "  removed" [llength [dict get $changes removed]]]
puts $report [format "%-26s %8d" "  moved" [llength [dict get $changes moved]]]
puts $report [format "%-26s %8d" "nets routed again" [llength $rerouted]]
puts $report [format "%-26s %8d" "router violations" $violations]
close $report

set report [open $build_dir/eco/eco.rpt]
puts [read $report]
close $report

# ---------------------------------------------------------------- check
# Every negative slack, broken limit and router violation fails the stage
# unless the pending list names it.
if {[catch {exec tclsh flow/check_route.tcl $build_dir/eco/timing.rpt signoff/pending} output]} {
  puts $output
  error "eco: routed check failed on $build_dir/eco/timing.rpt"
}
puts $output
