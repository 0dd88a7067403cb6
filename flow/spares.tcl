# ============================================================================
# spares.tcl
# Spare-cell groups and the revision tie pairs of smap, placed as fixed cells
# ============================================================================
# Sourced by the placement stage after the timing-driven placement and its
# repair, ahead of legalization. The specification's spare-cell plan gives
# the reasons; settings.tcl gives the contents, the count and the names.
#
# Group centres follow the placed logic: a weighted k-means over the cell
# area in 5 um tiles puts them denser where the logic is denser, and a group
# is added at the registers' centroid of any regional gate, fh_clk or
# ring_clk area that holds none. Each group is laid in two abutting rows at
# the legal place nearest its centre, one free site between its cells.
#
# Base state: every input of a spare gate is tied by a tie cell of its own
# group and its output is open. A spare flop's data pin is tied low; its
# clock pin is on the leaf net of the domain and region around its group
# (a regional gate's output, the ungated core_clk net, fh_clk or ring_clk),
# its scan enable is on scan_en, and the scan stage stitches it into a chain
# of that clock, so that it is clocked, tested and balanced by the tree like
# any register. Each revision bit's tie cell is fixed beside a spare tie cell
# of the other value. All spares are fixed, and all but the flops are kept
# from here on; the flops are kept once the tree stage has built their
# trees, since the tree builder cannot connect a kept cell.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set site  [expr {round($floorplan(site_width) * $dbu)}]
set row_h [expr {round($floorplan(row_height) * $dbu)}]

# ---------------------------------------------------------------- free rows
# Row segments by their lower edge, and the intervals that fixed cells (taps,
# end caps) already take in each.
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
proc take {y x0 x1} {
  global taken
  dict lappend taken $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] ni {FIXED LOCKED FIRM COVER}} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_h} {
    take $y [$box xMin] [$box xMax]
  }
}

# Whether [x0, x1) lies in one segment of the row at y and meets nothing taken
proc free_span {y x0 x1} {
  global row_segments taken
  if {![dict exists $row_segments $y]} { return 0 }
  set inside 0
  foreach segment [dict get $row_segments $y] {
    lassign $segment s0 s1
    if {$s0 <= $x0 && $x1 <= $s1} { set inside 1; break }
  }
  if {!$inside} { return 0 }
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span t0 t1
      if {$x0 < $t1 && $t0 < $x1} { return 0 }
    }
  }
  return 1
}

proc row_orient {y} {
  global row_segments
  return [lindex [dict get $row_segments $y] 0 2]
}

# The nearest place to (cx, cy) where rows of the given widths fit one above
# the other, each starting at the same site. Widths are in DBU, one free site
# at each end included.
proc find_place {cx cy widths} {
  global row_segments site row_h floorplan dbu
  set rows [lsort -integer [dict keys $row_segments]]
  set core_y0 [lindex $rows 0]
  set span [tcl::mathfunc::max {*}$widths]
  set base_row [expr {round(double($cy - $core_y0) / $row_h - ([llength $widths] - 1) / 2.0)}]
  set base_x   [expr {$cx - $span / 2}]
  set best {}
  for {set reach 0} {$reach <= 160} {incr reach} {
    # Candidates on the ring of Chebyshev distance "reach", in rows and in
    # steps of four sites, the nearest by distance first
    set candidates {}
    for {set dr -$reach} {$dr <= $reach} {incr dr} {
      foreach dx_step [lsort -unique [list -$reach $reach]] {
        lappend candidates [list $dr $dx_step]
      }
      if {abs($dr) == $reach} {
        for {set dx_step [expr {-$reach + 1}]} {$dx_step < $reach} {incr dx_step} {
          lappend candidates [list $dr $dx_step]
        }
      }
    }
    set found {}
    foreach candidate $candidates {
      lassign $candidate dr dx_step
      set row0 [expr {$base_row + $dr}]
      set y0 [expr {$core_y0 + $row0 * $row_h}]
      set x0 [expr {$base_x + $dx_step * 4 * $site}]
      set x0 [expr {$x0 - (($x0 % $site) + $site) % $site}]
      set fits 1
      set index 0
      foreach width $widths {
        set y [expr {$y0 + $index * $row_h}]
        if {![free_span $y $x0 [expr {$x0 + $width}]]} { set fits 0; break }
        incr index
      }
      if {$fits} {
        set distance [expr {abs($dr) * $row_h + abs($dx_step) * 4 * $site}]
        if {$found eq "" || $distance < [lindex $found 0]} {
          set found [list $distance $x0 $y0]
        }
      }
    }
    if {$found ne ""} {
      return [lrange $found 1 2]
    }
  }
  error "spares: no free place for [llength $widths] rows near ([expr {$cx / $dbu}], [expr {$cy / $dbu}])"
}

