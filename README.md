# delphos-smap

delphos-smap is the downlink hybrid-beamforming stream mapper of a millimeter-wave
radio unit. It takes the four layers of two 400 MHz carriers from the fronthaul link
in block floating point, multiplies every subcarrier by the 4x4 complex precoder of
its subband in eight MAC lanes, and delivers one stream to each of four RF chains,
with beam commands and blanked switch windows. The block is one flat level, `smap`,
in ASAP7 at 1474.56 MHz (SS, 0.63 V, 100 C), with 20 SRAM macros and a regionally
gated core_clk.

![Placed design, run r01](runs/smap_place.png)

The picture shows the placed design of run r01: the layer buffers in two columns on
the west edge, the eight lane SRAMs at the north and south edges of the two lane
groups, the keep-out square, and the output FIFOs on the east edge.

## Status

The block is **not signed off**. RTL freeze has not been declared. The design has
been synthesized and placed at full size; the scan chains, the clock trunk, routing
and the full sign-off run are still to come. The figures below come from commit
b233de0 (run r01) unless the table says otherwise. All timing rests on the kit's
typical-only SRAM views and is an estimate.

| Item | Target | Measured | Run |
|---|---|---|---|
| Instances | about 78,000 | 76,251 placed (65,884 after synthesis) | r01 |
| Throughput, `msc_per_s` | 710 or more | 737.31 | bench run `test=workload` |
| Placed WNS at SS, func | -34 ps or better | +33.9 ps (ideal clocks) | r01 |
| SLVT share | 25% or less | 12.0% | r01 |
| Floorplan and scan targets | all | 39 of 39 checks pass | r01 |
| Early sign-off on the placed DEF | pass | PARTIAL, nothing failed | r01 |
| Four-state reset check | no unknown control output | pass | `make xcheck` |
| Setup and hold, both modes, SS and FF | no negative slack | not yet routed | |
| core_clk insertion delay | 380 ps or less | not yet built | |
| core_clk skew, all regions | 60 ps or less | not yet built | |
| Gated share of core_clk flops | 85% or more | not yet built | |
| Gate enable slack, SS and FF | not negative | not yet built | |
| Coefficient read to FIFO write | 10 cycles or less | 9 (RTL assertion) | bench |
| Static IR drop | 3% per rail | not yet analysed | |

Open items stand in `signoff/pending` with their figures.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF PASS
counts as signed off. Synthesis, place and route, simulation and equivalence run on
the tools that `tools/README.rst` names, with their versions and the step each one
runs; everything specific to them lives in `tools/`. OpenROAD, KLayout, Verilator
and rumur (Debian package, for `make model`) are used as installed.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | sign-off lock, design and bench checks, four-state reset check, synthesis, floorplan, placement, early sign-off, floorplan and SLVT checks |
| `make bench` | the sign-off function checks alone |
| `make sim` | every bench run in the simulator |
| `make xcheck` | four-state reset check |
| `make synth floorplan place` | the flow up to placement; each stage reruns when its inputs' content changes |
| `make check-floorplan check-slvt early` | the checks on the placed design |
| `make model` | the protocol model checks (outside CI, a few minutes) |

`build/` holds every result and is rebuilt from the committed files.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `rtl/` | the SystemVerilog RTL, one module per file, with the macro, clock-gate and synchronizer wrappers |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `model/` | the bit-exact reference model |
| `tb/` | the self-checking testbench and the four-state reset check |
| `formal/` | Murphi models of the precoder set protocol |
| `constraints/` | SDC by mode (func, shift) |
| `flow/` | floorplan, power grid, placement and check scripts |
| `tools/` | tool-specific scripts and make rules |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table, run records and the layout picture |
