# ============================================================================
# trunk_report.tcl
# core_clk trunk latency, skew, gating and enable slack
# ============================================================================
# One session per corner (CORNER=SS or FF). Exits 1 on any miss, and on
# anything that cannot be measured.

set failed 0
set checked 0

proc judge {name passed figure} {
  global failed checked
  incr checked
  puts [format "%s  %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
  if {!$passed} {
    incr failed
  }
}

# ---------------------------------------------------------------- targets
set target(insertion_ps) 380.0
set target(skew_ps)      60.0
set target(gated_share)  0.85
set target(gates)        6

if {[catch {

source flow/setup.tcl
source flow/corners.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set def    [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/cts/$design.def"}]
set spef   [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$corner ni {SS FF}} {
  error "unknown corner $corner"
}

foreach lef $lef_files {
  read_lef $lef
}
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_def $def
set ::clock_tree_built 1
read_sdc constraints/smap_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal [join $routing(signal) -] -clock [join $routing(clock) -]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  # The platform prices clock wires at 51 ohm/um, near M2's value, while the
  # clock nets are routed on M4 and above.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires as M5"
}
puts "trunk report: $def, corner $corner, parasitics $parasitics"
report_worst_slack -max -digits 1

set block [ord::get_db_block]

# ---------------------------------------------------------------- sinks by region
# Walk from the core_clk pin through buffers, inverters and gates. A sink
# belongs to the region of the last gate that it lies behind.
set sinks {}
set gates_seen {}
set frontier [list [list [[$block findBTerm core_clk] getNet] ungated]]
while {[llength $frontier]} {
  set next {}
  foreach entry $frontier {
    lassign $entry net region
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set name   [$master getName]
      if {[string match ICG* $name] && [regexp {u_gate_r(\d)\.u_icg$} [$inst getName] -> index]} {
        lappend gates_seen R$index
        lappend next [list [[$inst findITerm GCLK] getNet] R$index]
      } elseif {[string match ICG* $name]} {
        lappend next [list [[$inst findITerm GCLK] getNet] $region]
      } elseif {![$master isBlock] && [regexp {^(BUF|INV|CKINV|HB)} $name]} {
        lappend next [list [[$inst findITerm Y] getNet] $region]
      } else {
        lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $region [$master isBlock]]
      }
    }
  }
  set frontier $next
}
set gates_seen [lsort -unique $gates_seen]
judge regional_gates [expr {[llength $gates_seen] == $target(gates)}] \
  "[llength $gates_seen] on the trunk ([join $gates_seen {, }]), target $target(gates)"

# ---------------------------------------------------------------- enable paths
# Each gate's enable must come in one cycle from its own enable register,
# timed with the derates of the constraints.
foreach region {R0 R1 R2 R3 R4 R5} {
  set index [string range $region 1 end]
  set enable_pin u_clock_regions.u_gate_r$index.u_icg/ENA
  foreach delay {max min} {
    set paths [find_timing_paths -to [get_pins $enable_pin] -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
      error "no timed path into $enable_pin"
    }
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set from_register [regexp "^u_clock_regions\\.enable_r${index}_q" $start]
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    judge "enable_${region}_${check}_$corner" [expr {$from_register && $slack >= 0}] \
      [format "%.1f ps from %s" $slack [string map {\\ ""} $start]]
  }
}

# ---------------------------------------------------------------- gates below the regions
# Every memory clock pin has a gate of its own, opened one cycle ahead by a
# register, and each staging slot of the ingress (fh_clk) has a gate opened
# by its push. Each kind is judged on all its gates, at this corner.
set memory_kinds {
  coefficient_port  {u_coef_ram\.u_clock_gate\.u_icg$}
  layer_write       {u_layer_buffer\.u_ram\.u_wr_clock_gate\.u_icg$}
  layer_read        {u_layer_buffer\.u_ram\.u_rd_clock_gate\.u_icg$}
  fifo_write        {u_fifo_ram\.u_wr_clock_gate\.u_icg$}
  fifo_read         {u_fifo_ram\.u_rd_clock_gate\.u_icg$}
  staging_slot      {u_(control_)?slots\.g_slot\\?\[[01]\\?\]\.u_clock_gate\.u_icg$}
}
set memory_gates [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [regexp {u_gate_r\d\.u_icg$} [$inst getName]]} continue
  set kind ""
  foreach {name pattern} $memory_kinds {
    if {[regexp $pattern [$inst getName]]} {
      set kind $name
    }
  }
  if {$kind eq ""} {
    error "clock gate [$inst getName] is of no known kind"
  }
  dict lappend memory_gates $kind [$inst getName]
}
foreach {kind pattern} $memory_kinds {
  if {![dict exists $memory_gates $kind]} {
    error "no $kind clock gates found"
  }
  set names [dict get $memory_gates $kind]
  foreach delay {max min} {
    set worst ""
    set sources 1
    foreach name $names {
      set paths [find_timing_paths -to [get_pins $name/ENA] -path_delay $delay -group_path_count 1]
      if {![llength $paths]} {
        error "no timed path into $name/ENA"
      }
      set path  [lindex $paths 0]
      set slack [get_property $path slack]
      set start [get_property $path startpoint]
      set start_cell [get_property [get_cells -of_objects $start] ref_name]
      if {![regexp {^(SDF|DFF)} $start_cell]} {
        set sources 0
        puts "INFO  $name/ENA starts at [get_full_name $start] ($start_cell), not at a register"
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $start]]
      }
    }
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    judge "gate_${kind}_${check}_$corner" [expr {$sources && [lindex $worst 0] >= 0}] \
      [format "%.1f ps worst of %d gates, from %s" [lindex $worst 0] [llength $names] [string map {\\ ""} [lindex $worst 1]]]
  }
}