# ---------------------------------------------------------------- cells and ties
proc spare_master {name} {
  global db spare
  set master [$db findMaster ${name}$spare(suffix)]
  if {$master eq "NULL"} {
    error "spares: no library cell ${name}$spare(suffix)"
  }
  return $master
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc tie_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "spares: [$inst getName] has no output"
}

# Lays cells left to right from x along the row at y, one free site before
# each, fixed. They are kept once they are connected.
proc lay_row {cells x y} {
  global site
  foreach inst $cells {
    incr x $site
    $inst setOrient [row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set width [[$inst getMaster] getWidth]
    take $y [expr {$x - $site}] [expr {$x + $width + $site}]
    incr x $width
  }
}

# ---------------------------------------------------------------- weighted points
# Standard-cell area in tiles of 5 um, at each tile's area centroid
set tile [expr {round(5.0 * $dbu)}]
set tiles [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[$inst getPlacementStatus] in {FIXED LOCKED FIRM COVER}} continue
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set key [list [expr {$x / $tile}] [expr {$y / $tile}]]
  if {[dict exists $tiles $key]} {
    lassign [dict get $tiles $key] w sx sy
  } else {
    lassign {0.0 0.0 0.0} w sx sy
  }
  dict set tiles $key [list [expr {$w + $area}] [expr {$sx + $area * $x}] [expr {$sy + $area * $y}]]
}
set points {}
foreach key [lsort [dict keys $tiles]] {
  lassign [dict get $tiles $key] w sx sy
  lappend points [list [expr {$sx / $w}] [expr {$sy / $w}] $w]
}

# ---------------------------------------------------------------- centres
# Deterministic seeding (the heaviest tile, then by weight times squared
# distance to the nearest centre), then Lloyd steps.
proc nearest {x y centres} {
  set best -1
  set best_d 0
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set d [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
    if {$best < 0 || $d < $best_d} {
      set best $index
      set best_d $d
    }
    incr index
  }
  return [list $best $best_d]
}

set heaviest [lindex [lsort -real -decreasing -index 2 $points] 0]
set centres [list [lrange $heaviest 0 1]]
while {[llength $centres] < $spare(groups)} {
  set pick {}
  set pick_score -1
  foreach point $points {
    lassign $point x y w
    set d [lindex [nearest $x $y $centres] 1]
    set score [expr {$w * $d}]
    if {$score > $pick_score} {
      set pick_score $score
      set pick [list $x $y]
    }
  }
  lappend centres $pick
}
for {set step 0} {$step < $spare(lloyd_steps)} {incr step} {
  set sums [lrepeat [llength $centres] {0.0 0.0 0.0}]
  foreach point $points {
    lassign $point x y w
    set index [lindex [nearest $x $y $centres] 0]
    lassign [lindex $sums $index] sw sx sy
    lset sums $index [list [expr {$sw + $w}] [expr {$sx + $w * $x}] [expr {$sy + $w * $y}]]
  }
  set moved {}
  foreach centre $centres sum $sums {
    lassign $sum sw sx sy
    lappend moved [expr {$sw > 0 ? [list [expr {round($sx / $sw)}] [expr {round($sy / $sw)}]] : $centre}]
  }
  set centres $moved
}

# ---------------------------------------------------------------- clock areas
# The registers behind each regional gate, and those of fh_clk and
# ring_clk, found by walking their clock nets through buffers, inverters and
# clock gates. An area that holds no centre gets one at the register nearest
# its registers' centroid.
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

set areas {}
foreach index {0 1 2 3 4 5} {
  set gate [$block findInst u_clock_regions.u_gate_r$index.u_icg]
  if {$gate eq "NULL"} {
    error "spares: no regional gate R$index"
  }
  lappend areas R$index [clock_sinks [[$gate findITerm GCLK] getNet]]
}
foreach port {fh_clk ring_clk} {
  lappend areas $port [clock_sinks [[$block findBTerm $port] getNet]]
}
set added {}
foreach {area sinks} $areas {
  if {![llength $sinks]} {
    error "spares: no registers in the $area area"
  }
  set x0 {}; set y0 {}; set x1 {}; set y1 {}
  set sx 0.0; set sy 0.0
  foreach inst $sinks {
    lassign [$inst getLocation] x y
    set x0 [expr {$x0 eq "" ? $x : min($x0, $x)}]
    set y0 [expr {$y0 eq "" ? $y : min($y0, $y)}]
    set x1 [expr {$x1 eq "" ? $x : max($x1, $x)}]
    set y1 [expr {$y1 eq "" ? $y : max($y1, $y)}]
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set inside 0
  foreach centre $centres {
    lassign $centre cx cy
    if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} { set inside 1; break }
  }
  if {$inside} continue
  set mx [expr {$sx / [llength $sinks]}]
  set my [expr {$sy / [llength $sinks]}]
  set pick [lindex [nearest $mx $my [lmap inst $sinks {$inst getLocation}]] 0]
  lappend centres [list {*}[[lindex $sinks $pick] getLocation] $area]
  lappend added $area
}

