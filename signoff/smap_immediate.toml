# ============================================================================
# smap_immediate.toml
# Sign-off of release 2.2, the immediate chain mute made in metal
# ============================================================================
# The same limits and block settings as smap.toml, on the layout that the
# metal-only ECO stage made from release 2.1's final routed database, with
# the patched copy's RTL, bench and synthesized netlist (make
# immediate-layout). It runs at commit 73d88ad, with eco/eco.mk.

include  = ["signoff/smap.limits.toml", "signoff/smap_block.toml"]
name     = "smap"
design   = "build/eco/immediate/design.json"
patience = 3

[vars]
layout = "build/immediate/smap/final"
start  = "build/smap/final/smap.def"

[files]
synth = "build/immediate/smap/synth/smap.v"
def   = "$layout/smap.def"
gds   = "$layout/smap.gds"

# ---------------------------------------------------------------- modes
# The copy's constraints, which are release 2.1's
[[mode]]
name = "func"
sdc  = ["build/eco/immediate/tree/constraints/smap_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco/immediate/tree/constraints/smap_shift.sdc"]

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "qualified"
from   = ["spare_g06_sdfh_0", "spare_g06_sdfh_1", "spare_g06_sdfh_2", "spare_g06_sdfh_3"]
reason = "the four transfer bits of MUTE bits 7:4, spare flops of group g06, are loaded with the configuration transfer register at start and held stable while its request is up; the core copy in the spare flops of group g04 takes them on capture, after the synchronized request"

# ---------------------------------------------------------------- frozen base layers
[frozen]
start  = "$start"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "a metal-only change: spare cells and wires alone, on release 2.1's base layers"

# ---------------------------------------------------------------- targets of the change
# The revision exchange brings the partner tie of bit 0 into use and leaves
# the instanced tie open. The specification (section 14.8) counts them as a
# cell added and a cell removed, so the goals allow one of each.
[[goal]]
figure = "cells_added"
max    = 1

[[goal]]
figure = "cells_removed"
max    = 1

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ---------------------------------------------------------------- registers built in spare flops
# The RTL check pairs a register with the layout's by name or by its
# behaviour in random runs. These are loaded only by a MUTE write, a
# configuration transfer or a capture, which random runs hardly make, and the
# spare flops that hold them have names fixed with the base layers. The
# equivalence check pairs them by the map eco/immediate/registers.txt, under
# which the synthesized netlist gives them the spare flops' names.
[[retimed]]
registers = ["u_ring_node.immediate_q", "u_ring_node.transfer_immediate_q", "u_ring_node.cfg_immediate"]
reason    = "built in metal from spare flops whose names are fixed with the base layers; registers.txt pairs each with its spare flop for the equivalence check"
