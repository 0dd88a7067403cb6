# ============================================================================
# check_floorplan.tcl
# Placed smap against its floorplan and scan targets
# ============================================================================
# Exits 1 on any miss, and on anything that cannot be read.

set failed 0
set checked 0

proc judge {name passed figure} {
  global failed checked
  incr checked
  if {$passed} {
    puts [format "PASS  %-28s %s" $name $figure]
  } else {
    puts [format "FAIL  %-28s %s" $name $figure]
    incr failed
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_area {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

if {[catch {

source flow/setup.tcl
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/place/$design.def"}]
foreach lef $lef_files {
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# A DEF holds no core box: the core lies the flow's margin inside the die.
set margin [expr {round($floorplan(core_margin) * $dbu)}]
set core [odb::Rect]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
  [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set tolerance   0.5

# ---------------------------------------------------------------- outline
# The core is frozen, so it must equal the floorplan settings to the nanometre.
judge core_frozen [expr {abs($core_width - $floorplan(core_width)) < 0.001 && abs($core_height - $floorplan(core_height)) < 0.001}] \
  [format "core %.3f x %.3f um, frozen %.3f x %.3f um" $core_width $core_height $floorplan(core_width) $floorplan(core_height)]

set aspect [expr {$core_width / $core_height}]
judge core_aspect [expr {abs($aspect - $floorplan(aspect)) < 0.01}] \
  [format "%.3f (core %.3f x %.3f um, target %.2f)" $aspect $core_width $core_height $floorplan(aspect)]

# ---------------------------------------------------------------- keep-out
set placement_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend placement_blockages [$blockage getBBox]
  }
}
judge keepout_placement [expr {[llength $placement_blockages] == 1}] \
  "[llength $placement_blockages] hard placement blockage(s)"
set keepout_box [lindex $placement_blockages 0]

set side_x  [microns [expr {[$keepout_box xMax] - [$keepout_box xMin]}]]
set side_y  [microns [expr {[$keepout_box yMax] - [$keepout_box yMin]}]]
set centre_x [expr {([microns [$keepout_box xMin]] + $side_x / 2 - [microns [$core xMin]]) / $core_width}]
set centre_y [expr {([microns [$keepout_box yMin]] + $side_y / 2 - [microns [$core yMin]]) / $core_height}]
judge keepout_size [expr {abs($side_x - $keepout(side)) < 0.001 && abs($side_y - $keepout(side)) < 0.001}] \
  [format "%.3f x %.3f um (target %.3f square)" $side_x $side_y $keepout(side)]
judge keepout_centre [expr {abs($centre_x - $keepout(x)) * $core_width < $tolerance
                            && abs($centre_y - $keepout(y)) * $core_height < $tolerance}] \
  [format "%.2f%% of the width, %.2f%% of the height (target %.0f%%, %.0f%%)" \
    [expr {100 * $centre_x}] [expr {100 * $centre_y}] [expr {100 * $keepout(x)}] [expr {100 * $keepout(y)}]]

set top_signal_level [[$tech findLayer [lindex $routing(signal) 1]] getRoutingLevel]
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == [$keepout_box xMin] && [$box yMin] == [$keepout_box yMin]
      && [$box xMax] == [$keepout_box xMax] && [$box yMax] == [$keepout_box yMax]} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set unblocked {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_signal_level
      && [$layer getName] ni $blocked_layers} {
    lappend unblocked [$layer getName]
  }
}
judge keepout_routing [expr {![llength $unblocked]}] \
  "blocked on [lsort $blocked_layers][expr {[llength $unblocked] ? ", open on $unblocked" : ""}]"

set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > [$keepout_box xMin] && [$box xMin] < [$keepout_box xMax]
      && [$box yMax] > [$keepout_box yMin] && [$box yMin] < [$keepout_box yMax]} {
    lappend intruders [$inst getName]
  }
}
judge keepout_empty [expr {![llength $intruders]}] \
  "[llength $intruders] cell(s) inside[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"

# ---------------------------------------------------------------- utilization
# Cells, taps and macros over the core less the keep-out, and over each lane
# group, a strip of the core height between the west band and the keep-out
# and between the keep-out and the east band
set east_width [expr {round($band(east_width) / $floorplan(site_width)) * $floorplan(site_width)}]
set east_x0 [expr {[microns [$core xMax]] - $east_width}]
set group_x0 [list [expr {[microns [$keepout_box xMin]] + [microns [$keepout_box xMax]] - $east_x0}] [microns [$keepout_box xMax]]]
set group_x1 [list [microns [$keepout_box xMin]] $east_x0]
set group_area {0.0 0.0}
set used_core 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [box_area $box]
  set used_core [expr {$used_core + $area}]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  foreach group {0 1} {
    if {$x >= [lindex $group_x0 $group] && $x < [lindex $group_x1 $group]} {
      lset group_area $group [expr {[lindex $group_area $group] + $area}]
    }
  }
}
set utilization [expr {$used_core / ([box_area $core] - [box_area $keepout_box])}]
judge core_utilization [expr {$utilization >= $floorplan(utilization) && $utilization <= 0.80}] \
  [format "%.1f%% placed (at least the starting %.1f%%, at most 80%%)" \
    [expr {100 * $utilization}] [expr {100 * $floorplan(utilization)}]]

# The starting utilization counts the synthesized cells and macros of the
# floorplan database, taps left out, over the frozen core less the keep-out.
set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$build_dir/floorplan/$design.def"}]
set stream [open $floorplan_def]
set inside 0
set synthesized_area 0.0
set synthesized_cells 0
while {[gets $stream line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set inside 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    set inside 0
  } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    if {$master_name eq $tap(master)} continue
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "check_floorplan: master $master_name of $floorplan_def is not in the LEF files"
    }
    set synthesized_area [expr {$synthesized_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr synthesized_cells
  }
}
close $stream
if {!$synthesized_cells} {
  error "check_floorplan: no components read from $floorplan_def"
}
set starting [expr {$synthesized_area / ([box_area $core] - [box_area $keepout_box])}]
judge starting_utilization [expr {abs($starting - $floorplan(utilization)) <= 0.005}] \
  [format "%.2f%% of the frozen core (%d cells and macros, %.1f um2), target %.1f%% within half a point" \
    [expr {100 * $starting}] $synthesized_cells $synthesized_area [expr {100 * $floorplan(utilization)}]]

# Lane groups as the floorplan drew them: the lane regions R0 and R1 of
# carrier 0 from the west band to the keep-out, R2 and R3 of carrier 1 from
# the keep-out to the east band. Their areas must be equal, and the west band
# as wide as the east band plus a tenth of the core width.
set stream [open $floorplan_def]
set inside 0
array unset region
while {[gets $stream line] >= 0} {
  if {[regexp {^REGIONS } $line]} {
    set inside 1
  } elseif {[regexp {^END REGIONS} $line]} {
    set inside 0
  } elseif {$inside && [regexp {^\s*-\s+(R[0-3])\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> name x0 y0 x1 y1]} {
    set region($name) [list [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
  }
}
close $stream
if {[array size region] != 4} {
  error "check_floorplan: [array size region] of the lane regions R0 to R3 in $floorplan_def"
}
set region_area {}
foreach pair {{R0 R1} {R2 R3}} {
  set area 0.0
  foreach name $pair {
    lassign $region($name) x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  lappend region_area $area
}
lassign $region_area area_0 area_1
judge lane_group_areas [expr {abs($area_0 - $area_1) <= 0.001 * max($area_0, $area_1)}] \
  [format "carrier 0 %.1f um2, carrier 1 %.1f um2" $area_0 $area_1]

set west_band [expr {[lindex $region(R0) 0] - [microns [$core xMin]]}]
set east_band [expr {[microns [$core xMax]] - [lindex $region(R2) 2]}]
set flanks [expr {abs([lindex $region(R0) 2] - [microns [$keepout_box xMin]]) < 0.01
                  && abs([lindex $region(R2) 0] - [microns [$keepout_box xMax]]) < 0.01}]
judge band_rule [expr {$flanks && abs($west_band - $east_band - 0.1 * $core_width) < 0.06}] \
  [format "west band %.3f um, east band %.3f um plus a tenth of the width %.3f um, groups %s the keep-out" \
    $west_band $east_band [expr {$east_band + 0.1 * $core_width}] [expr {$flanks ? "end at" : "do not end at"}]]

set group_use {}
foreach group {0 1} {
  set width [expr {[lindex $group_x1 $group] - [lindex $group_x0 $group]}]
  lappend group_use [expr {[lindex $group_area $group] / ($width * $core_height)}]
}
lassign $group_use use_0 use_1
judge lane_group_utilization [expr {max($use_0, $use_1) <= 0.80 && abs($use_0 - $use_1) <= 0.05}] \
  [format "carrier 0 %.1f%%, carrier 1 %.1f%% (at most 80%%, within 5 points)" \
    [expr {100 * $use_0}] [expr {100 * $use_1}]]

set strays 0
set lane_cells 0
foreach inst [$block getInsts] {
  if {![regexp $lanes(cells) [string map {\\ ""} [$inst getName]] -> lane]} continue
  incr lane_cells
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set group [expr {$lane / 4}]
  if {$x < [lindex $group_x0 $group] || $x > [lindex $group_x1 $group]} {
    incr strays
  }
}
judge lane_cells_in_group [expr {$lane_cells > 0 && $strays == 0}] \
  "$strays of $lane_cells lane cells outside their lane group"

# ---------------------------------------------------------------- pins
# Each port on its edge, core_clk at the centre of the north edge
proc expected_edge {name} {
  switch -glob -- $name {
    ingress_* - fh_clk - fh_rst_n { return west }
    egress_* - beam_*             { return east }
    core_clk - core_rst_n         { return north }
    default                       { return south }
  }
}
set misplaced {}
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
    }
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name (unplaced)"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
                      [expr {[$die yMax] - $y}] north [expr {$y - [$die yMin]}] south]
  set edge [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  if {$edge ne [expected_edge $name]} {
    lappend misplaced "$name ($edge)"
  }
  if {[[$box getTechLayer] getRoutingLevel] > $top_signal_level} {
    lappend high_pins $name
  }
  if {$name eq "core_clk"} {
    set clock_offset [microns [expr {$x - ([$die xMin] + [$die xMax]) / 2}]]
  }
}
judge pin_sides [expr {![llength $misplaced]}] \
  "[llength $misplaced] port(s) off their edge[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"
judge core_clk_centre [expr {abs($clock_offset) < 1.0}] \
  [format "%.3f um from the centre of the north edge" $clock_offset]

# ---------------------------------------------------------------- macros
# The side that carries a macro's signal pins must face the cells it drives
# and reads: their centre lies on that side of the macro's own centre, or
# within a tenth of the macro's extent of it. The tolerance is for a lane
# memory whose cells sit straight above or below it, where the centre falls
# either side of the macro's by a micron as placement varies; a macro drawn
# the wrong way round puts them half its width on the far side. Clock, reset
# and enable nets of wide fanout are left out. FLIP_MACRO mirrors one macro
# before the check, for the bad case.
if {[info exists ::env(FLIP_MACRO)]} {
  set flipped [$block findInst $::env(FLIP_MACRO)]
  if {$flipped eq "NULL"} {
    error "no macro $::env(FLIP_MACRO) to mirror"
  }
  set before [$flipped getBBox]
  set x_min [$before xMin]
  set y_min [$before yMin]
  $flipped setPlacementStatus PLACED
  $flipped setOrient [expr {[$flipped getOrient] eq "MY" ? "R0" : "MY"}]
  set after [$flipped getBBox]
  lassign [$flipped getLocation] x y
  $flipped setLocation [expr {$x + $x_min - [$after xMin]}] [expr {$y + $y_min - [$after yMin]}]
}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set pin_x 0.0
  set pin_y 0.0
  set pins 0
  set cell_x 0.0
  set cell_y 0.0
  set cells 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set pin_y [expr {$pin_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr pins
    set loads [[$iterm getNet] getITerms]
    if {[llength $loads] > 32} continue
    foreach other $loads {
      set cell [$other getInst]
      if {[[$cell getMaster] isBlock]} continue
      set cell_box [$cell getBBox]
      set cell_x [expr {$cell_x + ([$cell_box xMin] + [$cell_box xMax]) / 2.0}]
      set cell_y [expr {$cell_y + ([$cell_box yMin] + [$cell_box yMax]) / 2.0}]
      incr cells
    }
  }
  if {!$pins || !$cells} {
    judge "macro [$inst getName]" 0 "no connected signal pins"
    continue
  }
  set pin_dx  [expr {$pin_x / $pins - $centre_x}]
  set pin_dy  [expr {$pin_y / $pins - $centre_y}]
  set cell_dx [expr {$cell_x / $cells - $centre_x}]
  set cell_dy [expr {$cell_y / $cells - $centre_y}]
  if {abs($pin_dx) >= abs($pin_dy)} {
    set side [expr {$pin_dx > 0 ? "east" : "west"}]
    set facing [expr {$pin_dx * $cell_dx > 0 || abs($cell_dx) <= 0.1 * [$box getDX]}]
  } else {
    set side [expr {$pin_dy > 0 ? "north" : "south"}]
    set facing [expr {$pin_dy * $cell_dy > 0 || abs($cell_dy) <= 0.1 * [$box getDY]}]
  }
  judge "macro [$inst getName]" $facing \
    [format "%s, pins %s, its cells' centre %.1f %.1f um off" [$inst getOrient] $side \
      [microns $cell_dx] [microns $cell_dy]]
}
judge macro_count [expr {$macros == $macro(count)}] "$macros of $macro(count)"

# Each memory in its band: layer buffers west of the lane groups, each
# coefficient memory in its lane group at the north or south core edge,
# output FIFOs in the east band
set west_x1 [lindex $group_x0 0]
set outside {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  set box  [$inst getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  set edge_gap [expr {min([microns [$box yMin]] - [microns [$core yMin]], [microns [$core yMax]] - [microns [$box yMax]])}]
  if {[regexp $macro(layer_buffer) $name]} {
    set inside [expr {$x1 <= $west_x1 + 0.01}]
  } elseif {[regexp $macro(coef_ram) $name -> lane]} {
    set group [expr {$lane / 4}]
    set inside [expr {$x0 >= [lindex $group_x0 $group] - 0.01 && $x1 <= [lindex $group_x1 $group] + 0.01
                      && $edge_gap < $floorplan(row_height)}]
  } elseif {[regexp $macro(output_fifo) $name]} {
    set inside [expr {$x0 >= $east_x0 - 0.01}]
  } else {
    set inside 0
  }
  if {!$inside} {
    lappend outside [$inst getName]
  }
}
judge macro_bands [expr {![llength $outside]}] \
  "[llength $outside] macro(s) outside their band[expr {[llength $outside] ? ": [lrange $outside 0 4]" : ""}]"

# ---------------------------------------------------------------- routing layers
# Signals end on M7; the supply pins lie on the top grid layer.
set top_setting [expr {max([[$tech findLayer [lindex $routing(signal) 1]] getRoutingLevel],
                           [[$tech findLayer [lindex $routing(clock) 1]] getRoutingLevel])}]
judge routing_settings [expr {$top_setting <= 7}] \
  "signal [join $routing(signal) -], clock [join $routing(clock) -]"
set high_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > 7} {
      lappend high_wires [$net getName]
      break
    }
  }
}
judge signal_layers [expr {![llength $high_pins] && ![llength $high_wires]}] \
  "[llength $high_pins] port(s) and [llength $high_wires] net(s) above M7"
judge supply_pins [expr {[llength $supply_layers] && [lsort -unique $supply_layers] eq $routing(supply_pins)}] \
  "supply pins on [lsort -unique $supply_layers]"

# ---------------------------------------------------------------- scan
# Every flop is a scan flop, or keeps its asynchronous clear behind a scan
# mux whose select comes from scan_en, inverted on A2. BYPASS_MUX names a
# flop whose mux is taken out of its D path before the check, for the bad
# case.
regsub {x\d.*$} $scan(mux) {} mux_function

proc from_scan_enable {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "scan_en"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc scan_mux {flop} {
  global mux_function
  set data [[$flop findITerm D] getNet]
  if {$data eq "NULL"} { return "" }
  foreach iterm [$data getITerms] {
    if {![$iterm isOutputSignal]} continue
    set mux [$iterm getInst]
    if {![string match ${mux_function}x* [[$mux getMaster] getName]]} { return "" }
    set select   [[$mux findITerm B2] getNet]
    set inverted [[$mux findITerm A2] getNet]
    if {$select eq "NULL" || $inverted eq "NULL" || ![from_scan_enable $select]} { return "" }
    foreach other [$inverted getITerms] {
      if {[$other isOutputSignal]} {
        set inverter [$other getInst]
        if {[string match INV* [[$inverter getMaster] getName]]
            && [from_scan_enable [[$inverter findITerm A] getNet]]} {
          return $mux
        }
      }
    }
    return ""
  }
  return ""
}

if {[info exists ::env(BYPASS_MUX)]} {
  set bypassed ""
  foreach inst [$block getInsts] {
    if {[string first $::env(BYPASS_MUX) [string map {\\ ""} [$inst getName]]] == 0
        && [regexp $scan(async_flops) [[$inst getMaster] getName]]} {
      set bypassed $inst
    }
  }
  if {$bypassed eq "" || [set mux [scan_mux $bypassed]] eq ""} {
    error "no flop $::env(BYPASS_MUX) behind a scan mux"
  }
  set data [$bypassed findITerm D]
  $data disconnect
  $data connect [[$mux findITerm A1] getNet]
}

set scan_flops 0
set muxed_flops 0
set plain_other {}
set first_stages {}
set second_stages {}
set scanned_stages 0
set plain_stages {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {[string match SDF* $master]} {
    set scanned 1
    incr scan_flops
  } elseif {[regexp $scan(async_flops) $master] && [scan_mux $inst] ne ""} {
    set scanned 1
    incr muxed_flops
  } else {
    set scanned 0
  }
  if {[regexp $scan(first_stage) $name -> unit]} {
    lappend first_stages $unit
  } elseif {[regexp $scan(second_stage) $name -> unit]} {
    lappend second_stages $unit
  } else {
    if {!$scanned} { lappend plain_other $name }
    continue
  }
  if {$scanned} {
    incr scanned_stages
  } else {
    lappend plain_stages $name
  }
}
judge scan_flops [expr {$scan_flops > 0 && ![llength $plain_other]}] \
  "$scan_flops scan flops, $muxed_flops behind a scan mux, [llength $plain_other] other plain flop(s)[expr {[llength $plain_other] ? ": [lrange $plain_other 0 4]" : ""}]"

# Each synchronizer has its two stages, and both are scanned.
set stages [expr {[llength $first_stages] + [llength $second_stages]}]
set pairs [dict create]
foreach unit $first_stages  { dict incr pairs $unit 1 }
foreach unit $second_stages { dict incr pairs $unit 2 }
set unpaired 0
dict for {unit stage_sum} $pairs {
  if {$stage_sum != 3} { incr unpaired }
}
judge synchronizer_flops [expr {$stages > 0 && !$unpaired && ![llength $plain_stages]}] \
  "$stages flops of [llength $first_stages] synchronizers, $scanned_stages scanned, [llength $plain_stages] plain[expr {[llength $plain_stages] ? " ([join [lrange $plain_stages 0 4] {, }])" : ""}], $unpaired without their other stage"

# The chain list of the scan stage, or CHAINS: no chain may end on a first
# stage.
set chain_list [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : "$build_dir/scan/chains.txt"}]
set stream [open $chain_list]
set chains 0
set last ""
set listed_first 0
set ending {}
while {[gets $stream line] >= 0} {
  if {[regexp {^(#|$)} $line]} continue
  if {[regexp {^chain (\d+) } $line -> number]} {
    if {$last ne ""} { lappend ending [list [expr {$chains - 1}] $last] }
    if {$number != $chains} {
      error "check_floorplan: chain $number out of order in $chain_list"
    }
    incr chains
    set last ""
  } elseif {$chains && [regexp {^  (\S+)$} $line -> last]} {
    if {[regexp $scan(first_stage) $last]} { incr listed_first }
  } else {
    error "check_floorplan: cannot read '$line' in $chain_list"
  }
}
close $stream
if {$last ne ""} { lappend ending [list [expr {$chains - 1}] $last] }
if {!$chains || [llength $ending] != $chains} {
  error "check_floorplan: [llength $ending] of $chains chains with flops in $chain_list"
}
set first_ends {}
foreach end $ending {
  lassign $end chain flop
  if {[regexp $scan(first_stage) $flop]} { lappend first_ends "chain $chain ($flop)" }
}
judge chain_ends [expr {![llength $first_ends]}] \
  "$chains chains holding $listed_first first stages, [llength $first_ends] ending on one[expr {[llength $first_ends] ? ": [join [lrange $first_ends 0 2] {, }]" : ""}]"

} message]} {
  puts "FAIL  could not check $def: $message"
  exit 1
}

puts "check_floorplan: $checked checks, $failed failed"
exit [expr {$failed ? 1 : 0}]
