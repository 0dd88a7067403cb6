# ============================================================================
# scan_swap.tcl
# Flops of smap swapped for scan flops or given a scan mux
# ============================================================================
# Every DFFHQN and DFFLQN becomes the SDFH or SDFL of the same drive and
# threshold, with SE on scan_en and SI left open for the chain stitching.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set muxed   0

# ---------------------------------------------------------------- scan twins
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} continue

  set name [$inst getName]
  set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin for $master ($name)"
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# ---------------------------------------------------------------- scan muxes
# Only the reset synchronizers' flops keep an asynchronous clear. Each
# synchronizer gets one inverter of scan_en for its two muxes, and B1 is
# left open for the chain stitching. The tester holds the reset pins
# inactive while it shifts, so the clears stay off.
set mux_master      [[ord::get_db] findMaster $scan(mux)]
set inverter_master [[ord::get_db] findMaster $scan(inverter)]
set inverted_enable [dict create]

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp $scan(async_flops) $master]} continue

  set name [$inst getName]
  if {[regexp $scan(first_stage) $name -> unit]} {
    set stage meta
  } elseif {[regexp $scan(second_stage) $name -> unit]} {
    set stage sync
  } else {
    error "scan_swap: $name ($master) has an asynchronous clear and is no synchronizer stage"
  }

  if {![dict exists $inverted_enable $unit]} {
    set inverter [odb::dbInst_create $block $inverter_master $unit.scan_enable_inverter]
    set net [odb::dbNet_create $block $unit.scan_enable_n]
    [$inverter findITerm A] connect $scan_enable
    [$inverter findITerm Y] connect $net
    dict set inverted_enable $unit $net
  }

  set data [$inst findITerm D]
  set functional [$data getNet]
  if {$functional eq "NULL"} {
    error "scan_swap: D of $name is open"
  }
  set mux [odb::dbInst_create $block $mux_master $unit.${stage}_scan_mux]
  set output [odb::dbNet_create $block $unit.${stage}_scan_d]
  $data disconnect
  [$mux findITerm A1] connect $functional
  [$mux findITerm A2] connect [dict get $inverted_enable $unit]
  [$mux findITerm B2] connect $scan_enable
  [$mux findITerm Y] connect $output
  $data connect $output
  incr muxed
}

global_connect
puts "scan_swap: $swapped flops swapped for scan flops, $muxed flops with an asynchronous clear given a scan mux"
