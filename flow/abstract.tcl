# ============================================================================
# abstract.tcl
# LEF abstract of the routed smap block
# ============================================================================

source flow/setup.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $build_dir/final/$design.def
file mkdir $build_dir/views

# Every layer that the block uses is closed over the whole die, apart from
# the pins, so that the top routes over it only on layers left free.
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
