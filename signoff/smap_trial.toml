# ============================================================================
# smap_trial.toml
# Sign-off of a metal-only ECO's result on smap
# ============================================================================
# Every check of the block's own configuration, on the layout folder that
# the metal-only ECO stage wrote (-D layout=...), and the frozen check
# against the final layout of the release that the stage started from
# (-D start=...). Both are given by make metal-signoff.

include = "signoff/smap.toml"
name    = "smap"

[vars]
start = "build/smap/final/smap.def"

[frozen]
start  = "$start"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "a metal-only change: spare cells and wires alone, on the release's base layers"
