# ============================================================================
# clock_trunk.tcl
# Planned core_clk trunk, clock trees and their repair
# ============================================================================

source flow/setup.tcl
source flow/corners.tcl

read_corner_libraries
read_db $build_dir/scan/$design.odb

read_modes

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ---------------------------------------------------------------- floorplan by query
set core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout_box [$blockage getBBox]
  }
}
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_ymid [expr {($core_y0 + $core_y1) / 2}]
set keepout_x0 [microns [$keepout_box xMin]]
set keepout_x1 [microns [$keepout_box xMax]]
set keepout_y1 [microns [$keepout_box yMax]]
set keepout_xmid [expr {($keepout_x0 + $keepout_x1) / 2}]

# Lane groups between the bands and the keep-out, as the floorplan sets them
set east_x0 [expr {$core_x1 - round($band(east_width) / $floorplan(site_width)) * $floorplan(site_width)}]
set west_x1 [expr {$keepout_x0 + $keepout_x1 - $east_x0}]
set group_xmid [list [expr {($west_x1 + $keepout_x0) / 2}] [expr {($keepout_x1 + $east_x0) / 2}]]

set clock_port [$block findBTerm core_clk]
set clock_net  [$clock_port getNet]
set pin_box    [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x      [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

set gates {}
set enables {}
for {set region 0} {$region < 6} {incr region} {
  set gate [$block findInst u_clock_regions.u_gate_r$region.u_icg]
  if {$gate eq "NULL"} {
    error "clock_trunk: no gate for region R$region"
  }
  lappend gates $gate
  set found ""
  foreach inst [$block getInsts] {
    if {[regexp "^u_clock_regions\\.enable_r${region}_q(\$|\\$)" [$inst getName]]} {
      set found $inst
    }
  }
  if {$found eq ""} {
    error "clock_trunk: no enable register for region R$region"
  }
  lappend enables $found
}

# ---------------------------------------------------------------- legal sites
# A fixed cell takes the free site nearest to its planned place, in a row
# and clear of taps, macros and the trunk cells placed before it.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}
set fixed_boxes [dict create]
proc add_fixed {box} {
  global fixed_boxes
  dict lappend fixed_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    add_fixed [$inst getBBox]
  }
}

proc place_fixed {inst x y} {
  global rows fixed_boxes
  set width [[$inst getMaster] getWidth]
  set want_x [to_dbu $x]
  set want_y [to_dbu $y]
  set best ""
  foreach row $rows {
    lassign $row row_y row_x0 row_x1 step orient
    set dy [expr {abs($row_y - $want_y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    if {$row_x1 - $row_x0 < $width} continue
    set start [expr {$row_x0 + round(double($want_x - $row_x0) / $step) * $step}]
    set start [expr {min(max($start, $row_x0), $row_x1 - $width)}]
    set taken [expr {[dict exists $fixed_boxes $row_y] ? [dict get $fixed_boxes $row_y] : {}}]
    for {set offset 0} {$offset < 400} {incr offset} {
      foreach sign {1 -1} {
        set cell_x [expr {$start + $sign * $offset * $step}]
        if {$cell_x < $row_x0 || $cell_x + $width > $row_x1} continue
        set free 1
        foreach span $taken {
          if {$cell_x < [lindex $span 1] && $cell_x + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {!$free} continue
        set cost [expr {$dy + abs($cell_x - $want_x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $cell_x $row_y $orient]
        }
        break
      }
      if {$best ne "" && $offset * $step > [lindex $best 0]} break
    }
  }
  if {$best eq ""} {
    error "clock_trunk: no free site for [$inst getName] near $x $y"
  }
  lassign $best cost cell_x cell_y orient
  $inst setOrient $orient
  $inst setLocation $cell_x $cell_y
  $inst setPlacementStatus FIRM
  add_fixed [$inst getBBox]
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ---------------------------------------------------------------- region sinks
# Every memory clock pin, and each staging slot of the ingress on fh_clk,
# sits behind a gate of its own below the regional gates and the fh tree.
# Those gates come off the tree nets during tree building and are hung near
# the leaves afterwards, because the tree builder would treat each gate as a
# leaf and clock the registers behind it a gate and a tree later than their
# neighbours. The slots' gated nets get trees of their own.
set region_nets {}
foreach gate $gates {
  lappend region_nets [[$gate findITerm GCLK] getNet]
}
set memory_gates {}
set bank_gates {}
proc detach_gates {net} {
  global memory_gates bank_gates gates
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match ICG* [[$inst getMaster] getName]] || $inst in $gates} continue
    set macro_pin ""
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set macro_pin $load
      }
    }
    if {$macro_pin eq ""} {
      lappend bank_gates [list $iterm [$net getName]]
    } else {
      lappend memory_gates [list $iterm [$net getName] $macro_pin]
    }
    $iterm disconnect
  }
}

proc sink_centre {net} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [centre [$iterm getInst]] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
    incr count
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# ---------------------------------------------------------------- trunk cells
# Root at the pin, the central tap just north of the keep-out, one branch
# buffer for each lane group at the group's centre on the core's middle
# line, and the gates of R0 to R3 at their half groups' centres. The two lane
# groups mirror each other about the keep-out's centre, so these branches
# match in length and stages. The R4 branch buffer stands beside the east
# lane group buffer, with its gate at its sinks' centre.
#
# R5 spans the west band and the reader, and its tree is two or three
# levels deeper than the others, so its branch buffer stands beside the root
# on the pin's net and skips the central tap. The ungated tree has no gate, so it gets a
# second buffer stage at the central tap in place of one.
set row_height $floorplan(row_height)
set root_buffer   BUFx16f_ASAP7_75t_L
set tap_buffer    BUFx16f_ASAP7_75t_L
set branch_buffer BUFx12f_ASAP7_75t_L

proc new_cell {master name} {
  global block
  return [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Trunk cells carry a _buf suffix, since a cell named like a net stops
# netlist readers that keep one namespace for both.
set root   [place_fixed [new_cell $root_buffer core_clk_root_buf] $pin_x [expr {$core_y1 - 2 * $row_height}]]
set central [place_fixed [new_cell $tap_buffer core_clk_tap_buf] $keepout_xmid [expr {$keepout_y1 + $macro(halo_y) + 2 * $row_height}]]
set west   [place_fixed [new_cell $branch_buffer core_clk_west_buf] [lindex $group_xmid 0] $core_ymid]
set east   [place_fixed [new_cell $branch_buffer core_clk_east_buf] [lindex $group_xmid 1] $core_ymid]
set band_west [place_fixed [new_cell $branch_buffer core_clk_band_west_buf] $pin_x [expr {$core_y1 - 4 * $row_height}]]
set band_east [place_fixed [new_cell $branch_buffer core_clk_band_east_buf] [lindex $group_xmid 1] [expr {$core_ymid - $row_height}]]
set ungated   [place_fixed [new_cell $branch_buffer core_clk_ungated_buf] $keepout_xmid [expr {$keepout_y1 + $macro(halo_y) + 4 * $row_height}]]
set ungated_stage [place_fixed [new_cell $branch_buffer core_clk_ungated_stage_buf] $keepout_xmid [expr {$keepout_y1 + $macro(halo_y) + 6 * $row_height}]]

set quarter [expr {($core_y1 - $core_y0) / 4}]
set gate_sites [list \
  [lindex $group_xmid 0] [expr {$core_y1 - $quarter}] \
  [lindex $group_xmid 0] [expr {$core_y0 + $quarter}] \
  [lindex $group_xmid 1] [expr {$core_y1 - $quarter}] \
  [lindex $group_xmid 1] [expr {$core_y0 + $quarter}] \
  {*}[sink_centre [lindex $region_nets 4]] \
  {*}[sink_centre [lindex $region_nets 5]]]
for {set region 0} {$region < 6} {incr region} {
  set gate [lindex $gates $region]
  lassign [lrange $gate_sites [expr {2 * $region}] [expr {2 * $region + 1}]] x y
  place_fixed $gate $x $y
  lassign [centre $gate] gate_x gate_y
  place_fixed [lindex $enables $region] [expr {$gate_x + 1.0}] $gate_y
  puts [format "clock_trunk: gate R%d at %.2f %.2f" $region $gate_x $gate_y]
}

# ---------------------------------------------------------------- trunk nets
set trunk_net [new_net core_clk_trunk]
set tap_net   [new_net core_clk_taps]
set branch_nets [list [new_net core_clk_lanes_west] [new_net core_clk_lanes_east] \
                      [new_net core_clk_band_east] [new_net core_clk_band_west]]
set ungated_stage_net [new_net core_clk_ungated_stage]
set ungated_net [new_net core_clk_free]

set loads {}
foreach iterm [$clock_net getITerms] {
  lappend loads $iterm
}
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $trunk_net
[$central findITerm A]  connect $trunk_net
[$central findITerm Y]  connect $tap_net
foreach buffer [list $west $east $band_east $band_west] net $branch_nets {
  [$buffer findITerm A] connect [expr {$buffer eq $band_west ? $clock_net : $tap_net}]
  [$buffer findITerm Y] connect $net
}
[$ungated findITerm A] connect $tap_net
[$ungated findITerm Y] connect $ungated_stage_net
[$ungated_stage findITerm A] connect $ungated_stage_net
[$ungated_stage findITerm Y] connect $ungated_net

# Gates R0 and R1 on the west lane branch, R2 and R3 on the east one, R4 on
# the east band branch and R5 on the west band branch; every other sink on
# the ungated net
set gate_branch {0 0 1 1 2 3}
foreach iterm $loads {
  set inst [$iterm getInst]
  set region [lsearch -exact $gates $inst]
  $iterm disconnect
  if {$region >= 0} {
    $iterm connect [lindex $branch_nets [lindex $gate_branch $region]]
  } else {
    $iterm connect $ungated_net
  }
}

foreach inst [list $root $central $west $east $band_east $band_west $ungated $ungated_stage {*}$gates] {
  set_dont_touch [$inst getName]
}
foreach net [list $clock_net $trunk_net $tap_net $ungated_stage_net {*}$branch_nets] {
  set_dont_touch [$net getName]
}

# Cells between each enable register and its gate follow the register.
for {set region 0} {$region < 6} {incr region} {
  lassign [centre [lindex $enables $region]] x y
  set enable_net [[[lindex $gates $region] findITerm ENA] getNet]
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isOutputSignal] && ![[$iterm getInst] isFixed]} {
      [$iterm getInst] setLocation [to_dbu [expr {$x + 1.0}]] [to_dbu $y]
    }
  }
}
detailed_placement

# ---------------------------------------------------------------- clock trees
set fh_net   [[$block findBTerm fh_clk] getNet]
set ring_net [[$block findBTerm ring_clk] getNet]
set tree_nets [list {*}$region_nets $ungated_net $fh_net $ring_net]
foreach net $tree_nets {
  detach_gates $net
}
set bank_nets {}
foreach entry $bank_gates {
  lappend bank_nets [[[[lindex $entry 0] getInst] findITerm GCLK] getNet]
}
puts "clock_trunk: [llength $memory_gates] memory and [llength $bank_gates] bank clock gates held back from the trees"

# The bank trees are built in a second call, since the tree builder gives
# all the nets of one call a common latency target, and a bank tree starts a
# gate below its region's tree.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 25
clock_tree_synthesis -clk_nets [lmap net $bank_nets {$net getName}] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 25

# ---------------------------------------------------------------- gates below the regions
# Each gate is driven from the net above the leaf buffer of its own clock
# that stands nearest, so that it sees about leaf latency without loading a
# leaf net of the registers. A memory gate stands beside its macro's clock pin.
# That pin takes 25 fF, on which the smallest gate adds about 150 ps at SS,
# so every memory gate takes the strongest one (about 40 ps). A bank gate
# stays where the placer put it, among its registers.
set memory_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
# With skip_gates set, a clock gate that was hung already does not make its
# net a leaf: the next gate would take that net's buffer for a leaf buffer
# and hang a level higher, about 40 ps early.
proc leaf_nets {net {skip_gates 0}} {
  set leaves {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      set register_loads 0
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master getType] eq "CORE" && [regexp {^(BUF|INV|CKINV)} [$master getName]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        } elseif {!($skip_gates && [string match ICG* [$master getName]])} {
          incr register_loads
        }
      }
      if {$register_loads} {
        lappend leaves $current
      }
    }
    set frontier $next
  }
  return $leaves
}

