# ============================================================================
# check_spares.tcl
# Spare-cell groups and revision tie pairs of a layout against the plan
# ============================================================================
# Reads DEF (the final layout by default) and the flags file beside it
# (FLAGS, if given elsewhere). REMOVE, if given, names cells by
# glob pattern that are taken out of the layout before the checks, which the
# bad case uses. TABLE, if given, receives the groups by name and location.
# USED, if given, is the edit list of a metal-only change: the spare cells
# that it connects are checked as in use and the rest as spares, and the ECO
# class and the flops per domain, which size the base layers, are reported
# for the remaining spares without being judged. FORGET names used cells by
# glob pattern that are left out of that list, which its bad case uses.
# START, with USED, is the start layout's DEF: each revision bit is then read
# from the tie that now drives the pins that its tie drove there.
# Exits 1 on any miss, and on anything that cannot be read.

set failed 0
set checked 0

proc judge {name passed figure} {
  global failed checked
  incr checked
  if {$passed} {
    puts [format "PASS  %-24s %s" $name $figure]
  } else {
    puts [format "FAIL  %-24s %s" $name $figure]
    incr failed
  }
}

if {[catch {

source flow/setup.tcl
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/final/$design.def"}]
foreach lef $lef_files {
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ---------------------------------------------------------------- bad case
set removed 0
if {[info exists ::env(REMOVE)] && $::env(REMOVE) ne ""} {
  foreach inst [$block getInsts] {
    foreach pattern $::env(REMOVE) {
      if {[string match $pattern [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  puts "INFO  $removed cells taken out for the case ($::env(REMOVE))"
}

# ---------------------------------------------------------------- cells in use
set used [dict create]
set eco_mode [expr {[info exists ::env(USED)] && $::env(USED) ne ""}]
if {$eco_mode} {
  set forget [expr {[info exists ::env(FORGET)] ? $::env(FORGET) : ""}]
  set file [open $::env(USED)]
  foreach line [split [read $file] "\n"] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {![regexp {^(?:connect|disconnect)\s+(\S+)/(\S+)} $line -> name pin]} continue
    # A spare flop whose scan input alone moves stays a spare in a chain.
    if {$pin eq "SI"} continue
    if {![string match $spare(prefix)* $name]} continue
    set skip 0
    foreach pattern $forget {
      if {[string match $pattern $name]} { set skip 1 }
    }
    if {!$skip} { dict set used $name 1 }
  }
  close $file
  if {![dict size $used]} { error "$::env(USED) uses no spare cell" }
  puts "INFO  [dict size $used] spare cells in use by $::env(USED)[expr {$forget ne "" ? ", $forget left out" : ""}]"
}

# ---------------------------------------------------------------- groups
set plan [dict create]
foreach {name count} $spare(cells) {
  dict set plan ${name}$spare(suffix) $count
}
set gates_per_group 0
set flops_per_group 0
dict for {master count} $plan {
  if {[string match SDF* $master]} {
    incr flops_per_group $count
  } elseif {![string match TIE* $master]} {
    incr gates_per_group $count
  }
}

set groups [dict create]
set revision_partners {}
set spare_area 0.0
set cell_area 0.0
set fixed_spares 0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match $spare(prefix)* $name]} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      incr fixed_spares
    }
    if {[regexp "^$spare(prefix)(g\\d+)_" $name -> group]} {
      dict lappend groups $group $inst
    } elseif {[regexp "^$spare(prefix)revision_(\\d+)_" $name -> bit]} {
      lappend revision_partners $inst
    } else {
      error "spare $name belongs to no group"
    }
  } elseif {![$master isBlock] && [$master getType] eq "CORE" && ![$master isFiller]
            && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {![dict size $groups]} {
  error "no spare groups in $def"
}

# Contents, base state and centre of each group
set incomplete {}
set state_faults {}
set used_faults {}
set remaining [dict create]
set used_gates 0
set used_flops 0
set centres [dict create]

# A cell in use has no input on a tie of its group's gates, and its output
# drives a net.
proc check_used {inst group} {
  global spare used_faults used_gates used_flops
  set master_name [[$inst getMaster] getName]
  if {[string match TIE* $master_name]} return
  if {[string match SDF* $master_name]} { incr used_flops } else { incr used_gates }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend used_faults "[$inst getName]/[$mterm getName] open"
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      if {[string match SDF* $master_name] && [$mterm getName] eq "SI"} continue
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[$other getInst] getName] eq "$spare(prefix)${group}_tie_gates"} {
          lappend used_faults "[$inst getName]/[$mterm getName] still tied"
        }
        if {[$other isOutputSignal] && [string match SDF* $master_name]
            && [string match TIE* [[[$other getInst] getMaster] getName]] && [$mterm getName] ne "SE"} {
          lappend used_faults "[$inst getName]/[$mterm getName] on a tie"
        }
      }
    } elseif {[llength [$net getITerms]] < 2} {
      lappend used_faults "[$inst getName]/[$mterm getName] drives nothing"
    }
  }
}
dict for {group cells} $groups {
  set kinds [dict create]
  set x0 {}; set y0 {}; set x1 {}; set y1 {}
  foreach inst $cells {
    dict incr kinds [[$inst getMaster] getName]
    set box [$inst getBBox]
    set x0 [expr {$x0 eq "" ? [$box xMin] : min($x0, [$box xMin])}]
    set y0 [expr {$y0 eq "" ? [$box yMin] : min($y0, [$box yMin])}]
    set x1 [expr {$x1 eq "" ? [$box xMax] : max($x1, [$box xMax])}]
    set y1 [expr {$y1 eq "" ? [$box yMax] : max($y1, [$box yMax])}]
    if {[dict exists $used [$inst getName]]} {
      check_used $inst $group
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set master_name [[$inst getMaster] getName]
      set flop [string match SDF* $master_name]
      if {$flop && [$mterm getName] ne "D"} {
        # Clock, scan enable and scan input: on a live net, no tie
        set live [expr {$net ne "NULL"}]
        if {$live} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} { set live 0 }
          }
        }
        if {[$mterm getIoType] eq "INPUT" && !$live} { lappend state_faults "[$inst getName]/[$mterm getName] not on a live net" }
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        # Tied by a tie cell of the same group
        set tied 0
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]
                && [string match "$spare(prefix)${group}_*" [[$other getInst] getName]]} {
              set tied 1
            }
          }
        }
        if {!$tied} { lappend state_faults "[$inst getName]/[$mterm getName] not tied" }
      } elseif {![string match TIE* $master_name] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
        lappend state_faults "[$inst getName]/[$mterm getName] drives a net"
      }
    }
  }
  set free_gates 0
  set free_flops 0
  foreach inst $cells {
    if {[dict exists $used [$inst getName]]} continue
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} { incr free_flops } elseif {![string match TIE* $master_name]} { incr free_gates }
  }
  dict set remaining $group [list $free_gates $free_flops]
  set complete [expr {[dict size $kinds] == [dict size $plan]}]
  dict for {master count} $plan {
    if {![dict exists $kinds $master] || [dict get $kinds $master] != $count} { set complete 0 }
  }
  if {!$complete} { lappend incomplete $group }
  dict set centres $group [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

judge spare_groups [expr {[dict size $groups] >= $spare(groups) && ![llength $incomplete]}] \
  "[dict size $groups] groups of $gates_per_group gates and $flops_per_group flops, planned $spare(groups) or more[expr {[llength $incomplete] ? ", incomplete: [lrange $incomplete 0 4]" : ""}]"
judge spare_fixed [expr {$fixed_spares == $spare_count}] "$fixed_spares of $spare_count spare cells fixed"
if {$eco_mode} {
  judge spare_used [expr {![llength $used_faults] && $used_gates + $used_flops > 0}] \
    "$used_gates gates and $used_flops flops in use, each input off its tie and each output driving a net[expr {[llength $used_faults] ? ": [llength $used_faults] faults, [lrange $used_faults 0 3]" : ""}]"
}
judge spare_state [expr {![llength $state_faults]}] \
  "gate inputs and flop data pins tied in their group, gate outputs open, flops clocked and in a chain[expr {[llength $state_faults] ? ": [llength $state_faults] faults, [lrange $state_faults 0 3]" : ""}]"
# The flags file that the stage wrote beside its DEF holds the kept flags.
set flags_file [expr {[info exists ::env(FLAGS)] ? $::env(FLAGS) : "[file rootname $def].flags"}]
set kept_cells [dict create]
set file [open $flags_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^cell (\S+) \S+ kept$} $line -> name]} { dict set kept_cells $name 1 }
}
close $file
set unkept {}
foreach inst [$block getInsts] {
  if {[string match $spare(prefix)* [$inst getName]] && ![dict exists $kept_cells [$inst getName]]} {
    lappend unkept [$inst getName]
  }
}
judge spare_kept [expr {![llength $unkept]}] \
  "[expr {$spare_count - [llength $unkept]}] of $spare_count spare cells kept ($flags_file)[expr {[llength $unkept] ? ", not: [lrange $unkept 0 3]" : ""}]"

