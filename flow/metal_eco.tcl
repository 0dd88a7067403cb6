# ============================================================================
# metal_eco.tcl
# Metal-only ECO on the final routed database of a release
# ============================================================================
# Environment:
#   METAL_START   the release's final routed database (the ECO stage's .odb)
#   METAL_SPEF    that release's final parasitics
#   METAL_EDITS   the committed list of edits
#   METAL_OUT     the folder that receives the database, DEF, netlist,
#                 parasitics and reports
#   METAL_CHAINS  optional: the start's scan chain list, written again
#                 without the flops that the edits take out
#
# Edits, one a line, '#' to the end of a line is a comment:
#   net NAME               make a new net
#   connect INST/PIN NET   take the pin off its net (a spare's tie, or the
#                          net of a load that moves) and onto NET
#   disconnect INST/PIN    leave the pin open
#   move INST DX DY        shift a cell (um); not metal-only, so the stage
#                          refuses the result, and only the bad case uses it
#
# Only nets whose pins change are routed again; every other wire, the cells
# and the fill stay as they are. The stage runs no repair: a path that misses
# fails the stage, and its mend is a further edit on spare cells. The
# results are written before the stage judges them, so that a refused
# result can still be read and shown to the sign-off command.

source flow/setup.tcl
source flow/corners.tcl

set started [clock milliseconds]
foreach name {METAL_START METAL_SPEF METAL_EDITS METAL_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "metal_eco: $name is not set"
  }
}
set out $::env(METAL_OUT)
file mkdir $out

read_corner_libraries
read_db $::env(METAL_START)
set ::clock_tree_built 1
read_modes
read_spef $::env(METAL_SPEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- snapshots
# Every cell, fill and taps included, by name: master, place, orientation
proc cell_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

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

proc find_iterm {path} {
  global block
  set slash [string last / $path]
  set inst [$block findInst [string range $path 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "metal_eco: no cell [string range $path 0 [expr {$slash - 1}]]"
  }
  set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "metal_eco: no pin $path"
  }
  return $iterm
}

# ---------------------------------------------------------------- edits
set edits {}
set file [open $::env(METAL_EDITS)]
set number 0
foreach line [split [read $file] "\n"] {
  incr number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  set verb [lindex $words 0]
  set counts {net 2 connect 3 disconnect 2 move 4}
  if {![dict exists $counts $verb] || [llength $words] != [dict get $counts $verb]} {
    error "metal_eco: $::env(METAL_EDITS):$number: cannot read '$line'"
  }
  lappend edits $words
}
close $file
if {![llength $edits]} {
  error "metal_eco: $::env(METAL_EDITS) holds no edit"
}

# The pins that the edits touch; their paths are timed before and after.
set touched {}
foreach edit $edits {
  if {[lindex $edit 0] in {connect disconnect}} {
    lappend touched [lindex $edit 1]
  }
}

proc pin_slacks {pins} {
  set slacks [dict create]
  foreach path $pins {
    set pin [get_pins -quiet $path]
    if {![llength $pin]} continue
    set figures {}
    foreach {delay scene} {max ss min ff} {
      set paths [find_timing_paths -through $pin -path_delay $delay -scenes $scene]
      lappend figures [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "-"}]
    }
    dict set slacks $path $figures
  }
  return $slacks
}

set slacks_before [pin_slacks $touched]
set cells_before  [cell_snapshot $block]
set nets_before   [net_terminals $block]

# ---------------------------------------------------------------- apply
global_route -start_incremental

# A kept cell or net takes no new connection, so the flag is lifted for the
# edit and given back after it: on the cell, on the net that the pin leaves
# and on the net that it joins (a spare's tie net, when a flop leaves its
# chain).
proc with_kept_lifted {iterm body {target NULL}} {
  set inst [$iterm getInst]
  set kept_inst [$inst isDoNotTouch]
  set lifted {}
  foreach net [list [$iterm getNet] $target] {
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend lifted $net
    }
  }
  $inst setDoNotTouch 0
  uplevel 1 $body
  foreach net $lifted {
    $net setDoNotTouch 1
  }
  $inst setDoNotTouch $kept_inst
}

foreach edit $edits {
  lassign $edit verb first second third
  switch $verb {
    net {
      if {[$block findNet $first] ne "NULL"} {
        error "metal_eco: net $first exists already"
      }
      odb::dbNet_create $block $first
    }
    connect {
      set iterm [find_iterm $first]
      set net [$block findNet $second]
      if {$net eq "NULL"} {
        error "metal_eco: no net $second"
      }
      with_kept_lifted $iterm {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
      } $net
    }
    disconnect {
      set iterm [find_iterm $first]
      with_kept_lifted $iterm {
        $iterm disconnect
      }
    }
    move {
      set inst [$block findInst $first]
      if {$inst eq "NULL"} {
        error "metal_eco: no cell $first"
      }
      set status [$inst getPlacementStatus]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst setPlacementStatus PLACED
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + round($second * $dbu)}] [expr {$y + round($third * $dbu)}]
      $inst setPlacementStatus $status
      $inst setDoNotTouch $kept
    }
  }
}

# ---------------------------------------------------------------- nets to route again
set nets_after [net_terminals $block]
set reroute {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend reroute $name
  }
}
# A moved cell's nets are routed again too, so that the bad case is whole.
set cells_after [cell_snapshot $block]
dict for {name cell} $cells_after {
  if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 1 3] ne [lrange $cell 1 3]} {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend reroute [[$iterm getNet] getName]
      }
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
puts "metal_eco: [llength $edits] edits, [llength $reroute] nets to route again: [join $reroute {, }]"

