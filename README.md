# delphos-smap

delphos-smap is the downlink hybrid-beamforming stream mapper of a millimeter-wave
radio unit. It takes the four layers of two 400 MHz carriers from the fronthaul link
in block floating point, multiplies every subcarrier by the 4x4 complex precoder of
its subband in eight MAC lanes, and delivers one stream to each of four RF chains,
with beam commands and blanked switch windows. The block is one flat level, `smap`,
in ASAP7 at 1474.56 MHz (SS, 0.63 V, 100 C), with 20 SRAM macros and a core_clk
trunk that feeds six regional clock gates.

![Routed design, run r15](runs/smap_final.png)

The picture shows the routed design of run r15: the layer buffers in two columns on
the west edge, the eight lane SRAMs at the north and south edges of the two lane
groups, the keep-out square, and the output FIFOs on the east edge.

## Status

Release 1.1 is the layout that the flow builds from commit 3591df0, signed off in
run r15 (SIGNOFF PASS from a fresh clone, 19 of 19 own steps) and run r16
(`--release`, SIGNOFF PASS). It brings the workload power from 226.4 mW to
140.05 mW against the goal of 160 mW, by a clock gate in front of every SRAM
clock pin and one in front of each ingress staging slot (specification, sections
7.6, 7.7 and 9.1), with every target of release 1.0 held. Of the 86.3 mW saved,
85.1 mW is clock pin energy of the kit's macro views, which charge every edge of a
macro clock pin whatever its enables do, so a compiled SRAM would save less.
Release 1.0 (commit cbae337, runs r08 and r09) can still be built from its commit.
The release document, "delphos-smap releases", gives both. Every figure in the table comes from the run it
names; all timing and power rest on the typical-only SRAM views and are estimates.

| Item | Target | 1.0 measured (r08) | 1.1 measured (r15) |
|---|---|---|---|
| Sign-off command, every check | SIGNOFF PASS | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed |
| Release bars of the sign-off command | SIGNOFF PASS with `--release` | SIGNOFF PASS, 29 passed (r09) | SIGNOFF PASS, 29 passed (r16) |
| Own scripts of `make signoff` | all pass | 15 of 15 | 19 of 19 |
| Workload power, typical corner | 160 mW or less | 226.4 mW | 140.05 mW |
| Power by class: macro / sequential / combinational / clock | | 171.5 / 25.3 / 18.7 / 10.6 mW | 86.5 / 24.7 / 19.4 / 9.5 mW |
| Standard cell leakage, TT / SS | reported | 0.18 mW at TT | 0.21 / 1.59 mW (`make leakage`) |
| Cells after synthesis | 65,884 planned | 65,898 | 66,714 |
| Placed cells | about 78,000 instances | 78,582 | 82,809 with taps and macros |
| Die area | 31,135 um2 or less | 31,131 um2 | 31,131 um2 |
| Throughput, `msc_per_s` | 710 or more | 737.31 | 737.31 |
| Setup slack, func SS | not negative | +15.6 ps | +34.6 ps |
| Hold slack, func FF | not negative | +6.3 ps | +5.9 ps |
| core_clk insertion delay, SS / FF, memory pins included | 380 ps or less | 280.0 / 163.6 ps | 298.9 / 174.3 ps |
| core_clk skew, SS / FF, memory pins included | 60 ps or less | 25.7 / 18.6 ps (registers only) | 42.2 / 24.6 ps |
| Regional gates, flops behind them | six, 85% | six, 95.2% | six, 95.2% |
| Gate enable slack, SS / FF | not negative | +246.9 / +128.3 ps | all regional, memory and slot gates pass |
| Coefficient read to FIFO write | 10 cycles or less | 9 | 9 |
| SLVT share | 25% or less | 11.9% | 11.3% |
| Static IR drop, worst rail | 3% per rail | 2.64% | 1.39% |
| Router and DRC violations | none | 0 and 0 | 0 and 0 |
| Coverage, mutants | the command's bars | pass | pass |
| Region and memory gate checks on the RTL | all runs pass | 12 of 12 (regions) | 12 of 12 each, 6 planted gate faults caught |
| Equivalence, final netlist and RTL | proved | proved | see below |
| Reset pins reach only their synchronizers, func mode | proved | not checked | proved (`make reset-bypass`) |
| Hand-off views read back | all pass | pass | pass, with the budgets' input driver |
| CI (`make ci`), fresh clone | all steps pass | pass | 26 of 26 (flow of 3591df0, record r15) |