# ---------------------------------------------------------------- latency
# Latency and skew are read without the derates, as the tree was built.
unset_timing_derate
proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || ![string is double $value] || $value > 1e6} {
    error "no clock arrival at $pin"
  }
  return $value
}

set all_latencies {}
foreach region {R0 R1 R2 R3 R4 R5 ungated} {
  set latencies {}
  foreach sink $sinks {
    lassign $sink pin sink_region is_macro
    if {$sink_region ne $region || $is_macro} continue
    lappend latencies [arrival $pin]
  }
  if {![llength $latencies]} {
    error "no registers found in $region"
  }
  lappend all_latencies {*}$latencies
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set count($region) [llength $latencies]
  puts [format "INFO  latency %-7s %5d registers  mean %6.1f  min %6.1f  max %6.1f ps" \
    $region [llength $latencies] $mean [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}

# Each memory clock pin against the registers that drive its inputs and take
# its read data
proc register_clock_pins {pins} {
  set clocks {}
  foreach pin $pins {
    # Input ports among the startpoints have no cell.
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] != 1} continue
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
    lappend clocks [get_pins -of_objects $cell -filter "direction == input && name == CLK"]
  }
  return [lsort -unique $clocks]
}

set macro_latencies {}
set worst_offset 0.0
foreach sink $sinks {
  lassign $sink pin region is_macro
  if {!$is_macro} continue
  set latency [arrival $pin]
  lappend macro_latencies $latency
  set memory_cell [get_cells -of_objects [get_pins $pin]]
  # The two ports of a register file each count only their own pins.
  set port_prefix [dict get {clk "" rclk r wclk w} [lindex [split $pin /] end]]
  set inputs  [get_pins -of_objects $memory_cell -filter "direction == input && name =~ ${port_prefix}*"]
  set outputs [expr {$port_prefix eq "w" ? {} : [get_pins -of_objects $memory_cell -filter "direction == output"]}]
  set talking [register_clock_pins [concat \
    [get_fanin -to $inputs -startpoints_only -flat] \
    [expr {[llength $outputs] ? [get_fanout -from $outputs -endpoints_only -flat] : {}}]]]
  set talking_latencies {}
  foreach clock_pin $talking {
    lappend talking_latencies [arrival [get_full_name $clock_pin]]
  }
  if {![llength $talking_latencies]} {
    error "no registers found on the ports of [get_full_name $memory_cell]"
  }
  set mean [expr {[tcl::mathop::+ {*}$talking_latencies] / [llength $talking_latencies]}]
  set spread [list [tcl::mathfunc::min {*}$talking_latencies] [tcl::mathfunc::max {*}$talking_latencies]]
  set offset [expr {max(abs($latency - [lindex $spread 0]), abs($latency - [lindex $spread 1]))}]
  set worst_offset [expr {max($worst_offset, $offset)}]
  puts [format "INFO  memory  %-7s %-54s %6.1f ps, %4d registers on its ports %6.1f to %6.1f ps" \
    $region [string map {\\ ""} $pin] $latency [llength $talking_latencies] {*}$spread]
}
if {![llength $macro_latencies]} {
  error "no memory clock pins found on core_clk"
}
judge "memory_skew_$corner" [expr {$worst_offset <= $target(skew_ps)}] \
  [format "%.1f ps, worst memory clock pin against a register on its ports (target %.0f)" $worst_offset $target(skew_ps)]

set insertion [tcl::mathfunc::max {*}$all_latencies {*}$macro_latencies]
judge "insertion_delay_$corner" [expr {$insertion <= $target(insertion_ps)}] \
  [format "%.1f ps, latest register or memory clock pin (target %.0f)" $insertion $target(insertion_ps)]

set everything [concat $all_latencies $macro_latencies]
set skew [expr {[tcl::mathfunc::max {*}$everything] - [tcl::mathfunc::min {*}$everything]}]
judge "skew_$corner" [expr {$skew <= $target(skew_ps)}] \
  [format "%.1f ps over %d core_clk registers and %d memory clock pins in all regions (target %.0f)" \
    $skew [llength $all_latencies] [llength $macro_latencies] $target(skew_ps)]

# ---------------------------------------------------------------- gated share
set gated 0
foreach region {R0 R1 R2 R3 R4 R5} {
  incr gated $count($region)
}
set share [expr {double($gated) / ($gated + $count(ungated))}]
judge gated_share [expr {$share >= $target(gated_share)}] \
  [format "%.1f%% of %d core_clk flops behind the gates (target %.0f%%)" \
    [expr {100 * $share}] [expr {$gated + $count(ungated)}] [expr {100 * $target(gated_share)}]]

} message]} {
  puts "FAIL  could not measure: $message"
  exit 1
}

puts "trunk report: $checked checks, $failed failed"
exit [expr {$failed ? 1 : 0}]
