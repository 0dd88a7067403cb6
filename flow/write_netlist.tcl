# ============================================================================
# write_netlist.tcl
# Verilog netlist of smap after scan stitching
# ============================================================================

source flow/setup.tcl

read_db $build_dir/scan/$design.odb

write_verilog $build_dir/scan/$design.v
