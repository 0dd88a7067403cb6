# ============================================================================
# pins.tcl
# Release 2.0 pin positions of smap
# ============================================================================

# West: fronthaul ingress. East: egress and beam commands. North: core_clk at
# the centre of the edge with its reset. South: register ring and test ports,
# under the keep-out, where the ring node sits. Release 2.0's pin positions
# are the contract with the chip floorplan, and release 2.1 is a drop-in for
# it, so every signal pin goes back to its shape in the footprint of release
# 2.0 and is placed no more.
proc place_release_pins {footprint} {
  set block [ord::get_db_block]
  set file [open $footprint]
  set placed 0
  while {[gets $file line] >= 0} {
    if {![regexp {^pin (\S+) LAYER (\S+) RECT (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x0 y0 x1 y1]} continue
    if {$name in {VDD VSS}} continue
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins: $name of $footprint is no port of the design"
    }
    place_pin -pin_name $name -layer $layer -force_to_die_boundary \
      -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr placed
  }
  close $file
  set ports [llength [lsearch -all -inline -not -regexp [lmap term [$block getBTerms] {$term getName}] {^(VDD|VSS)$}]]
  if {$placed != $ports} {
    error "pins: $placed of $ports signal ports placed from $footprint"
  }
  puts "pins: $placed signal pins at their release 2.0 shapes"
}
