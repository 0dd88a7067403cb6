# ============================================================================
# check_views.tcl
# Hand-off views of smap against the routed layout
# ============================================================================
# Exits 1 on any miss, and on any view that cannot be read.

source flow/settings.tcl

set views   [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build_dir/views"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff tt}}]
set failed  0
set checked 0

proc judge {name passed figure} {
  global failed checked
  incr checked
  if {$passed} {
    puts "PASS $name: $figure"
  } else {
    incr failed
    puts "FAIL $name: $figure"
  }
}

# ---------------------------------------------------------------- ports of the layout
# Die and pins from the routed DEF, in database units
set def [open $::env(DEF)]
set def_pins [dict create]
set unloaded {}
set section ""
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} continue
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    continue
  }
  if {[regexp {^(PINS|NETS) } $line -> section]} continue
  if {$section eq "NETS"} {
    if {[regexp {^END NETS} $line]} break
    if {[string range $line 0 5] eq "    - "} {
      regexp {^    - (\S+)} $line -> net
      set connections ""
    }
    # Connections of a port's net stand ahead of its first option.
    if {[info exists net] && [dict exists $def_pins $net]} {
      append connections " " [lindex [split $line "+;"] 0]
      if {[string first "+" $line] >= 0 || [string first ";" $line] >= 0} {
        if {[dict get $def_pins $net direction] eq "INPUT" && [regexp -all {\( (?!PIN )} $connections] == 0} {
          lappend unloaded $net
        }
        unset net
      }
    }
    continue
  }
  if {$section ne "PINS"} continue
  if {[regexp {^END PINS} $line]} { set section ""; continue }
  if {[regexp {^\s*- (\S+) .*DIRECTION (\S+) .*USE (\S+)} $line -> pin direction use]} {
    dict set def_pins $pin [dict create direction $direction use $use shapes {}]
    set pending {}
  } elseif {[regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer a b c d]} {
    lappend pending [list $layer $a $b $c $d]
  } elseif {[regexp {(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
    # Only unrotated pins are placed on this block.
    if {$orient ne "N"} { error "pin $pin: orientation $orient not handled" }
    foreach shape $pending {
      lassign $shape layer a b c d
      dict with def_pins $pin { lappend shapes [list $layer [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]] }
    }
    set pending {}
  }
}
close $def
set signal_pins [dict keys [dict filter $def_pins script {pin info} { expr {[dict get $info use] eq "SIGNAL"} }]]
puts "INFO layout: die [expr {[lindex $die 0] / double($dbu)}] x [expr {[lindex $die 1] / double($dbu)}] um,\
  [dict size $def_pins] pins, [llength $signal_pins] of them signals, [llength $unloaded] inputs without a load {[lrange $unloaded 0 9] ...}"

# ---------------------------------------------------------------- LEF abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  judge "lef macro" 0 "no macro $design in $views/$design.lef"
} else {
  set scale [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set size [list [expr {round([$master getWidth] * $scale)}] [expr {round([$master getHeight] * $scale)}]]
  judge "lef size" [expr {$size eq $die}] "macro $size, die $die (dbu)"

  set lef_pins [dict create]
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] \
          [expr {round([$box xMin] * $scale)}] [expr {round([$box yMin] * $scale)}] \
          [expr {round([$box xMax] * $scale)}] [expr {round([$box yMax] * $scale)}]]
      }
    }
    dict set lef_pins [$mterm getName] [dict create direction [$mterm getIoType] use [$mterm getSigType] shapes $shapes]
  }

  # A pin must match the DEF in direction, use and every shape, on its layer
  # and at its place.
  set missing {}
  set wrong {}
  dict for {pin info} $def_pins {
    if {![dict exists $lef_pins $pin]} { lappend missing $pin; continue }
    set lef [dict get $lef_pins $pin]
    if {[dict get $lef direction] ne [dict get $info direction] || [dict get $lef use] ne [dict get $info use]
        || [lsort [dict get $info shapes]] ne [lsort [dict get $lef shapes]]} {
      lappend wrong $pin
    }
  }
  set extra [lmap pin [dict keys $lef_pins] { if {[dict exists $def_pins $pin]} continue; set pin }]
  judge "lef pins" [expr {![llength $missing] && ![llength $extra]}] \
    "[dict size $lef_pins] in the LEF, [dict size $def_pins] in the DEF, missing {[lrange $missing 0 9]}, extra {[lrange $extra 0 9]}"
  judge "lef pin shapes" [expr {![llength $wrong]}] "[llength $wrong] pins differ from the DEF {[lrange $wrong 0 9]}"

  set obstructed [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
  set needed {M1 M2 M3 M4 M5 M6 M7 M8 M9}
  set open_layers [lmap layer $needed { if {$layer in $obstructed} continue; set layer }]
  judge "lef obstructions" [expr {![llength $open_layers]}] "obstructed {$obstructed}, open {$open_layers}"
}