set share [expr {100.0 * $spare_area / $cell_area}]
judge spare_area [expr {$share <= 1.5}] \
  [format "%.1f um2, %.2f%% of %.1f um2 of standard cells (taps and fill aside)" $spare_area $share $cell_area]

# ---------------------------------------------------------------- revision ties
set revision 0
set moved_bits 0
set revision_faults {}
foreach inst [$block getInsts] {
  if {![regexp $spare(revision_ties) [string map {\\ ""} [$inst getName]] -> bit]} continue
  incr revision
  set value [expr {[string match TIEHI* [[$inst getMaster] getName]] ? 1 : 0}]
  set partner [$block findInst [format "%srevision_%d_%s" $spare(prefix) $bit [expr {$value ? "lo" : "hi"}]]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend revision_faults "bit $bit not fixed" }
  if {$partner eq "NULL"} { lappend revision_faults "bit $bit has no spare of value [expr {!$value}]"; continue }
  # A metal-only change moves the bit's loads to the spare, which then
  # drives the bit and leaves the instanced tie open.
  set drives [dict create]
  foreach cell [list $inst $partner] {
    dict set drives $cell 0
    foreach iterm [$cell getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} { dict set drives $cell 1 }
    }
  }
  if {[dict get $drives $partner]} {
    if {[dict get $drives $inst]} { lappend revision_faults "bit $bit driven by both ties" }
    set bits($bit) [expr {!$value}]
    incr moved_bits
    continue
  }
  lassign [$inst getLocation] ax ay
  lassign [$partner getLocation] bx by
  set distance [um [expr {abs($ax - $bx) + abs($ay - $by)}]]
  if {$distance > 2.0} { lappend revision_faults [format "bit %d's spare %.1f um away" $bit $distance] }
  set bits($bit) $value
}
# After a change, a bit's value is that of the tie driving the pins that its
# own tie drove in the start layout.
if {$eco_mode && [info exists ::env(START)] && $::env(START) ne ""} {
  set file [open $::env(START)]
  set text [read $file]
  close $file
  set nets_at [string first "\nNETS " $text]
  if {$nets_at < 0} { error "no NETS section in $::env(START)" }
  foreach bit [array names bits] {
    set at [string first "g_revision\\\[$bit\\\].u_bit" $text $nets_at]
    if {$at < 0} { error "revision bit $bit not among the nets of $::env(START)" }
    set start [string last "- " $text $at]
    # The pins come before the first '+' of the net, its wiring after it.
    set end [string first "+" $text $at]
    set semicolon [string first ";" $text $at]
    if {$end < 0 || $semicolon < $end} { set end $semicolon }
    set loads {}
    foreach {all inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} [string range $text $start $end]] {
      if {![regexp $spare(revision_ties) [string map {\\ ""} $inst]]} { lappend loads [string map {\\ ""} $inst]/$pin }
    }
    set values {}
    foreach load $loads {
      set slash [string last / $load]
      set iterm [[$block findInst [string range $load 0 [expr {$slash - 1}]]] findITerm [string range $load [expr {$slash + 1}] end]]
      set value "-"
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set master_name [[[$other getInst] getMaster] getName]
          if {[string match TIEHI* $master_name]} { set value 1 } elseif {[string match TIELO* $master_name]} { set value 0 }
        }
      }
      lappend values $value
    }
    if {![llength $loads] || [llength [lsort -unique $values]] != 1 || [lindex $values 0] eq "-"} {
      lappend revision_faults "bit $bit's loads read $values"
      continue
    }
    if {$bits($bit) != [lindex $values 0]} { incr moved_bits }
    set bits($bit) [lindex $values 0]
  }
}
set field 0
foreach bit [lsort -integer [array names bits]] {
  set field [expr {$field | ($bits($bit) << $bit)}]
}
judge revision_ties [expr {$revision == $spare(revision_bits) && ![llength $revision_faults]}] \
  [format "%d of %d bits fixed beside a spare of the other value, %d changed in metal, field 0x%02X%s" $revision $spare(revision_bits) $moved_bits $field \
    [expr {[llength $revision_faults] ? ", [lrange $revision_faults 0 3]" : ""}]]

