# ============================================================================
# flag_case.tcl
# A placed database that differs from its source in one flag alone
# ============================================================================
# Reads the copy of the placement in SMAP_BUILD, takes the kept flag off one
# port buffer, which the DEF does not record, and writes the database, DEF
# and flags file back in place. The stage stamps must see the change.

source flow/setup.tcl

read_db $build_dir/place/$design.odb
set block [ord::get_db_block]

set buffer [[lindex [[[$block findBTerm ingress_valid] getNet] getITerms] 0] getInst]
if {![$buffer isDoNotTouch]} {
  error "flag_case: the ingress_valid buffer [$buffer getName] is not kept"
}
$buffer setDoNotTouch 0
puts "flag_case: [$buffer getName] no longer kept"

write_db    $build_dir/place/$design.odb
write_def   $build_dir/place/$design.def
write_flags $build_dir/place/$design.flags