# ---------------------------------------------------------------- timing models
# Each data port needs its checks or its clock-to-output from the clock of
# its interface. The functional mode holds test_mode and scan_en constant
# and takes no value from the scan chains, so the scan ports need only be
# present, as does an input that drives nothing in the layout.
set port_clocks {
  {^ingress_(data|valid)}                  fh_clk    {setup hold}
  {^ingress_credit}                        fh_clk    {{Reg Clk to Q}}
  {^(egress|beam)_}                        core_clk  {{Reg Clk to Q}}
  {^ring_in}                               ring_clk  {setup hold}
  {^ring_out}                              ring_clk  {{Reg Clk to Q}}
  {^core_rst_n$}                           core_clk  {setup}
  {^fh_rst_n$}                             fh_clk    {setup}
  {^ring_rst_n$}                           ring_clk  {setup}
  {^(core|fh|ring)_clk$}                   clock     {{max clock tree path} {min clock tree path}}
  {^(scan_in|scan_out|scan_en|test_mode)}  none      {}
}

foreach corner $corners {
  set lib_file $views/${design}_$corner.lib
  set message "missing"
  if {![file readable $lib_file] || [catch {read_liberty $lib_file} message]} {
    judge "lib $corner read" 0 "$lib_file: $message"
    continue
  }
  set library [sta::find_liberty ${design}_$corner]
  set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $design]}]
  if {$cell eq "NULL"} {
    judge "lib $corner read" 0 "no cell $design in library ${design}_$corner"
    continue
  }
  judge "lib $corner read" 1 $lib_file

  # Arcs by the port they end at
  set arcs [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    set to   [$arc_set to]
    if {$to eq "NULL"} continue
    dict lappend arcs [$to name] [list [expr {$from eq "NULL" ? "" : [$from name]}] [$arc_set role]]
  }

  set missing {}
  set wrong_direction {}
  set unmatched {}
  set unclocked {}
  foreach pin $signal_pins {
    set port [$cell find_liberty_port $pin]
    if {$port eq "NULL"} { lappend missing $pin; continue }
    set direction [dict get $def_pins $pin direction]
    if {[string tolower $direction] ne [get_property $port direction]} { lappend wrong_direction "$pin [get_property $port direction]" }

    set found ""
    foreach {pattern clock roles} $port_clocks {
      if {[regexp $pattern $pin]} { set found [list $clock $roles]; break }
    }
    if {$found eq ""} { lappend unmatched $pin; continue }
    if {$pin in $unloaded} continue
    lassign $found clock roles
    set have [expr {[dict exists $arcs $pin] ? [dict get $arcs $pin] : {}}]
    foreach role $roles {
      set from [expr {$clock eq "clock" ? "" : $clock}]
      if {[lsearch -exact $have [list $from $role]] < 0} { lappend unclocked "$pin ($from $role)" }
    }
  }
  judge "lib $corner ports" [expr {![llength $missing] && ![llength $wrong_direction]}] \
    "[llength $signal_pins] layout ports, missing {[lrange $missing 0 9]}, direction {[lrange $wrong_direction 0 9]}"
  judge "lib $corner arcs" [expr {![llength $unclocked] && ![llength $unmatched]}] \
    "[llength $unclocked] ports lack an arc from their clock {[lrange $unclocked 0 9]}, no rule for {[lrange $unmatched 0 9]}"
}

# ---------------------------------------------------------------- result
puts "check views: $checked checks, $failed failed"
if {$failed || !$checked} {
  exit 1
}
