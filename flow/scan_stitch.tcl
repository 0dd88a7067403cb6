# ============================================================================
# scan_stitch.tcl
# Scan chains of smap stitched by location
# ============================================================================

source flow/setup.tcl

read_db $build_dir/place/$design.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- chains per clock
# Chains take scan_in[i] and scan_out[i] in this order, each domain's
# flops shared out evenly among its chains.
set chain_clocks {
  core_clk 12
  fh_clk   3
  ring_clk 1
}

# ---------------------------------------------------------------- clock of each flop
# A flop's clock is found by walking from its clock pin back through
# buffers, inverters and clock gates to a port.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ---------------------------------------------------------------- scan input of each flop
# A scan flop shifts through SI. A flop with an asynchronous clear shifts
# through B1 of the scan mux that drives its D, in any drive strength.
regsub {x\d.*$} $scan(mux) {} mux_function

proc scan_input {flop} {
  global mux_function
  set master [[$flop getMaster] getName]
  if {[string match SDF* $master]} {
    return [$flop findITerm SI]
  }
  set mux ""
  foreach iterm [[[$flop findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set mux [$iterm getInst] }
  }
  if {$mux eq "" || ![string match ${mux_function}x* [[$mux getMaster] getName]]} {
    error "scan_stitch: [$flop getName] ($master) has no scan mux in front of D"
  }
  return [$mux findITerm B1]
}

set flops [dict create]
set flop_clock [dict create]
set first_stages [dict create]
set second_stages [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![regexp $scan(async_flops) $master]} continue
  if {[string match SDFL* $master]} {
    error "scan_stitch: [$inst getName] ($master) is not a rising-edge scan flop"
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_clocks $clock]} {
    error "scan_stitch: no chain clock found for [$inst getName] (clock '$clock')"
  }
  dict set flop_clock $inst $clock

  # A second stage is left out of the ordering and follows its first stage.
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp $scan(second_stage) $name -> unit]} {
    dict set second_stages $unit $inst
    continue
  }
  if {[regexp $scan(first_stage) $name -> unit]} {
    dict set first_stages $unit $inst
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                  [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# ---------------------------------------------------------------- synchronizer pairs
set follower [dict create]
dict for {unit first} $first_stages {
  if {![dict exists $second_stages $unit]} {
    error "scan_stitch: synchronizer $unit has no second stage"
  }
  set second [dict get $second_stages $unit]
  if {[dict get $flop_clock $first] ne [dict get $flop_clock $second]} {
    error "scan_stitch: the two stages of synchronizer $unit are on different clocks"
  }
  dict set follower $first $second
}
if {[dict size $second_stages] != [dict size $first_stages]} {
  error "scan_stitch: [dict size $second_stages] second stages for [dict size $first_stages] first stages"
}
puts "scan_stitch: [dict size $first_stages] synchronizers, each first stage ahead of its second"

# ---------------------------------------------------------------- order by location
# Flops are grouped by the net on their clock pin, so that a chain mostly
# stays on one gate's tree and few shift paths cross between trees. Each
# group is taken in stripes across its area, east and west by turns, the
# groups from west to east, and each domain's sequence is cut into chains
# of equal length.
set stripe [expr {round(2.7 * $dbu)}]

proc serpentine {points} {
  global stripe
  set rows [dict create]
  foreach point $points {
    dict lappend rows [expr {[lindex $point 1] / $stripe}] $point
  }
  set order {}
  set turn 0
  foreach row [lsort -integer [dict keys $rows]] {
    set direction [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
    foreach point [lsort -integer $direction -index 0 [dict get $rows $row]] {
      lappend order [lindex $point 2]
    }
    incr turn
  }
  return $order
}

proc grouped_order {points} {
  set groups [dict create]
  foreach point $points {
    dict lappend groups [[[lindex $point 2] findITerm CLK] getNet] $point
  }
  set keyed {}
  dict for {net members} $groups {
    set x 0.0
    foreach point $members {
      set x [expr {$x + [lindex $point 0]}]
    }
    lappend keyed [list [expr {$x / [llength $members]}] $members]
  }
  set order {}
  foreach group [lsort -real -index 0 $keyed] {
    lappend order {*}[serpentine [lindex $group 1]]
  }
  return $order
}

# A chain that would end on a first stage takes its second stage too, and
# the chains after it share what is left.
set chains {}
set chain_clock {}
dict for {clock count} $chain_clocks {
  if {![dict exists $flops $clock]} {
    error "scan_stitch: no scan flops on $clock"
  }
  set order {}
  foreach flop [grouped_order [dict get $flops $clock]] {
    lappend order $flop
    if {[dict exists $follower $flop]} {
      lappend order [dict get $follower $flop]
    }
  }
  set total [llength $order]
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set left [expr {$count - $part}]
    set length [expr {($total - $start + $left - 1) / $left}]
    if {[dict exists $follower [lindex $order [expr {$start + $length - 1}]]]} {
      incr length
    }
    lappend chains [lrange $order $start [expr {$start + $length - 1}]]
    lappend chain_clock $clock
    incr start $length
  }
}

# ---------------------------------------------------------------- stitch
# Every chain flop has QN alone, so each one inverts the shifted bit.
# Each scan_in gets a buffer at its pin. Each scan_out already has a buffer,
# which is taken off the RTL's tie-low net.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc output_net {inst pin name} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set tie_nets {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_pin  [lindex [[lindex [$in_port getBPins] 0] getBoxes] 0]
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$in_buffer findITerm A] connect [$in_port getNet]
  $in_buffer setLocation [$in_pin xMin] [expr {[$in_pin yMax] + 2 * $dbu}]
  $in_buffer setPlacementStatus PLACED
  set previous [odb::dbNet_create $block scan_chain_${chain}_in]
  [$in_buffer findITerm Y] connect $previous

  foreach flop $members {
    set scan_input [scan_input $flop]
    if {[$scan_input getNet] ne "NULL"} {
      error "scan_stitch: the scan input of [$flop getName] is already connected"
    }
    $scan_input connect $previous
    set previous [output_net $flop QN scan_chain_${chain}_[$flop getId]]
  }

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_buffer ""
  foreach iterm [[$out_port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq "" || ![string match BUF* [[$out_buffer getMaster] getName]]} {
    error "scan_stitch: scan_out\[$chain\] has no buffer at its pin"
  }
  set out_input [$out_buffer findITerm A]
  lappend tie_nets [$out_input getNet]
  $out_input disconnect
  $out_input connect $previous
}

# Tie cells left without loads go.
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $tie
  }
}

