# delphos-smap

delphos-smap is the downlink hybrid-beamforming stream mapper of a millimeter-wave
radio unit. It takes the four layers of two 400 MHz carriers from the fronthaul link
in block floating point, multiplies every subcarrier by the 4x4 complex precoder of
its subband in eight MAC lanes, and delivers one stream to each of four RF chains,
with beam commands and blanked switch windows. The block is one flat level, `smap`,
in ASAP7 at 1474.56 MHz (SS, 0.63 V, 100 C), with 20 SRAM macros and a core_clk
trunk that feeds six regional clock gates.

![Routed design with the spare groups marked, run r17](runs/smap_spares.png)

The picture shows the routed design of run r17 with its 41 spare-cell groups in
red and the eight revision tie pairs in blue: the layer buffers in two columns on
the west edge, the eight lane SRAMs at the north and south edges of the two lane
groups, the keep-out square and the output FIFOs on the east edge (the SRAMs, which
have no layout in the kit, are left blank with their names). `runs/smap_final.png` is the plain picture of the same
layout.

## Status

Release 1.2 is the layout that the flow builds from commit ce883ac, signed off in
run r17 (`make signoff` from a fresh clone: SIGNOFF PASS, 22 of 22 own steps) and run
r18 (`--release`, SIGNOFF PASS). It adds 41 spare-cell groups (17 gates, a delay
cell among them, 4 scan flops and 3 tie cells each) in the base layers, a revision
field of the ID register that metal alone can set, and a metal-only ECO stage, shown
on a neutral trial that is never released (specification, section 14; integration
notes, section 10). The function is unchanged, the ID register still reads 0x5301,
and every target of release 1.1 is held. Releases 1.1 (commit 3591df0, runs r15 and
r16) and 1.0 (commit cbae337, runs r08 and r09) can still be built from their
commits. The release document, "delphos-smap releases", gives all three. Every
figure in the table comes from the run it names; all timing and power rest on the
typical-only SRAM views and are estimates.

| Item | Target | 1.0 measured (r08) | 1.1 measured (r15) | 1.2 measured (r17) |
|---|---|---|---|---|
| Sign-off command, every check | SIGNOFF PASS | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed |
| Release bars of the sign-off command | SIGNOFF PASS with `--release` | SIGNOFF PASS, 29 passed (r09) | SIGNOFF PASS, 29 passed (r16) | SIGNOFF PASS, 29 passed (r18) |
| Own scripts of `make signoff` | all pass | 15 of 15 | 19 of 19 | 22 of 22 |
| Workload power, typical corner | 160 mW or less | 226.4 mW | 140.05 mW | 139.33 mW |
| Power by class: macro / sequential / combinational / clock | | 171.5 / 25.3 / 18.7 / 10.6 mW | 86.5 / 24.7 / 19.4 / 9.5 mW | 86.5 / 24.2 / 19.0 / 9.7 mW |
| Standard cell leakage, TT / SS | reported | 0.18 mW at TT | 0.21 / 1.59 mW | 0.17 / 1.36 mW |
| Cells after synthesis | 65,884 planned | 65,898 | 66,714 | 66,361 |
| Placed cells of the final layout, taps, fill and macros aside (the sign-off command's `placed_cells`) | about 78,000 instances | 78,582 | 82,809 | 83,405, of which 992 spares |
| Die area | 31,135 um2 or less | 31,131 um2 | 31,131 um2 | 31,131 um2 |
| Throughput, `msc_per_s` | 710 or more | 737.31 | 737.31 | 737.31 |
| Setup slack, func SS | not negative | +15.6 ps | +34.6 ps | +13.6 ps |
| Hold slack, func FF | not negative | +6.3 ps | +5.9 ps | +6.3 ps |
| core_clk insertion delay, SS / FF, memory pins included | 380 ps or less | 280.0 / 163.6 ps | 298.9 / 174.3 ps | 303.8 / 181.8 ps |
| core_clk skew, SS / FF, memory pins included | 60 ps or less | 25.7 / 18.6 ps (registers only) | 42.2 / 24.6 ps | 36.0 / 21.9 ps |
| Regional gates, flops behind them | six, 85% | six, 95.2% | six, 95.2% | six, 95.2% |
| Worst enable slack, regional gates: setup SS / hold SS / setup FF / hold FF | not negative | +248.6 / +246.9 / +439.2 / +128.3 ps | +240.5 / +237.2 / +423.5 / +124.0 ps | +233.7 / +251.9 / +421.7 / +134.2 ps |
| Worst enable slack, memory gates, same order | not negative | no such gates | +288.9 / +116.2 / +474.7 / +56.3 ps | +283.3 / +128.3 / +472.2 / +61.7 ps |
| Worst enable slack, staging slot gates, same order | not negative | no such gates | +1,206.2 / +257.6 / +1,793.9 / +135.6 ps | +1,247.0 / +361.5 / +1,814.9 / +183.7 ps |
| Coefficient read to FIFO write | 10 cycles or less | 9 | 9 | 9 |
| SLVT share | 25% or less | 11.9% | 11.3% | 11.7% |
| Static IR drop, worst rail | 3% per rail | 2.64% | 1.39% | 1.39% |
| Router and DRC violations | none | 0 and 0 | 0 and 0 | 0 and 0 |
| Coverage, mutants | the command's bars | pass | pass | pass |
| Region and memory gate checks on the RTL | all runs pass | 12 of 12 (regions) | 12 of 12 each, 6 planted gate faults caught | 12 of 12 each |
| Equivalence, final netlist and RTL | proved | proved | see below | proved, spares in (see below) |
| Reset pins reach only their synchronizers, func mode | proved | not checked | proved (`make reset-bypass`) | proved |
| Hand-off views read back | all pass | pass | pass, with the budgets' input driver | pass, with the budgets' input driver |
| Spare-cell groups (`make check-spares`) | about 1% of cell area | none | none | 41 groups, 984 cells and 8 revision spares |
| Spare cell area, share of standard-cell area | about 1% | | | 135.4 um2, 1.07% |
| Largest distance, register to nearest group | 30 um or less | | | 28.0 um |
| Spare leakage, TT / SS | reported | | | 0.0011 / 0.0101 mW |
| Metal-only trial: cells added / removed / resized / moved (frozen check) | 0 | | | 0 / 0 / 0 / 0 |
| Metal-only trial: nets routed again (frozen check) | the edited nets | | | 10 |
| Metal-only trial: sign-off command on its result | SIGNOFF PASS | | | SIGNOFF PASS, 30 passed |
| Metal-only bad case, a cell moved | refused | | | refused by the stage and the frozen check |
| CI (`make ci`), fresh clone | all steps pass | pass | 26 of 26 (flow of 3591df0, record r15) | 31 of 31 (commit ce883ac, record r17) |

The 1.0 and 1.1 columns of the placed cell row were counted again on the same basis
in working builds of their commits' flows, which gave the recorded counts (78,582 and
82,809); the 1.1 record had called its figure one with taps and macros, which it is
not: all three leave taps, fill and macros out. The 1.0 column of the enable slack rows gives the
integration notes' worst region figures of run r08.

