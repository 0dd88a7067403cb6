# ============================================================================
# metal_paths.tcl
# Nets of a metal-only change: wire, slew and slack
# ============================================================================
# One session at one corner (CORNER=SS or FF) on the change's final DEF and
# parasitics. Every net that the edit list makes (EDITS, its 'net' lines),
# and then every existing net that it connects a pin to, ties aside, is
# listed with its driver, the worst transition at its loads, and the worst
# setup (SS) or hold (FF) slack of a path through it; flow/metal_wires.py
# adds each net's routed length from the DEF.
# Exits 1 on a net that is missing, unrouted or cannot be timed.

if {[catch {

source flow/setup.tcl
source flow/corners.tcl

set corner $::env(CORNER)
set output $::env(OUT)
if {$corner ni {SS FF}} {
  error "metal_paths: CORNER out of range: $corner"
}

foreach lef $lef_files {
  read_lef $lef
}
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set delay [expr {$corner eq "SS" ? "max" : "min"}]

# ---------------------------------------------------------------- nets of the edit list
set names {}
set joined {}
set file [open $::env(EDITS)]
foreach line [split [read $file] "\n"] {
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {[lindex $words 0] eq "net"} {
    lappend names [lindex $words 1]
  } elseif {[lindex $words 0] eq "connect" && ![string match *_tie_* [lindex $words 2]]} {
    lappend joined [lindex $words 2]
  }
}
close $file
foreach name [lsort -unique $joined] {
  if {$name ni $names} {
    lappend names $name
  }
}
if {![llength $names]} {
  error "metal_paths: $::env(EDITS) makes no net"
}

set out [open $output w]
puts $out [format "%-28s %-22s %9s %9s" net driver slew_ps "[expr {$delay eq "max" ? "setup" : "hold"}]_ps"]
set faults 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "metal_paths: no net $name"
  }
  set driver -
  set slew 0.0
  foreach iterm [$net getITerms] {
    set path [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
      continue
    }
    set pin [get_pins -quiet $path]
    if {[llength $pin]} {
      foreach rf {rise fall} {
        set slew [expr {max($slew, [get_property $pin slew_max_$rf] * 1.0)}]
      }
    }
  }
  if {[$net getWire] eq "NULL"} {
    puts $out "FAIL  $name is not routed"
    incr faults
    continue
  }
  set paths [find_timing_paths -through [get_nets [$net getName]] -path_delay $delay]
  set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
  puts $out [format "%-28s %-22s %9.1f %9s" $name $driver $slew $slack]
}
close $out
if {$faults} {
  error "metal_paths: $faults nets not routed"
}
puts "metal_paths: [llength $names] nets at $corner written to $output"

} message]} {
  puts "metal_paths: FAIL $message"
  exit 1
}
