# ============================================================================
# handoff_sdc.tcl
# Stand-alone constraints of one mode of the routed block
# ============================================================================
# One session per mode (MODE=func or shift). The routed block's worst slack
# in the mode is written beside the SDC, for the view check.

source flow/setup.tcl
source flow/corners.tcl

set mode    $::env(MODE)
set views   $build_dir/views
set source  constraints/smap_$mode.sdc
set corners {ss ff}

read_corner_libraries
foreach lef $lef_files {
  read_lef $lef
}
read_def $build_dir/final/$design.def

# ---------------------------------------------------------------- routed timing
# The parasitics are read ahead of the constraints, so that at_mean_arrival
# picks its reference pins on the routed clock tree, and again after them,
# because a load set later is timed wrongly until the SPEF is read again.
foreach corner $corners {
  read_spef -corner $corner $build_dir/final/$design.spef
}
set ::clock_tree_built 1
read_sdc $source
foreach corner $corners {
  read_spef -corner $corner $build_dir/final/$design.spef
}

set report [open $views/routed_timing_$mode.rpt w]
puts $report "# Routed timing of mode $mode: $build_dir/final/$design.def, $build_dir/final/$design.spef, $source"
foreach corner $corners {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      error "no $delay path at $corner in mode $mode"
    }
    set path [lindex $paths 0]
    set line [format "%-3s %-4s worst slack %.3f  %s -> %s" $corner $delay [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $report $line
    puts "handoff sdc: $mode $line"
  }
}

# ---------------------------------------------------------------- references
# Each budget that at_mean_arrival resolved, as literal options
set banner {^# =+\n# [^\n]*\n# [^\n]*\n# =+\n}
set references [dict create]
proc read_source {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

set text [read_source $source]
while {[regexp -line {^source (constraints/\S+)[ \t]*$} $text line included]} {
  # An included file keeps its comments but not its banner.
  set body [regsub $banner [read_source $included] ""]
  set at [string first $line $text]
  set text [string replace $text $at [expr {$at + [string length $line] - 1}] [string trimright $body "\n"]]
}

foreach {line name clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\][ \t]*$} $text] {
  set options [set ::$name]
  if {[dict size $options] != 2 || ![dict exists $options -reference_pin]} {
    error "budget $name of $clock has no reference pin: {$options}"
  }
  set pin [get_full_name [dict get $options -reference_pin]]
  dict set references $name [list [dict get $options -clock] $pin]
  set text [string map [list "$line\n" ""] $text]
}
if {![dict size $references]} {
  error "$source resolves no budget reference"
}
dict for {name reference} $references {
  lassign $reference clock pin
  set text [string map [list "{*}\$$name" "-clock $clock -reference_pin \[get_pins {$pin}\]"] $text]
  puts "handoff sdc: $mode $name -clock $clock -reference_pin $pin"
}
if {[regexp -line {at_mean_arrival|\{\*\}\$\w+_outside} $text unresolved]} {
  error "unresolved budget in $source: $unresolved"
}

# The sign-off command's SDC file is left out, and the clocks are propagated
# unconditionally.
regsub -line {^source /opt/signoff/sdc\.tcl\s*\n\n?} $text "" text
regsub {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock \[all_clocks\])\n\}} \
  $text {\1} text
regsub {# Budgets count from the mean clock arrival at the registers[^.]*\.} $text \
  "# Budgets count from the register clock pin whose arrival lies nearest the\n# mean arrival of its clock at SS and FF on the routed layout." text
if {[regexp -line {^source } $text unresolved]} {
  error "$source still sources a file: $unresolved"
}

set title [string range [lindex [split $text "\n"] 2] 2 end]
set body [regsub $banner $text ""]
set output [open $views/smap_$mode.sdc w]
puts $output "# ============================================================================"
puts $output "# smap_$mode.sdc"
puts $output "# $title, routed block"
puts $output "# ============================================================================"
puts $output "# Written by flow/handoff_sdc.tcl from $source, with the files"
puts $output "# that it sources in place and each budget's reference pin taken from the"
puts $output "# routed layout."
puts $output [string trimright $body "\n"]
close $output
close $report
