# ============================================================================
# scan_swap.tcl
# Plain flops of smap swapped for their scan twins
# ============================================================================
# Every DFFHQN and DFFLQN becomes the SDFH or SDFL of the same drive and
# threshold, with SE on scan_en and SI left open for the chain stitching.
# The flops of the synchronizers and reset synchronizers stay plain, so that
# no chain passes through a synchronizer stage.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept    0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} continue

  set name [$inst getName]
  if {[regexp $scan(plain_flops) [string map {\\ ""} $name]]} {
    incr kept
    continue
  }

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

global_connect
puts "scan_swap: $swapped flops swapped for scan flops, $kept synchronizer flops kept"