# ---------------------------------------------------------------- verify
# Walk every chain back from its scan_out buffer to its scan_in port.
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set net [[[lindex [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] 0] getInst] findITerm A]
  set net [$net getNet]
  set walked {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver getName] eq "scan_in_buffer_$chain"} break
    set walked [linsert $walked 0 $driver]
    set net [[scan_input $driver] getNet]
  }
  if {$walked ne [lindex $chains $chain]
      || [[[$block findInst scan_in_buffer_$chain] findITerm A] getNet] ne [[$block findBTerm "scan_in\[$chain\]"] getNet]} {
    error "scan_stitch: chain $chain does not trace from scan_in\[$chain\] to scan_out\[$chain\]"
  }
  set last [lindex $walked end]
  if {[regexp $scan(first_stage) [string map {\\ ""} [$last getName]]]} {
    error "scan_stitch: chain $chain ends on the first stage [$last getName]"
  }
  for {set index 0} {$index < [llength $walked] - 1} {incr index} {
    set flop [lindex $walked $index]
    if {[dict exists $follower $flop] && [lindex $walked $index+1] ne [dict get $follower $flop]} {
      error "scan_stitch: first stage [$flop getName] in chain $chain is not followed by its second stage"
    }
  }
}

# ---------------------------------------------------------------- legalize
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- chain list
# One header line per chain, then its flops from scan_in to scan_out. The
# inversion is the chain's length modulo 2: scan_out shows the bit taken at
# scan_in that many cycles earlier, inverted when it is 1.
file mkdir $build_dir/scan
set listing [open $build_dir/scan/chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  puts $listing [format "chain %d clock %s in scan_in\[%d\] out scan_out\[%d\] length %d inversion %d" \
    $chain [lindex $chain_clock $chain] $chain $chain [llength $members] [expr {[llength $members] % 2}]]
  foreach flop $members {
    puts $listing "  [string map {\\ ""} [$flop getName]]"
  }
  puts [format "scan_stitch: chain %2d on %-8s %5d flops" $chain [lindex $chain_clock $chain] [llength $members]]
}
close $listing

# ---------------------------------------------------------------- scan enable tree
set stages 0
set fanout_max 0
set frontier [list [[$block findBTerm scan_en] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set fanout_max [expr {max($fanout_max, $loads)}]
  }
  if {[llength $next]} { incr stages }
  set frontier $next
}
puts "scan_stitch: scan_en tree of $stages buffer stage(s), largest fanout $fanout_max"

# ---------------------------------------------------------------- port buffers
# A later repair may take out the one buffer between a port and its logic,
# as the tree stage's repair once did at ingress_data[166], and every signal
# port must keep one. Each buffer that a signal port drives or is driven by
# is therefore kept as it stands from here on.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "scan_stitch: $port_buffers port buffers kept"

# ---------------------------------------------------------------- save
write_db  $build_dir/scan/$design.odb
write_def $build_dir/scan/$design.def
write_flags $build_dir/scan/$design.flags
