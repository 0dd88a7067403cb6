# ============================================================================
# check_slvt.tcl
# SLVT share of the placed or routed instances
# ============================================================================
# Exits 1 when the share is over the specification's 25%, or when the DEF
# cannot be read or holds no instance.

set limit_pct 25.0

if {[catch {
  source flow/setup.tcl
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $::env(DEF)

  set total 0
  set slvt  0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "*_ASAP7_75t_*" $master]} {
      incr total
      if {[string match "*_ASAP7_75t_SL" $master]} {
        incr slvt
      }
    }
  }
  if {$total == 0} {
    error "no standard cell instance in $::env(DEF)"
  }
  set share [expr {100.0 * $slvt / $total}]
} message]} {
  puts "FAIL  slvt_share  $message"
  exit 1
}

if {$share <= $limit_pct} {
  puts [format "PASS  slvt_share  %.1f%% (%d of %d), limit %.0f%%" $share $slvt $total $limit_pct]
  exit 0
}
puts [format "FAIL  slvt_share  %.1f%% (%d of %d), limit %.0f%%" $share $slvt $total $limit_pct]
exit 1