# ---------------------------------------------------------------- distance
# While a register lies farther than the reach, less a margin for the
# legalization and the trees, from its nearest centre, a group is added at
# that register.
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set limit [expr {round(($spare(reach) - $spare(reach_margin)) * $dbu)}]
set far 0
while {1} {
  set worst 0
  set worst_point {}
  foreach point $registers {
    lassign $point x y
    set nearest {}
    foreach centre $centres {
      lassign $centre cx cy
      set d [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$nearest eq "" || $d < $nearest} { set nearest $d }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point $point
    }
  }
  if {$worst <= $limit} break
  if {$far == $spare(far_groups)} {
    error "spares: a register lies [expr {$worst / $dbu}] um from its nearest group after $far added groups"
  }
  lappend centres $worst_point
  incr far
}
puts [format "spares: %d group centres, %d added for the areas %s, %d for registers beyond %.1f um" \
  [llength $centres] [llength $added] [join $added {, }] $far [expr {$limit / double($dbu)}]]

# ---------------------------------------------------------------- leaf nets
# The clock nets that a spare flop may join, by area, and the area of every
# register, found by walking up from its clock pin through buffers,
# inverters and the gates below the regions.
set leaf_nets [dict create]
foreach index {0 1 2 3 4 5} {
  dict set leaf_nets R$index [[[$block findInst u_clock_regions.u_gate_r$index.u_icg] findITerm GCLK] getNet]
}
foreach port {core_clk fh_clk ring_clk} {
  dict set leaf_nets $port [[$block findBTerm $port] getNet]
}
set area_of_net [dict create]
dict for {area net} $leaf_nets {
  dict set area_of_net [$net getName] $area
}
proc register_area {inst} {
  global area_of_net
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[dict exists $area_of_net [$net getName]]} {
      return [dict get $area_of_net [$net getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}
set register_areas {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]]} continue
  set area [register_area $inst]
  if {$area eq ""} continue
  set box [$inst getBBox]
  lappend register_areas [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $area]
}

# The area that most of the nearest registers of a centre belong to
proc centre_area {cx cy} {
  global register_areas spare
  set near {}
  foreach register $register_areas {
    lassign $register x y area
    lappend near [list [expr {abs($x - $cx) + abs($y - $cy)}] $area]
  }
  set votes [dict create]
  foreach entry [lrange [lsort -integer -index 0 $near] 0 [expr {$spare(area_vote) - 1}]] {
    dict incr votes [lindex $entry 1]
  }
  set best ""
  dict for {area count} $votes {
    if {$best eq "" || $count > [dict get $votes $best] || ($count == [dict get $votes $best] && $area < $best)} {
      set best $area
    }
  }
  return $best
}

# ---------------------------------------------------------------- areas of the groups
# Each centre's flops join the area that was named for it, or else that of
# most of its nearest registers. Each clock domain must then have the
# class's flops: groups are added at the registers' centroid of a domain
# that has too few.
set centres [lmap centre $centres {
  if {[lindex $centre 2] ne ""} { set centre }
  list {*}[lrange $centre 0 1] [centre_area {*}[lrange $centre 0 1]]
}]
set flops_per_group 0
foreach {name count} $spare(cells) {
  if {[string match SDF* $name]} { incr flops_per_group $count }
}
set needed [expr {int(ceil(double($spare(class_flops)) / $flops_per_group))}]
set domain_added {}
foreach domain {core_clk fh_clk ring_clk} {
  set have 0
  foreach centre $centres {
    set area [lindex $centre 2]
    if {$area eq $domain || ($domain eq "core_clk" && [string match R* $area])} { incr have }
  }
  if {$have >= $needed} continue
  set sx 0.0; set sy 0.0; set n 0
  foreach register $register_areas {
    lassign $register x y area
    if {$area eq $domain} {
      set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]; incr n
    }
  }
  for {set k $have} {$k < $needed} {incr k} {
    lappend centres [list [expr {round($sx / $n)}] [expr {round($sy / $n)}] $domain]
    lappend domain_added $domain
  }
}
puts "spares: [llength $domain_added] groups added for the flops of [join [lsort -unique $domain_added] {, }]"

