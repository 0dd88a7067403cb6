# ============================================================================
# picture.tcl
# Layout picture of a saved stage of smap
# ============================================================================

source flow/setup.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]

foreach lef $lef_files {
  read_lef $lef
}
read_def $build_dir/$stage/$design.def

# Cells and macros without the supply grid, which would cover them
save_image -resolution 0.15 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/$stage/${design}_$stage.png
