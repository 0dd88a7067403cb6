# ============================================================================
# floorplan.tcl
# Die, keep-out, bands, macros, pins, taps and grid of smap
# ============================================================================

source flow/setup.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_libraries
read_verilog $build_dir/synth/$design.v
link_design $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# ---------------------------------------------------------------- core size
# The frozen core is checked against the macro columns and the starting
# utilization reported, which counts cells and macros over the core less the
# keep-out.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width  $floorplan(core_width)
set core_height $floorplan(core_height)

# A column of four layer buffers or output FIFOs with a halo row pair above
# and below each macro needs 139.8 um, more than the core height. The columns
# stand flush with the north and south core edges instead, with equal gaps
# between macros that must stay at least one halo once the macros sit on
# their pin tracks. No row fits in such a gap, as none fit in the halo pairs
# before, and no pin faces one.
set regfile_height [expr {double([[[ord::get_db] findMaster fakeregfile_128x64] getHeight]) / $dbu}]
set column_height  [expr {4 * $regfile_height + 3 * $macro(halo_y)}]
if {$core_height < $column_height} {
  error [format "floorplan: core height %.3f um is below the macro columns' %.1f um" $core_height $column_height]
}

set keepout_side [snap $keepout(side) $floorplan(row_height)]
set free_area [expr {$core_width * $core_height - $keepout_side * $keepout_side}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, starting utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / $free_area}]]

set margin $floorplan(core_margin)
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
read_timing_views func

# ---------------------------------------------------------------- keep-out
set keepout_x0 [expr {$margin + [snap [expr {$keepout(x) * $core_width - $keepout_side / 2}] $floorplan(site_width)]}]
set keepout_y0 [expr {$margin + [snap [expr {$keepout(y) * $core_height - $keepout_side / 2}] $floorplan(row_height)]}]
set keepout_x1 [expr {$keepout_x0 + $keepout_side}]
set keepout_y1 [expr {$keepout_y0 + $keepout_side}]
set keepout_box [lmap v [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1] {to_dbu $v}]

odb::dbBlockage_create $block {*}$keepout_box
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer [lindex $routing(signal) 1]] getRoutingLevel]} continue
  odb::dbObstruction_create $block $layer {*}$keepout_box
}
puts [format "floorplan: keep-out %.3f um square at %.3f %.3f" $keepout_side $keepout_x0 $keepout_y0]

# The rows are split around the keep-out with the macro halo, since a
# placement blockage alone would still get taps, and rails at its edge.
lassign [list [to_dbu [expr {$keepout_x0 - $macro(halo_x)}]] [to_dbu [expr {$keepout_y0 - $macro(halo_y)}]] \
  [to_dbu [expr {$keepout_x1 + $macro(halo_x)}]] [to_dbu [expr {$keepout_y1 + $macro(halo_y)}]]] \
  box_x0 box_y0 box_x1 box_y1
foreach row [$block getRows] {
  set bounds [$row getBBox]
  if {[$bounds yMin] >= $box_y1 || [$bounds yMax] <= $box_y0} continue
  set site    [$row getSite]
  set step    [$row getSpacing]
  set name    [$row getName]
  set orient  [$row getOrient]
  set row_x0  [$bounds xMin]
  set row_x1  [$bounds xMax]
  set row_y   [$bounds yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL \
    [expr {($box_x0 - $row_x0) / $step}] $step
  odb::dbRow_create $block ${name}_east $site $box_x1 $row_y $orient HORIZONTAL \
    [expr {($row_x1 - $box_x1) / $step}] $step
}

# ---------------------------------------------------------------- bands
# Lane group 0 runs from the west band to the keep-out and lane group 1 from
# the keep-out to the east band. Equal widths put the west band edge at
# keepout_x0 + keepout_x1 - east_x0, which is the east band width plus a
# tenth of the core width, since the keep-out is centred at 55% of it.
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set east_x0 [expr {$core_x1 - [snap $band(east_width) $floorplan(site_width)]}]
set west_x1 [expr {$keepout_x0 + $keepout_x1 - $east_x0}]
set group_x0 [list $west_x1 $keepout_x1]
set group_x1 [list $keepout_x0 $east_x0]
puts [format "floorplan: west band to %.3f, lane groups %.3f-%.3f and %.3f-%.3f, east band from %.3f" \
  $west_x1 $west_x1 $keepout_x0 $keepout_x1 $east_x0 $east_x0]

# ---------------------------------------------------------------- lane regions
# One region per lane clock region, so that each gate's tree stays compact.
# Placement fills them with the lane cells and removes them once it is done.
set core_ymid [expr {$core_y0 + [snap [expr {$core_height / 2}] $floorplan(row_height)]}]
foreach clock_region {0 1 2 3} {
  set carrier [expr {$clock_region / 2}]
  set south   [expr {$clock_region % 2}]
  set y0 [expr {$south ? $core_y0 : $core_ymid}]
  set y1 [expr {$south ? $core_ymid : $core_y1}]
  set region [odb::dbRegion_create $block R$clock_region]
  odb::dbBox_create $region [to_dbu [lindex $group_x0 $carrier]] [to_dbu $y0] \
    [to_dbu [lindex $group_x1 $carrier]] [to_dbu $y1]
  $region setRegionType INCLUSIVE
}

# ---------------------------------------------------------------- macros
# Every macro has its pins on the west edge of its view (R0), so MY turns
# them east. Columns of four run from the north core edge, index 0, to the
# south core edge, with the rest of the height shared out as gaps.
proc column_y {index height} {
  global core_y0 core_y1 floorplan
  set row $floorplan(row_height)
  set north [expr {floor(($core_y1 - $height) / $row + 1e-6) * $row}]
  set gap   [expr {($north - $core_y0 - 3 * $height) / 3}]
  return [expr {$index == 3 ? $core_y0 : $north - $index * ($height + $gap)}]
}

proc place_fixed {inst x y orientation {on_site 1}} {
  global floorplan
  set x [expr {$on_site ? [snap $x $floorplan(site_width)] : $x}]
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list $x [snap $y $floorplan(row_height)]]
  $inst setPlacementStatus FIRM
}