# ---------------------------------------------------------------- groups
# Centres are taken from south to north and west to east, and each group
# gets its number in that order.
set centres [lsort -integer -index 0 [lsort -integer -index 1 $centres]]
set centres [lsort -command {apply {{a b} {
  set ra [expr {[lindex $a 1] / 20000}]
  set rb [expr {[lindex $b 1] / 20000}]
  expr {$ra != $rb ? $ra - $rb : [lindex $a 0] - [lindex $b 0]}
}}} $centres]

set scan_enable [[$block findBTerm scan_en] getNet]
set group_areas [dict create]
set spare_cells 0
set group 0
foreach centre $centres {
  set prefix [format "%sg%02d_" $spare(prefix) $group]
  set cells {}
  foreach {name count} $spare(cells) {
    for {set k 0} {$k < $count} {incr k} {
      set cell_name ${prefix}[string tolower [regsub {x[0-9p]+$} $name ""]]_$k
      lappend cells [odb::dbInst_create $block [spare_master $name] $cell_name]
    }
  }
  # Two rows of about equal width, the largest cells shared out first
  set by_width [lsort -command {apply {{a b} {
    expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
  }}} $cells]
  set rows {{} {}}
  set widths {0 0}
  foreach inst $by_width {
    set row [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset rows $row [concat [lindex $rows $row] [list $inst]]
    lset widths $row [expr {[lindex $widths $row] + [[$inst getMaster] getWidth] + $site}]
  }
  set widths [lmap w $widths {expr {$w + $site}}]
  lassign [find_place {*}[lrange $centre 0 1] $widths] x y
  lay_row [lindex $rows 0] $x $y
  lay_row [lindex $rows 1] $x [expr {$y + $row_h}]

  # Ties: the first tie-low cell holds the flops' pins, the second the gates'
  # inputs, and the tie-high cell is left open as a source of 1 for an ECO.
  set low {}
  foreach inst $cells {
    if {[string match TIELO* [[$inst getMaster] getName]]} { lappend low $inst }
  }
  if {[llength $low] != 2} {
    error "spares: group $group needs two tie-low cells, has [llength $low]"
  }
  set flop_net [odb::dbNet_create $block ${prefix}tie_flops]
  set gate_net [odb::dbNet_create $block ${prefix}tie_gates]
  [tie_pin [lindex $low 0]] connect $flop_net
  [tie_pin [lindex $low 1]] connect $gate_net
  set area [lindex $centre 2]
  set leaf [dict get $leaf_nets $area]
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} continue
    if {[string match SDF* $master]} {
      [$inst findITerm D]   connect $flop_net
      [$inst findITerm CLK] connect $leaf
      [$inst findITerm SE]  connect $scan_enable
      continue
    }
    foreach iterm [input_pins $inst] {
      $iterm connect $gate_net
    }
  }
  $flop_net setDoNotTouch 1
  $gate_net setDoNotTouch 1
  foreach inst $cells {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  dict incr group_areas $area
  incr spare_cells [llength $cells]
  incr group
}
puts "spares: $group groups of [llength [lmap {n c} $spare(cells) {set c}]] kinds, $spare_cells cells"
puts "spares: groups by the clock area of their flops: [join [lmap {a n} [lsort -stride 2 $group_areas] {expr {"$a $n"}}] {, }]"

# ---------------------------------------------------------------- revision tie pairs
# Each revision bit's tie cell is fixed where the placer put it, legalized,
# with a spare tie cell of the other value beside it.
set pairs 0
foreach inst [$block getInsts] {
  if {![regexp $spare(revision_ties) [string map {\\ ""} [$inst getName]] -> bit]} continue
  set master [[$inst getMaster] getName]
  set other [expr {[string match TIEHI* $master] ? "TIELOx1" : "TIEHIx1"}]
  set partner [odb::dbInst_create $block [spare_master $other] \
    [format "%srevision_%d_%s" $spare(prefix) $bit [expr {$other eq "TIEHIx1" ? "hi" : "lo"}]]]
  lassign [$inst getLocation] x y
  set width [expr {[[$inst getMaster] getWidth] + [[$partner getMaster] getWidth] + 3 * $site}]
  lassign [find_place [expr {$x + $width / 2}] $y [list $width]] x y
  lay_row [list $inst $partner] $x $y
  set net [[tie_pin $inst] getNet]
  if {$net eq "NULL"} {
    error "spares: revision bit $bit drives nothing"
  }
  $net setDoNotTouch 1
  $inst setDoNotTouch 1
  $partner setDoNotTouch 1
  incr pairs
}
if {$pairs != $spare(revision_bits)} {
  error "spares: $pairs revision tie cells found, $spare(revision_bits) expected"
}
global_connect
puts "spares: $pairs revision tie cells fixed, each beside a spare tie cell of the other value"
