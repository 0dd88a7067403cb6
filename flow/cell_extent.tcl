# ============================================================================
# cell_extent.tcl
# Where a unit's cells stand on a layout
# ============================================================================
# DEF is the layout and CELLS a glob pattern of instance names. BANDS, if
# given, lists name x_low x_high ... in um, and the cells are counted by band
# and by side of the keep-out (KEEPOUT_Y, its low and high edge in um).
# Exits 1 when nothing matches or the layout cannot be read.

if {[catch {

source flow/setup.tcl
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set pattern $::env(CELLS)

# ---------------------------------------------------------------- cell centres
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![string match $pattern [$inst getName]]} continue
  if {[string match "FILLER*" [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
}
set count [llength $xs]
if {!$count} {
  error "no cell matches $pattern"
}

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

puts [format "cell_extent: %d cells match %s in %s" $count $pattern [file tail $::env(DEF)]]
puts [format "  centres x %.2f to %.2f um, y %.2f to %.2f um" \
  [quantile $xs 0] [quantile $xs 1] [quantile $ys 0] [quantile $ys 1]]
puts [format "  middle 90%%  x %.2f to %.2f um, y %.2f to %.2f um" \
  [quantile $xs 0.05] [quantile $xs 0.95] [quantile $ys 0.05] [quantile $ys 0.95]]
puts [format "  median      x %.2f um, y %.2f um" [quantile $xs 0.5] [quantile $ys 0.5]]

# ---------------------------------------------------------------- by band
if {[info exists ::env(BANDS)]} {
  lassign $::env(KEEPOUT_Y) keepout_low keepout_high
  puts [format "  %-14s %8s %8s %8s %8s" band cells south beside north]
  foreach {name low high} $::env(BANDS) {
    set counts {0 0 0 0}
    foreach x $xs y $ys {
      if {$x < $low || $x >= $high} continue
      lset counts 0 [expr {[lindex $counts 0] + 1}]
      set side [expr {$y < $keepout_low ? 1 : ($y > $keepout_high ? 3 : 2)}]
      lset counts $side [expr {[lindex $counts $side] + 1}]
    }
    puts [format "  %-14s %8d %8d %8d %8d" $name {*}$counts]
  }
}

} message]} {
  puts "cell_extent: FAIL $message"
  exit 1
}