Equivalence has two parts. The project's own check (`make equiv`) proves the
final netlist, spare cells in, equal to the RTL, and its checker accepted the
proof's certificate; the spares needed no setting. The sign-off command's RTL check
proves 48,438 of 49,927 compare points and rests the other 1,489, registers of the
lanes' complex products, on 20,000 random cycles without a difference, as its note
says (run r17).

Five mutants survive the design's bench, two of which the region bench catches on
the RTL, and two reset crossings are taken on their written reason. These and the
other limitations are listed in the verification document and in the integration
notes. Setup slack fell from +34.6 to +13.6 ps with release 1.2 and still meets; its
cause was not isolated (run record r17). The metal-only ECO stage has run on its
neutral trial and its bad case only, not on a change of function. The stage stamps
record their inputs by path, so naming a build folder by another path rebuilds it. In release 1.1 the
timing models asked up to 8.5 ps more hold at `ring_in[0]` and `ring_in[1]` than
OpenSTA's timing of the block; in run r17 every model figure lay within 0.53 ps of
the block's (integration notes, section 9.2).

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
| `make ci` | sign-off lock, design, bench, coverage and mutant checks, the region checks, the four-state reset check, the flow through routing, the ECO stage and GDS, the early sign-off, the floorplan, SLVT, routed, trunk and spare checks, the flag case of the stage stamps, the scan shift simulation, equivalence, the reset bypass proof, the hand-off views, and the metal-only ECO trial and its bad case |
| `make signoff` | the whole sign-off and every check of the project's own, on a full rebuild (45 minutes in run r08, 55 in run r15, 80 in run r17 with the trial's sign-off); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars in a run of its own |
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
| `make check-spares`, `make check-spares-cases`, `make spare-table` | the spare groups and revision ties of the final layout against the plan, their bad case, and the group table of the integration notes |
| `make stamp-flag-case` | shows that a change of a kept flag alone makes the next stage run again |
| `make metal-eco`, `make metal-signoff`, `make metal-eco-cases` | the metal-only ECO stage on a release's routed database (by default the neutral trial of `flow/metal_edits/trial.txt`), the whole sign-off of its result against the release's frozen base layers, and the moved-cell case that both must refuse |
| `make model` | the protocol model checks (outside CI, about four minutes) |

`build/` holds every result and is rebuilt from the committed files.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, spare cell groups (generated), design review, protocol models, verification, release |
| `rtl/` | the SystemVerilog RTL, one module per file, with the macro, clock-gate and synchronizer wrappers |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `model/` | the bit-exact reference model |
| `tb/` | the self-checking testbench, the region enable checks, the four-state reset check and the scan shift simulation |
| `formal/` | Murphi models of the precoder set protocol |
| `constraints/` | SDC by mode (func, shift) |
| `flow/` | floorplan, power grid, placement and spare cells, scan, clock trunk, routing, ECO and metal-only ECO (edit lists in `flow/metal_edits/`), views and check scripts |
| `tools/` | tool-specific scripts and make rules |
| `signoff/` | sign-off configuration, the metal-only trial's configuration, locked limits, pending list |
| `runs/` | run table, run records, report excerpts and layout pictures |
| `tests/cases/` | inputs written for the project's own checks |