Equivalence has two parts. The project's own check (`make equiv`) proves the
final netlist equal to the RTL, and its checker accepted the proof's
certificate. The sign-off command's RTL check proves 48,376 of 49,861 compare
points and rests the other 1,485, registers of the lanes' complex products, on
20,000 random cycles without a difference, as its note says (run r15).

Five mutants survive the design's bench, two of which the region bench catches on
the RTL, and two reset crossings are taken on their written reason. These and the
other limitations are listed in the verification document and in the integration
notes. Among them, the timing models ask up to 8.5 ps more hold at `ring_in[0]` and
`ring_in[1]` than OpenSTA's timing of the block, since their writer's timer reads one
cell on those paths faster (integration notes, section 9.2).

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
| `make ci` | sign-off lock, design, bench, coverage and mutant checks, the region checks, the four-state reset check, the flow through routing, the ECO stage and GDS, the early sign-off, the floorplan, SLVT, routed and trunk checks, the scan shift simulation, equivalence, the reset bypass proof and the hand-off views |
| `make signoff` | the whole sign-off and every check of the project's own, on a full rebuild (45 minutes in run r08, 55 in run r15); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars in a run of its own |
| `make synth floorplan place scan cts route eco final` | the flow by stage; a stage reruns when its inputs' content changes |
| `make views check-views` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, stand-alone SDC of both modes and the routed trunk reports under `build/smap/views/`, read back in fresh timing sessions |
| `make bench`, `make sim`, `make xcheck`, `make scan-sim` | the function checks, bench runs in the simulator, the four-state reset check, the scan shift simulation |
| `make regions`, `make regions-faults` | the clock region enable checks on the RTL, and their bad inputs in `tests/cases/` (about four minutes) |
| `make gates`, `make gates-faults` | the memory clock gate checks on the RTL, with the measured duty of each port kind, and their planted faults |
| `make reset-bypass`, `make reset-bypass-cases` | the proof that no register pin depends on a reset pin in functional mode but through its synchronizer, on the final netlist, and its bad case |
| `make power-table`, `make leakage` | workload power of a sign-off run by unit and class, and leakage of the final layout at SS and TT |
| `make trunk-report final-trunk-report` | trunk figures at SS and FF after the tree and after routing |
| `make worst-paths` | the ten worst setup paths at SS and hold paths at FF of each mode on the final layout |
| `make check-route-cases`, `make check-sdc`, `make check-model` | the routed check on its bad reports, and the SDC and model parts of `check-views`, which take a bad input by `HANDOFF_SDC` or `PORT_TABLE` |
| `make model` | the protocol model checks (outside CI, about four minutes) |

`build/` holds every result and is rebuilt from the committed files.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, protocol models, verification, release |
| `rtl/` | the SystemVerilog RTL, one module per file, with the macro, clock-gate and synchronizer wrappers |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `model/` | the bit-exact reference model |
| `tb/` | the self-checking testbench, the region enable checks, the four-state reset check and the scan shift simulation |
| `formal/` | Murphi models of the precoder set protocol |
| `constraints/` | SDC by mode (func, shift) |
| `flow/` | floorplan, power grid, placement, scan, clock trunk, routing, ECO, views and check scripts |
| `tools/` | tool-specific scripts and make rules |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table, run records, report excerpts and layout pictures |
| `tests/cases/` | inputs written for the project's own checks |