# ---------------------------------------------------------------- clock areas
proc clock_sinks {net} {
  set sinks {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name]} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {![[$inst getMaster] isBlock]} {
          lappend sinks $inst
        }
      }
    }
    set frontier [lsearch -all -inline -not -exact $next NULL]
  }
  return $sinks
}
proc inside {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}
proc bounds {insts} {
  set x0 {}; set y0 {}; set x1 {}; set y1 {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {$x0 eq "" ? [$box xMin] : min($x0, [$box xMin])}]
    set y0 [expr {$y0 eq "" ? [$box yMin] : min($y0, [$box yMin])}]
    set x1 [expr {$x1 eq "" ? [$box xMax] : max($x1, [$box xMax])}]
    set y1 [expr {$y1 eq "" ? [$box yMax] : max($y1, [$box yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

set areas {}
foreach index {0 1 2 3 4 5} {
  set gate [$block findInst u_clock_regions.u_gate_r$index.u_icg]
  if {$gate eq "NULL"} { error "no regional gate R$index" }
  lappend areas R$index [clock_sinks [[$gate findITerm GCLK] getNet]]
}
foreach port {fh_clk ring_clk} {
  lappend areas $port [clock_sinks [[$block findBTerm $port] getNet]]
}
set area_figures {}
set empty_areas {}
foreach {area sinks} $areas {
  if {![llength $sinks]} { error "no registers in the $area area" }
  set box [bounds $sinks]
  set held 0
  dict for {group centre} $centres {
    if {[inside $centre $box]} { incr held }
  }
  lappend area_figures "$area $held"
  if {!$held} { lappend empty_areas $area }
}
judge spare_areas [expr {![llength $empty_areas]}] "groups in each clock area: [join $area_figures {, }]"

# ---------------------------------------------------------------- spare flops by domain
# Each clock domain must clock the class's flops among the spares.
set domain_figures {}
set short_domains {}
set flop_domain [dict create]
foreach port {core_clk fh_clk ring_clk} {
  set count 0
  foreach inst [clock_sinks [[$block findBTerm $port] getNet]] {
    if {![string match $spare(prefix)* [$inst getName]]} continue
    dict set flop_domain [$inst getName] $port
    if {![dict exists $used [$inst getName]]} { incr count }
  }
  lappend domain_figures "$port $count"
  if {$count < $spare(class_flops)} { lappend short_domains $port }
}
set figure "spare flops clocked by each domain: [join $domain_figures {, }]; class $spare(class_flops)"
if {$eco_mode} {
  puts "INFO  domain_flops             $figure (remaining spares, not judged)"
} else {
  judge domain_flops [expr {![llength $short_domains]}] $figure
}

# ---------------------------------------------------------------- ECO class by unit
# Every unit of the plan must have the class's gates and flops in the groups
# whose centres lie within the reach of its cells' bounds.
set reach [expr {round($spare(reach) * $dbu)}]
set units [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {![regexp {^(g_(?:lane|stream|chain)\[\d+\]\.u_\w+|u_\w+)\.} [$inst getName] -> unit]} continue
  dict lappend units $unit $inst
}
set worst_unit {}
set short_units {}
dict for {unit cells} $units {
  if {[llength $cells] < 50} continue
  lassign [bounds $cells] x0 y0 x1 y1
  set box [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
  set held 0
  set gates 0
  set flops 0
  dict for {group centre} $centres {
    if {[inside $centre $box]} {
      incr held
      lassign [dict get $remaining $group] free_gates free_flops
      incr gates $free_gates
      incr flops $free_flops
    }
  }
  if {$worst_unit eq "" || $flops < [lindex $worst_unit 3] || ($flops == [lindex $worst_unit 3] && $gates < [lindex $worst_unit 2])} {
    set worst_unit [list $unit $held $gates $flops]
  }
  if {$gates < $spare(class_gates) || $flops < $spare(class_flops)} {
    lappend short_units "$unit ($gates gates, $flops flops)"
  }
}
lassign $worst_unit unit held gates flops
set figure [format "fewest within %.0f um of a unit: %d groups, %d gates and %d flops (%s); class %d gates, %d flops%s" \
    $spare(reach) $held $gates $flops [string map {\\ ""} $unit] $spare(class_gates) $spare(class_flops) \
    [expr {[llength $short_units] ? "; short: [lrange $short_units 0 3]" : ""}]]
if {$eco_mode} {
  puts "INFO  eco_class                $figure (remaining spares, not judged)"
} else {
  judge eco_class [expr {![llength $short_units]}] $figure
}

# ---------------------------------------------------------------- distance
# The largest Manhattan distance from a register to its nearest group centre,
# and the wire that it adds at SS by the platform's signal wire values
set worst 0
set worst_name ""
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|ASYNC)} $master_name]} continue
  if {[string match $spare(prefix)* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  dict for {group centre} $centres {
    lassign $centre cx cy
    set d [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$nearest eq "" || $d < $nearest} { set nearest $d }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
}
set length [um $worst]
# ohm/um and fF/um of the platform's signal wires (setRC.tcl)
set r_wire 32.3151
set c_wire 0.173323
set elmore [expr {0.5 * $r_wire * $length * $c_wire * $length * 1e-3}]
judge spare_distance [expr {$length <= $spare(reach)}] \
  [format "%.1f um from %s to its nearest group, reach %.0f um; the wire holds %.1f fF and adds %.2f ps of its own RC at SS" \
    $length [string map {\\ ""} $worst_name] $spare(reach) [expr {$c_wire * $length}] $elmore]

# ---------------------------------------------------------------- table
if {[info exists ::env(TABLE)] && $::env(TABLE) ne ""} {
  set table [open $::env(TABLE) w]
  puts $table "cells in each group: [join [lmap {n c} $spare(cells) {expr {"$c $n"}}] {, }]"
  puts $table ""
  puts $table [format "%-6s %9s %9s  %5s  %4s  %s" group x_um y_um cells used "flop clock"]
  dict for {group centre} $centres {
    lassign $centre cx cy
    set members [dict get $groups $group]
    set in_use [llength [lmap inst $members {expr {[dict exists $used [$inst getName]] ? 1 : [continue]}}]]
    set clock -
    foreach inst $members {
      if {[dict exists $flop_domain [$inst getName]]} { set clock [dict get $flop_domain [$inst getName]]; break }
    }
    puts $table [format "%-6s %9.2f %9.2f  %5d  %4d  %s" $group [um $cx] [um $cy] [llength $members] $in_use $clock]
  }
  puts $table ""
  puts $table "spare flops left by clock domain: [join $domain_figures {, }]; ECO class $spare(class_flops)"
  puts $table ""
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $revision_partners] {
    lassign [$inst getLocation] x y
    puts $table [format "%-6s %9.2f %9.2f  %s" rev [um $x] [um $y] [$inst getName]]
  }
  close $table
}

} message]} {
  puts "FAIL  could not check $def: $message"
  exit 1
}

puts "check_spares: $checked checks, $failed failed"
exit [expr {$failed ? 1 : 0}]
