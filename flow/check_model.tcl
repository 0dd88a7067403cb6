# ============================================================================
# check_model.tcl
# Timing model values against the routed block at its ports
# ============================================================================
# Three sessions per corner: ROLE=block writes the routed block's figures to
# TABLE, once in the sign-off timer and once in the timer that writes the
# model (WRITER_TABLE), and ROLE=model times the model in a wrapper and
# compares. Exits 1 on any miss, and on anything that cannot be measured.
#
# A model figure passes within the limit of the block's. Beyond it, a figure
# that asks more of the chip than the block does (more input setup or hold,
# a later latest or an earlier earliest output) also passes where it equals,
# within the limit, the block's figure in the model writer's own timer: the
# two timers then read one cell differently, and the model is conservative.
# A figure that asks less passes only within the limit.

set failed  0
set checked 0

# Figures within the larger of these pass. LIMIT_PS widens the first for
# the driven case, whose bound the integration notes give the chip.
set limit(ps)    [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : 2.0}]
set limit(share) 0.02

# Ports compared, with the clock of their interface
set port_groups {
  west   input   fh_clk    {ingress_data[*] ingress_valid}
  south  input   ring_clk  {ring_in[*]}
  east   output  core_clk  {egress_data[*] egress_valid[*] egress_symbol_start[*] beam_command[*] beam_strobe[*]}
  south  output  ring_clk  {ring_out[*]}
}

