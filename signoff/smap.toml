# ============================================================================
# smap.toml
# Sign-off configuration of the flat level smap
# ============================================================================

include = ["signoff/smap.limits.toml", "signoff/smap_block.toml"]
design  = "design.json"
patience = 3

# The final layout; a metal-only ECO's trial gives its own folder
# (-D layout=...).
[vars]
layout = "build/smap/final"

[files]
synth = "build/smap/synth/smap.v"
def   = "$layout/smap.def"
gds   = "$layout/smap.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/smap_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/smap_shift.sdc"]