global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -verbose 1

# ---------------------------------------------------------------- save
write_db      $out/$design.odb
write_def     $out/$design.def
write_flags   $out/$design.flags
write_verilog $out/$design.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef    $out/$design.spef
read_spef     $out/$design.spef

# ---------------------------------------------------------------- scan chains
# A flop whose scan input now hangs on a tie cell has left its chain. The
# start's chain list (METAL_CHAINS) is written again without those flops,
# each chain with its new length and inversion (the length modulo 2); the
# scan shift simulation of the result then proves the list.
set chains_left 0
if {[info exists ::env(METAL_CHAINS)] && $::env(METAL_CHAINS) ne ""} {
  # The reset synchronizers' cleared flops have no SI and shift through the
  # multiplexer in front of them. They are never spares, so they stay.
  proc on_tie {inst} {
    set si [$inst findITerm SI]
    if {$si eq "NULL"} {
      return 0
    }
    set net [$si getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        return 1
      }
    }
    return 0
  }
  set input [open $::env(METAL_CHAINS)]
  set chains {}
  foreach line [split [read $input] "\n"] {
    if {[regexp {^chain (\d+) clock (\S+) in (\S+) out (\S+)} $line -> index clock port_in port_out]} {
      lappend chains [list $index $clock $port_in $port_out {}]
    } elseif {[string trim $line] ne ""} {
      set name [string trim $line]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "metal_eco: chain flop $name is not in the database"
      }
      if {[on_tie $inst]} {
        incr chains_left
        continue
      }
      set chain [lindex $chains end]
      lset chains end 4 [concat [lindex $chain 4] [list $name]]
    }
  }
  close $input
  set listing [open $out/chains.txt w]
  foreach chain $chains {
    lassign $chain index clock port_in port_out members
    puts $listing [format "chain %d clock %s in %s out %s length %d inversion %d" \
      $index $clock $port_in $port_out [llength $members] [expr {[llength $members] % 2}]]
    foreach name $members {
      puts $listing "  $name"
    }
  }
  close $listing
  puts "metal_eco: $chains_left flops left their chains"
}

# ---------------------------------------------------------------- figures
set slacks_after [pin_slacks $touched]

set added {}; set removed {}; set resized {}; set moved {}
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} { lappend added $name; continue }
  set old [dict get $cells_before $name]
  if {[lindex $old 0] ne [lindex $cell 0]} { lappend resized $name }
  if {[lrange $old 1 3] ne [lrange $cell 1 3]} { lappend moved $name }
}
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name]} { lappend removed $name }
}

set drc [open $out/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $drc]]
close $drc

set worst [dict create]
foreach scene {ss ff shift_ss shift_ff} {
  dict set worst $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

set report [open $out/metal.rpt w]
puts $report "Metal-only ECO of $::env(METAL_START) by $::env(METAL_EDITS)"
puts $report ""
puts $report [format "%-22s %8d" "edits" [llength $edits]]
puts $report [format "%-22s %8d" "cells added" [llength $added]]
puts $report [format "%-22s %8d" "cells removed" [llength $removed]]
puts $report [format "%-22s %8d" "cells resized" [llength $resized]]
puts $report [format "%-22s %8d" "cells moved" [llength $moved]]
puts $report [format "%-22s %8d" "nets routed again" [llength $reroute]]
puts $report [format "%-22s %8d" "flops out of chains" $chains_left]
puts $report [format "%-22s %8d" "router violations" $violations]
puts $report [format "%-22s %8.1f" "stage run time (s)" $seconds]
puts $report ""
puts $report "Worst slack through each touched pin, ps (setup at SS, hold at FF), before and after"
puts $report [format "%-58s %9s %9s %9s %9s" pin "setup" "setup" "hold" "hold"]
foreach path $touched {
  lassign [expr {[dict exists $slacks_before $path] ? [dict get $slacks_before $path] : {- -}}] sb hb
  lassign [expr {[dict exists $slacks_after $path] ? [dict get $slacks_after $path] : {- -}}] sa ha
  set fmt [lmap v [list $sb $sa $hb $ha] {expr {[string is double -strict $v] ? [format %.1f $v] : "-"}}]
  puts $report [format "%-58s %9s %9s %9s %9s" [string map {\\ ""} $path] {*}$fmt]
}
puts $report ""
puts $report "Worst slack of the whole block after the ECO, ps"
dict for {scene figures} $worst {
  puts $report [format "%-9s setup %8.1f  hold %8.1f" $scene {*}$figures]
}
foreach {kind list} [list added $added removed $removed resized $resized moved $moved] {
  if {[llength $list]} {
    puts $report "$kind: [lrange $list 0 9]"
  }
}
close $report
set report [open $out/metal.rpt]
puts [read $report]
close $report

# ---------------------------------------------------------------- judge
set faults {}
if {[llength $added] || [llength $removed] || [llength $resized] || [llength $moved]} {
  lappend faults "the base layers changed: [llength $added] added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved"
}
if {$violations} {
  lappend faults "$violations router violations"
}
dict for {scene figures} $worst {
  lassign $figures setup hold
  if {$setup < 0 || $hold < 0} {
    lappend faults "$scene misses: setup $setup, hold $hold"
  }
}
if {[llength $faults]} {
  error "metal_eco: refused: [join $faults {; }]"
}
puts "metal_eco: PASS, metal-only, [llength $reroute] nets routed again in [format %.0f $seconds] s"