proc judge {name passed figure} {
  global failed checked
  incr checked
  puts [format "%s  %-30s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
  if {!$passed} {
    incr failed
  }
}

proc read_file {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

if {[catch {

set platform $::env(FLOW_HOME)/platforms/asap7
source flow/corners.tcl

set role   $::env(ROLE)
set corner $::env(CORNER)
set views  $::env(VIEWS)
set final  $::env(FINAL)
set table  $::env(TABLE)
set library [expr {[info exists ::env(LIBRARY)] ? $::env(LIBRARY) : "$views/smap_$corner.lib"}]
set work   $views/model
file mkdir $work

foreach lib [corner_libraries [string toupper $corner]] {
  read_liberty $lib
}

# ---------------------------------------------------------------- conditions
# The model's own constraints, with zero budgets at the compared ports and
# no uncertainty, so that each slack gives a port's figure. The model's arcs
# already carry the derates, so its wrapper is timed without them.
set text [read_file $views/model/smap_func.sdc]
regsub -all -line {^set_(input|output)_delay .*$} $text "" text
if {$role eq "model"} {
  regsub -all -line {^set_timing_derate .*$} $text "" text
}
append text "\nset_clock_uncertainty 0 \[all_clocks\]\n"
if {[info exists ::env(DRIVER)]} {
  append text "set_driving_cell -lib_cell $::env(DRIVER) -pin Y \[all_inputs\]\n"
}
foreach {edge direction clock ports} $port_groups {
  append text "set_${direction}_delay 0 -clock $clock \[get_ports {$ports}\]\n"
}
# Each case writes files of its own, since the cases run side by side.
set case [expr {[info exists ::env(DRIVER)] ? "${corner}_$::env(DRIVER)" : $corner}]
set sdc $work/ports_${role}_$case.sdc
write_file $sdc $text

# ---------------------------------------------------------------- design
if {$role eq "block"} {
  read_verilog $final/smap.v
  link_design smap
  read_sdc $sdc
  read_spef $final/smap.spef
} elseif {$role eq "model"} {
  # A wrapper with the block's ports around one instance of the model
  set netlist [open $final/smap.v]
  set header ""
  while {[gets $netlist line] >= 0} {
    if {$header eq "" && ![string match "module smap *" $line]} continue
    if {$header ne "" && [string first ";" $header] >= 0 && ![regexp {^\s*(input|output)\s} $line]} break
    append header $line "\n"
  }
  close $netlist
  if {![regexp {^module smap \(([^;]*)\);\n(.*)$} $header -> port_list declarations]} {
    error "no port list in $final/smap.v"
  }
  set ports [split [string map {" " "" "\n" ""} $port_list] ","]
  set connections [lmap port $ports { format ".%s(%s)" $port $port }]
  write_file $work/smap_boundary_$case.v \
    "module smap_boundary ([join $ports ", "]);\n$declarations  smap u_smap ([join $connections ", "]);\nendmodule\n"
  read_liberty $library
  read_verilog $work/smap_boundary_$case.v
  link_design smap_boundary
  read_sdc $sdc
} else {
  error "unknown role $role"
}

# ---------------------------------------------------------------- figures
# With zero budgets and no uncertainty an input's setup is the period less
# its setup slack and its hold the negated hold slack, and an output's
# clock-to-output is the period less its setup slack at the latest and its
# hold slack at the earliest.
set rows {}
foreach {edge direction clock ports} $port_groups {
  set period [get_property [get_clocks $clock] period]
  foreach port [get_ports $ports] {
    set name [get_full_name $port]
    set setup_slack [get_property $port slack_max]
    set hold_slack  [get_property $port slack_min]
    if {$direction eq "input"} {
      set reached [get_fanout -from $port -flat -endpoints_only]
    } else {
      set reached [get_fanin -to $port -flat -startpoints_only]
    }
    if {![llength $reached] || ![string is double -strict $setup_slack] || abs($setup_slack) > 1e6 || abs($hold_slack) > 1e6} {
      lappend rows [list $edge $direction $clock $name none none]
      continue
    }
    if {$direction eq "input"} {
      lappend rows [list $edge $direction $clock $name [expr {$period - $setup_slack}] [expr {-$hold_slack}]]
    } else {
      lappend rows [list $edge $direction $clock $name [expr {$period - $setup_slack}] $hold_slack]
    }
  }
}

if {$role eq "block"} {
  set text "# Port figures of the routed block at [string toupper $corner] (ps): edge direction clock port setup-or-latest hold-or-earliest\n"
  foreach row $rows {
    append text [join [lmap value $row { expr {[string is double -strict $value] ? [format %.3f $value] : $value} }] " "] "\n"
  }
  write_file $table $text
  puts "check model: [llength $rows] ports of the block at $corner written to $table"
  exit 0
}

# ---------------------------------------------------------------- comparison
proc read_table {table} {
  set figures [dict create]
  foreach line [split [read_file $table] "\n"] {
    if {[regexp {^#|^\s*$} $line]} continue
    if {[llength $line] != 6} {
      error "unparsed line in $table: $line"
    }
    lassign $line edge direction clock name first second
    dict set figures $name [list $first $second]
  }
  return $figures
}
set block  [read_table $table]
set writer [read_table $::env(WRITER_TABLE)]

set names(input)  {setup hold}
set names(output) {latest earliest}
set report "Timing model [file tail $library] against the routed block, [string toupper $corner], ps\n"
append report "Pass within $limit(ps) ps or [expr {100 * $limit(share)}]% of the block's figure, whichever is larger.\n"
append report "A figure beyond it that asks more of the chip passes where the model equals the block in the model writer's timer (result: timers).\n\n"
append report [format "%-6s %-7s %-26s %-9s %10s %10s %10s %9s  %s\n" edge port figure "" block writer model difference result]
set summary [dict create]
foreach row $rows {
  lassign $row edge direction clock name model_first model_second
  set key "$edge $direction"
  if {![dict exists $block $name]} {
    error "$name is missing from $table"
  }
  if {![dict exists $writer $name]} {
    error "$name is missing from $::env(WRITER_TABLE)"
  }
  lassign [dict get $block $name] block_first block_second
  lassign [dict get $writer $name] writer_first writer_second
  foreach figure $names($direction) model_value [list $model_first $model_second] block_value [list $block_first $block_second] \
          writer_value [list $writer_first $writer_second] {
    if {$model_value eq "none" || $block_value eq "none" || $writer_value eq "none"} {
      # An input that drives nothing has no arc in either.
      set result [expr {$model_value eq $block_value && $model_value eq $writer_value ? "no path" : "FAIL"}]
      set difference ""
    } else {
      set difference [expr {$model_value - $block_value}]
      set allowed [expr {max($limit(ps), $limit(share) * abs($block_value))}]
      # The sign of a difference that asks more of the chip
      set conservative [expr {$figure eq "earliest" ? $difference < 0 : $difference > 0}]
      if {abs($difference) <= $allowed} {
        set result pass
      } elseif {$conservative && abs($model_value - $writer_value) <= max($limit(ps), $limit(share) * abs($writer_value))} {
        set result timers
      } else {
        set result FAIL
      }
      set difference [format %+.2f $difference]
    }
    append report [format "%-6s %-7s %-26s %-9s %10s %10s %10s %9s  %s\n" $edge $direction $name $figure \
      [expr {$block_value eq "none" ? "none" : [format %.2f $block_value]}] \
      [expr {$writer_value eq "none" ? "none" : [format %.2f $writer_value]}] \
      [expr {$model_value eq "none" ? "none" : [format %.2f $model_value]}] $difference $result]
    set group "$edge $direction $figure"
    if {![dict exists $summary $group]} {
      dict set summary $group [dict create ports 0 beyond 0 timers 0 worst 0.0 worst_port "" unpathed 0]
    }
    dict with summary $group {
      if {$result eq "no path"} {
        incr unpathed
      } else {
        incr ports
        if {$result eq "FAIL"} { incr beyond }
        if {$result eq "timers"} { incr timers }
        if {$difference ne "" && abs($difference) >= abs($worst)} {
          set worst $difference
          set worst_port $name
        }
      }
    }
  }
}

set lines "\nSummary by group\n"
append lines [format "%-6s %-7s %-9s %6s %7s %7s %9s  %s\n" edge port figure ports beyond timers worst "worst port"]
dict for {group figures} $summary {
  lassign $group edge direction figure
  dict with figures {
    append lines [format "%-6s %-7s %-9s %6d %7d %7d %+9.2f  %s%s\n" $edge $direction $figure $ports $beyond $timers $worst $worst_port \
      [expr {$unpathed ? " ($unpathed without a path in either)" : ""}]]
    judge "model_${corner}_[string map {" " _} $group]" [expr {$beyond == 0 && $ports > 0}] \
      [format "%d ports, %d beyond the limit, worst %+.2f ps at %s%s" $ports $beyond $worst $worst_port \
        [expr {$timers ? ", $timers conservative and equal to the model writer's timing" : ""}]]
  }
}
write_file $::env(REPORT) "$report$lines"
puts -nonewline $lines

} message]} {
  puts "FAIL  could not compare: $message"
  exit 1
}

puts "check model $corner: $checked checks, $failed failed"
exit [expr {$failed ? 1 : 0}]
