# ============================================================================
# path_classes.tcl
# Late endpoints of func SS by unit and stage
# ============================================================================
# One session on a stage's DEF (DEF, with SPEF once routed). Every core_clk,
# fh_clk and ring_clk endpoint whose setup slack lies below LIMIT ps is put
# in a class by its unit and pipeline stage, and a lane's cycle-0 endpoint
# also by its startpoint, because the coefficient and the sample registers
# launch different cones. Exits 1 on anything that cannot be timed or an
# endpoint that fits no class.

if {[catch {

source flow/setup.tcl
source flow/corners.tcl

set def    $::env(DEF)
set spef   [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set limit  [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 40.0}]
set output $::env(OUT)

foreach lef $lef_files {
  read_lef $lef
}
foreach lib [corner_libraries SS] {
  read_liberty $lib
}
read_def $def

# Placed stages have ideal clocks; from the tree on they are propagated.
set ::clock_tree_built [expr {$spef ne "" || [info exists ::env(CLOCKED)]}]
read_sdc constraints/smap_func.sdc
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- classes
# Instance path prefixes to units, in the plan's names
set units {
  {g_lane\[\d+\]\.u_lane}       mac_lane
  {g_chain\[\d+\]\.u_egress}    chain_egress
  {g_stream\[\d+\]\.u_layer_buffer} layer_buffer
  {u_precoder_loader}          precoder_loader
  {u_slot_sequencer}           slot_sequencer
  {u_layer_reader}             layer_reader
  {u_beam_tracker}             beam_tracker
  {u_ingress_unpack}           ingress_unpack
  {u_ring_node}                ring_node
  {u_clock_regions}            clock_regions
  {u_(core|fh|ring)_reset}     reset_sync
  {u_\w+_down_\w+}             sync_cell
}

# Lane registers to the cycles of the lane pipeline
set lane_stages {
  {u_product\.\w+_(low|mid|high)_q}    {cycle 0: partial products}
  {u_product\.(p_[iq]|ii|qq|iq|qi)\[}    {cycle 1: product terms}
  {acc_[iq]_q}                          {cycles 2 to 5: accumulate}
  {rounded_q}                           {cycle 6: round and saturate}
  {y_(data|valid)_q}                    {cycle 7: transport}
  {(coef|sample|active)_q}              {input registers}
  {(shadow|read|fetch_\w+|record|full_addr|shared_addr|write_state|done|ram_open|lead)_q} {record fetch and write}
}

proc unit_of {name} {
  foreach {pattern unit} $::units {
    if {[regexp "^$pattern\\." $name]} {
      return $unit
    }
  }
  return top
}

proc lane_stage {name} {
  foreach {pattern stage} $::lane_stages {
    if {[regexp "\\.u_lane\\.$pattern" $name]} {
      return $stage
    }
  }
  return ""
}

proc register_of {pin} {
  set object [get_property $pin full_name]
  regsub {/[^/]+$} $object "" object
  regsub -all {\$_\w+$} $object "" object
  return $object
}

# ---------------------------------------------------------------- endpoints
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max [expr {$limit}] -sort_by_slack]

set count 0
foreach path $paths {
  set end   [register_of [get_property $path endpoint]]
  set start [register_of [get_property $path startpoint]]
  set slack [get_property $path slack]
  set unit  [unit_of $end]
  set stage "registers"
  if {$unit eq "mac_lane"} {
    set stage [lane_stage $end]
    if {$stage eq ""} {
      error "path_classes: no lane stage for $end"
    }
    if {[string match "cycle 0*" $stage]} {
      if {[regexp {\.coef_q} $start]} {
        append stage ", from the coefficient"
      } elseif {[regexp {\.sample_q} $start]} {
        append stage ", from the sample"
      } else {
        append stage ", from $start"
      }
    }
  } elseif {$unit eq "top"} {
    set stage $end
  }
  set key "$unit|$stage"
  if {![info exists worst($key)]} {
    set worst($key) $slack
    set total($key) 0
    set example($key) "$start -> $end"
  }
  incr total($key)
  incr count
}

set report [open $output w]
puts $report "# func SS setup endpoints below $limit ps: $def[expr {$spef ne "" ? " with $spef" : ", estimated wires"}]"
puts $report [format "%-18s %-46s %9s %9s  %s" unit stage endpoints worst_ps "worst path"]
foreach key [lsort -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : 1}}}} [array names worst]] {
  lassign [split $key |] unit stage
  puts $report [format "%-18s %-46s %9d %9.1f  %s" $unit $stage $total($key) $worst($key) $example($key)]
}
set failing 0
foreach path $paths {
  if {[get_property $path slack] < 0} {
    incr failing
  }
}
puts $report "path_classes: $count endpoints below $limit ps, $failing failing, [array size worst] classes"
close $report
puts "path_classes: $count endpoints below $limit ps, $failing failing, [array size worst] classes"

} message]} {
  puts "path_classes: FAIL $message"
  exit 1
}
exit 0