proc nearest_leaf_buffer {net_name x y} {
  global block
  set nearest ""
  foreach leaf [leaf_nets [$block findNet $net_name] 1] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      set box [[$driver getInst] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [$driver getInst]]
      }
    }
  }
  return [lindex $nearest 1]
}

proc hang_gate {iterm leaf_buffer} {
  set parent_net [[$leaf_buffer findITerm A] getNet]
  if {$parent_net eq "NULL" || ![regexp {^(BUF)} [[$leaf_buffer getMaster] getName]]} {
    set parent_net [[$leaf_buffer findITerm Y] getNet]
  }
  $iterm connect $parent_net
}

# Register clock pins behind a gate, through its tree
proc gate_sinks {gate} {
  set pins {}
  foreach leaf [leaf_nets [[$gate findITerm GCLK] getNet]] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && [regexp {^(BUF|INV|CKINV)} [$master getName]]} continue
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

set hung_gates {}
foreach entry $memory_gates {
  lassign $entry iterm net_name macro_pin
  set pin [$macro_pin getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set leaf_buffer [nearest_leaf_buffer $net_name $pin_x $pin_y]
  set gate [$iterm getInst]
  $gate swapMaster $memory_gate_master
  hang_gate $iterm $leaf_buffer
  $gate setLocation [expr {$pin_x - [[$gate getMaster] getWidth]}] $pin_y
  $gate setPlacementStatus PLACED
  lappend hung_gates [list $gate $leaf_buffer]
}
foreach entry $bank_gates {
  lassign $entry iterm net_name
  set gate [$iterm getInst]
  lassign [centre $gate] gate_x gate_y
  set leaf_buffer [nearest_leaf_buffer $net_name [to_dbu $gate_x] [to_dbu $gate_y]]
  hang_gate $iterm $leaf_buffer
  lappend hung_gates [list $gate $leaf_buffer]
}
puts "clock_trunk: [llength $memory_gates] memory gates hung beside their pins, [llength $bank_gates] bank gates among their registers"
detailed_placement

# A gate is slower than a leaf buffer, and a bank gate has a tree of its
# own, so each gate moves up the tree from where it hangs, to the net whose
# arrival plus the gate's own delay to its sinks comes nearest the registers
# of its leaf buffer.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {[llength $pins] ? $total / [llength $pins] : ""}]
}

