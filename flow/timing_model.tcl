# ============================================================================
# timing_model.tcl
# Liberty timing model of the routed smap block
# ============================================================================
# One session per corner (CORNER=SS, FF or TT), with only that corner's
# libraries read, because with several corners loaded the fast view takes
# the slow clock-to-output.

source flow/setup.tcl
source flow/corners.tcl

set corner [string toupper $::env(CORNER)]
set name   ${design}_[string tolower $corner]

foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $build_dir/eco/$design.odb

# The SDC copy has no set_driving_cell, which would add the clock port's
# driver to every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $build_dir/final/$design.spef

report_tns -digits 1
report_wns -digits 1

write_timing_model -library_name $name -cell_name $design $build_dir/views/$name.lib
