# ============================================================================
# place.tcl
# Scan swap, timing-driven placement and repair of smap
# ============================================================================

source flow/setup.tcl

read_db $build_dir/floorplan/$design.odb
read_libraries
read_timing_views func

source flow/scan_swap.tcl

# ---------------------------------------------------------------- lane regions
set block [ord::get_db_block]
set members 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![regexp $lanes(cells) [string map {\\ ""} [$inst getName]] -> lane]} continue
  set clock_region [expr {($lane / 4) * 2 + ($lane % 4) / 2}]
  [$block findRegion R$clock_region] addInst $inst
  incr members
}
puts "place: $members lane cells held in the regions R0 to R3"

# ---------------------------------------------------------------- density
# The target density follows the cells over the free rows, with a margin
# for the buffers of repair.
set dbu   [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set bounds [$row getBBox]
  set row_area [expr {$row_area + double([$bounds dx]) * [$bounds dy] / ($dbu * $dbu)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set density [expr {min(0.90, $cell_area / $row_area + $place(density_margin))}]
puts [format "place: cells %.1f um2 over %.1f um2 of rows, target density %.3f" $cell_area $row_area $density]

# ---------------------------------------------------------------- global placement
# A first pass without the pins' pull spreads the cells, and the timed pass
# starts from it.
global_placement -skip_io -density $density -pad_left $place(pad_left) -pad_right $place(pad_right)

# Core reset entry
# The reset pin's release into its synchronizer is held to one clock period
# from the pin, so the synchronizer and the cells on the pin's net are kept
# in a small region just inside the pin instead of where the placer would
# pull them, at the east band's registers.
set reset_pin [[lindex [[$block findBTerm core_rst_n] getBPins] 0] getBBox]
set reset_x [expr {([$reset_pin xMin] + [$reset_pin xMax]) / 2}]
set reset_top [[$block getCoreArea] yMax]
set reset_region [odb::dbRegion_create $block core_reset_entry]
odb::dbBox_create $reset_region [expr {$reset_x - round(4.0 * $dbu)}] [expr {$reset_top - round(8 * $floorplan(row_height) * $dbu)}] \
  [expr {$reset_x + round(4.0 * $dbu)}] $reset_top
$reset_region setRegionType INCLUSIVE
set reset_cells {}
foreach inst [$block getInsts] {
  if {[string match u_core_reset.* [$inst getName]]} {
    lappend reset_cells $inst
  }
}
foreach iterm [[[$block findBTerm core_rst_n] getNet] getITerms] {
  if {[$iterm getInst] ni $reset_cells} {
    lappend reset_cells [$iterm getInst]
  }
}
foreach inst $reset_cells {
  $reset_region addInst $inst
}
puts "place: [llength $reset_cells] core reset cells held beside the core_rst_n pin"

global_placement -timing_driven -routability_driven -density $density \
  -pad_left $place(pad_left) -pad_right $place(pad_right)

# ---------------------------------------------------------------- repair
# Every switching port gets its own buffer beside the pin, so that no port
# meets logic directly (ingress_valid fed an AND gate without one).
buffer_ports -inputs -outputs

# The timing-driven placement buffers some input nets itself, and
# buffer_ports leaves a port that already drives one buffer alone. Such a
# buffer sat up to 108 um from its pin (ring_in[1] to [7], ingress_data[197]),
# which gave the pin up to 20 fF of wire and moved the timing model's input
# hold, with the budgets' driver, 6 to 10 ps off the block's. Each input's
# one buffer is therefore moved beside its pin, and legalized below.
set core [$block getCoreArea]
set near [expr {round($place(port_buffer_reach) * $dbu)}]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set moved 0
set unread 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
  if {[string match scan_* [$bterm getName]] || [$bterm getName] in [concat test_mode $clock_ports]} continue
  set loads [$net getITerms]
  if {![llength $loads]} {
    incr unread
    continue
  }
  if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "place: input [$bterm getName] drives [llength $loads] cells, not one buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lassign [$buffer getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) <= $near} continue
  set width  [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  incr moved
}
puts "place: $moved input buffers moved beside their pins, $unread inputs unread"

# Each port buffer is kept where it stands from here on, before any repair,
# which may otherwise take it out (the tree stage's repair once did at
# ingress_data[166]). The scan ports' buffers stay free, because the scan
# stage rewires them; it keeps them once its chains and scan_en tree stand.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[string match scan_* [$bterm getName]] || [$bterm getName] eq "test_mode"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "place: $port_buffers port buffers kept"

# scan_en is held by case analysis in this mode, but it needs its buffer
# tree all the same.
estimate_parasitics -placement
repair_design -case_ports

# Sizing alone meets the placement's setup margin. Rebuilt cones of logic
# gained no slack here and added their area inside the lane groups, whose
# rows bind first, so this repair rebuilds none.
repair_timing -setup -skip_remap

# ---------------------------------------------------------------- spares
# The spare groups and the revision tie pairs go in as fixed cells before
# legalization, which then moves the other cells off them.
source flow/spares.tcl

# ---------------------------------------------------------------- legalize
detailed_placement
check_placement -verbose

# The regions have placed the lanes. They go now, because the placer keeps
# every other cell out of a region, clock tree buffers and later repair
# cells included.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ---------------------------------------------------------------- reports
file mkdir $build_dir/place
estimate_parasitics -placement
set timing_report $build_dir/place/timing.rpt
report_worst_slack -max -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_checks -path_delay max -sort_by_slack -group_path_count 40 -format end -digits 1 >> $timing_report
report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $timing_report

set instances 0
set slvt 0
foreach inst [$block getInsts] {
  incr instances
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set cells_report [open $build_dir/place/cells.rpt w]
puts $cells_report [format "instances %d, SLVT %d (%.1f%%)" $instances $slvt [expr {100.0 * $slvt / $instances}]]
close $cells_report
report_design_area > $build_dir/place/area.rpt

# ---------------------------------------------------------------- save
write_db  $build_dir/place/$design.odb
write_def $build_dir/place/$design.def
write_flags $build_dir/place/$design.flags