proc leaf_registers {leaf_buffer} {
  set pins {}
  foreach iterm [[[$leaf_buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pins
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc gate_offsets {} {
  global hung_gates
  set offsets {}
  foreach entry $hung_gates {
    lassign $entry gate leaf_buffer
    lappend offsets [expr {[mean_arrival [gate_sinks $gate]] - [mean_arrival [leaf_registers $leaf_buffer]]}]
  }
  return $offsets
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set offsets [gate_offsets]
puts [format "clock_trunk: hung gates' sinks %.1f to %.1f ps from their leaf registers" \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
set moves {}
foreach entry $hung_gates {
  lassign $entry gate leaf_buffer
  set clock_pin [$gate findITerm CLK]
  set behind [expr {[mean_arrival [gate_sinks $gate]] - [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]}]
  set target [expr {[mean_arrival [leaf_registers $leaf_buffer]] - $behind}]
  set net [$clock_pin getNet]
  set best [list [expr {abs([get_property [get_pins [$gate getName]/CLK] arrival_max_rise] - $target)}] $net]
  for {set level 0} {$level < 4} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    set upstream [net_driver $net]
    # The regional gate's own net stays as the tree builder left it, and a
    # driver more than 30 um away would leave a slow edge at the gate (up to
    # 390 ps against the 320 ps limit in one run).
    if {$net eq "NULL" || $upstream eq "" || ![regexp {^BUF} [[[$upstream getInst] getMaster] getName]]} break
    lassign [centre [$upstream getInst]] driver_x driver_y
    lassign [centre $gate] gate_x gate_y
    if {abs($driver_x - $gate_x) + abs($driver_y - $gate_y) > 30.0} break
    set arrival [get_property [get_pins "[[$upstream getInst] getName]/[[$upstream getMTerm] getName]"] arrival_max_rise]
    if {abs($arrival - $target) < [lindex $best 0]} {
      set best [list [expr {abs($arrival - $target)}] $net]
    }
  }
  if {[lindex $best 1] ne [$clock_pin getNet]} {
    lappend moves [list $clock_pin [lindex $best 1]]
  }
}
foreach move $moves {
  lassign $move clock_pin net
  $clock_pin disconnect
  $clock_pin connect $net
}
estimate_parasitics -placement
set offsets [gate_offsets]
puts [format "clock_trunk: %d gates moved up the tree, sinks %.1f to %.1f ps from their leaf registers" \
  [llength $moves] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# ---------------------------------------------------------------- branch latencies
# Mean arrival at the register clock pins of each gate's tree and of the
# ungated tree, at the slow corner
proc tree_sinks {net} {
  set pins {}
  foreach leaf [leaf_nets $net] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} continue
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc mean_latency {net} {
  set total 0.0
  set count 0
  foreach pin [tree_sinks $net] {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc report_branches {label} {
  global region_nets ungated_net
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_worst_slack -max
  set latencies {}
  foreach net [list {*}$region_nets $ungated_net] name {R0 R1 R2 R3 R4 R5 ungated} {
    set latency [mean_latency $net]
    lappend latencies $latency
    puts [format "clock_trunk: %s %-8s mean latency %6.1f ps" $label $name $latency]
  }
  return $latencies
}

detailed_placement
set latencies [report_branches "tree"]

# ---------------------------------------------------------------- branch balance
# The tree builder holds the skew bound within each tree but not between
# them, and the west band's deep R5 tree has come out up to 40 ps after the
# others. A tree whose mean latency lies more than 12 ps before the latest
# one gets a buffer in front of its gate, or in front of the ungated tree's
# last stage, up to three rounds.
set balance_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  set latest [tcl::mathfunc::max {*}$latencies]
  set added 0
  foreach latency $latencies index {0 1 2 3 4 5 6} {
    if {$latency >= $latest - 12.0} continue
    set load [expr {$index < 6 ? [[lindex $gates $index] findITerm CLK] : [$ungated_stage findITerm A]}]
    lassign [centre [$load getInst]] x y
    set buffer [place_fixed [new_cell $branch_buffer core_clk_balance_${balance_buffers}_buf] [expr {$x - 3.0}] $y]
    set net [new_net core_clk_balance_$balance_buffers]
    set branch [$load getNet]
    set cell [$load getInst]
    unset_dont_touch [$branch getName]
    unset_dont_touch [$cell getName]
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    $load disconnect
    $load connect $net
    set_dont_touch [$branch getName]
    set_dont_touch [$cell getName]
    set_dont_touch [$buffer getName]
    set_dont_touch [$net getName]
    incr balance_buffers
    incr added
  }
  if {!$added} break
  detailed_placement
  set latencies [report_branches "balanced, round $round,"]
}
puts "clock_trunk: $balance_buffers balance buffers"

# ---------------------------------------------------------------- spare flops
# The spare flops are sinks of the trees just built. They are kept from here
# on, like the other spares, so that no repair resizes, removes or reuses
# them.
set kept_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $spare(prefix)* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr kept_flops
  }
}
puts "clock_trunk: $kept_flops spare flops kept"

# ---------------------------------------------------------------- post-tree repair
# Port budgets refer to the mean clock arrival, which the constraints give
# as a reference pin once the tree is built, so they are read again. Shift
# mode gets hold repair of its own for the chains.
set ::clock_tree_built 1
read_modes

estimate_parasitics -placement
repair_design
repair_timing -setup -hold

set_mode shift
repair_timing -hold
set_mode func
repair_timing -setup

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports
file mkdir $build_dir/cts
estimate_parasitics -placement
set latencies [report_branches "repaired"]

set timing_report $build_dir/cts/timing.rpt
set report [open $timing_report w]
foreach scene {ss ff shift_ss shift_ff} {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    puts $report [format "%-9s %-4s worst slack %s" $scene $delay $slack]
    puts [format "clock_trunk: %-9s %-4s worst slack %s" $scene $delay $slack]
  }
}
close $report
report_tns -digits 1 >> $timing_report
report_clock_skew -digits 1 >> $timing_report
report_clock_latency -digits 1 >> $timing_report
report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $timing_report
report_checks -path_delay min -sort_by_slack -group_path_count 3 -digits 1 >> $timing_report

# ---------------------------------------------------------------- save
write_db  $build_dir/cts/$design.odb
write_def $build_dir/cts/$design.def
write_flags $build_dir/cts/$design.flags
