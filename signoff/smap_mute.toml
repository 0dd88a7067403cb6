# ============================================================================
# smap_mute.toml
# Sign-off of release 1.3, the chain mute made in metal
# ============================================================================
# The same limits and block settings as smap.toml, on the layout that the
# metal-only ECO stage made from release 1.2's final routed database, with
# the patched copy's RTL, bench and synthesized netlist (make mute-layout).

include  = ["signoff/smap.limits.toml", "signoff/smap_block.toml"]
name     = "smap"
design   = "build/eco/mute/design.json"
patience = 3

[vars]
layout = "build/mute/smap/final"
start  = "build/smap/final/smap.def"

[files]
synth = "build/mute/smap/synth/smap.v"
def   = "$layout/smap.def"
gds   = "$layout/smap.gds"

# ---------------------------------------------------------------- modes
# The copy's constraints: release 1.2's, with the bounds of the MUTE transfer
# bits by their spare names
[[mode]]
name = "func"
sdc  = ["build/eco/mute/tree/constraints/smap_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco/mute/tree/constraints/smap_shift.sdc"]

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "qualified"
from   = ["spare_g09_sdfh_0", "spare_g09_sdfh_1", "spare_g09_sdfh_2", "spare_g09_sdfh_3"]
reason = "the four MUTE transfer bits, spare flops of group g09, are loaded with the configuration transfer register and held stable while its request is up; the core copy in the spare flops of group g06 takes them after the synchronized request"

# ---------------------------------------------------------------- frozen base layers
[frozen]
start  = "$start"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "a metal-only change: spare cells and wires alone, on release 1.2's base layers"

# ---------------------------------------------------------------- targets of the change
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ---------------------------------------------------------------- registers built in spare flops
# The RTL check pairs a register with the layout's by name or by its
# behaviour in random runs. These have no reset and are loaded only by a
# configuration transfer, a set header or a symbol start, which random runs
# hardly make, so they cannot be paired with the spare flops that hold them,
# whose names are fixed with the base layers. The equivalence check pairs
# them by the map eco/mute/registers.txt, under which the synthesized netlist
# gives them the spare flops' names.
[[retimed]]
registers = ["u_ring_node.cfg_mute", "u_precoder_loader.base_mute_q", "u_beam_tracker.mute_q"]
reason    = "built in metal from spare flops whose names are fixed with the base layers; registers.txt pairs each with its spare flop for the equivalence check"