set placed 0
foreach inst [$block getInsts] {
  set name   [string map {\\ ""} [$inst getName]]
  set width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]

  # Layer buffers: carrier 0 at the core edge facing east, carrier 1 at the
  # band edge facing west, with the ingress and reader logic between them
  if {[regexp $macro(layer_buffer) $name -> stream]} {
    set carrier [expr {$stream / 4}]
    set layer   [expr {$stream % 4}]
    if {$carrier == 0} {
      place_fixed $inst $core_x0 [column_y $layer $height] MY
    } else {
      # Flush with the lane group's edge, where the coefficient memories
      # stand: snapped to a site, the two columns' obstructions would stand
      # a few nm apart, closer than the spacing rules allow.
      place_fixed $inst [expr {$west_x1 - $width}] [column_y $layer $height] R0 0
    }
    incr placed
  }

  # Coefficient memories: chains 0 and 1 at the north edge of their group,
  # 2 and 3 at the south edge, each facing into the group
  if {[regexp $macro(coef_ram) $name -> lane]} {
    set carrier [expr {$lane / 4}]
    set chain   [expr {$lane % 4}]
    set y [expr {$chain < 2 ? $core_y1 - $height : $core_y0}]
    if {$chain % 2 == 0} {
      place_fixed $inst [lindex $group_x0 $carrier] $y MY
    } else {
      place_fixed $inst [expr {[lindex $group_x1 $carrier] - $width}] $y R0
    }
    incr placed
  }

  # Output FIFOs: one column at the west edge of the east band, facing the
  # egress logic and the east pins
  if {[regexp $macro(output_fifo) $name -> chain]} {
    place_fixed $inst $east_x0 [column_y $chain $height] MY
    incr placed
  }
}
if {$placed != $macro(count)} {
  error "floorplan: placed $placed of the $macro(count) macros"
}

# Placed gaps in each column of 128x64 macros
set columns [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  dict lappend columns [$box xMin] [list [$box yMin] [$box yMax]]
}
dict for {x spans} $columns {
  set spans [lsort -integer -index 0 $spans]
  set gaps {}
  for {set i 1} {$i < [llength $spans]} {incr i} {
    lappend gaps [expr {double([lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]) / $dbu}]
  }
  puts [format "floorplan: column at %.3f, gaps %s um" [expr {double($x) / $dbu}] [join [lmap g $gaps {format %.3f $g}] " "]]
  if {[llength $spans] != 4 || [tcl::mathfunc::min {*}$gaps] < $macro(halo_y) - 1e-6} {
    error [format "floorplan: column at %.3f has [llength $spans] macros or a gap below the %.2f um halo" [expr {double($x) / $dbu}] $macro(halo_y)]
  }
}

# ---------------------------------------------------------------- rows and taps
cut_rows -halo_width_x $macro(halo_x) -halo_width_y $macro(halo_y)
tapcell -distance $tap(distance) -tapcell_master $tap(master) -endcap_master $tap(master) \
  -halo_width_x $macro(halo_x) -halo_width_y $macro(halo_y)

# ---------------------------------------------------------------- pins
source flow/pins.tcl
place_release_pins $floorplan(pins)

# ---------------------------------------------------------------- power grid
source flow/pdn.tcl

# ---------------------------------------------------------------- save
file mkdir $build_dir/floorplan
write_db  $build_dir/floorplan/$design.odb
write_def $build_dir/floorplan/$design.def
write_flags $build_dir/floorplan/$design.flags
