# delphos-smap

delphos-smap is the downlink hybrid-beamforming stream mapper of a millimeter-wave
radio unit. It takes the four layers of two 400 MHz carriers from the fronthaul link
in block floating point, multiplies every subcarrier by the 4x4 complex precoder of
its subband in eight MAC lanes, and delivers one stream to each of four RF chains,
with beam commands and blanked switch windows. The block is one flat level, `smap`,
in ASAP7 at 1474.56 MHz (SS, 0.63 V, 100 C), with 20 SRAM macros and a core_clk
trunk that feeds six regional clock gates.

![Routed design, run r08](runs/smap_final.png)

The picture shows the routed design of run r08: the layer buffers in two columns on
the west edge, the eight lane SRAMs at the north and south edges of the two lane
groups, the keep-out square, and the output FIFOs on the east edge.

## Status

Release 1.0 is the layout that the flow builds from commit cbae337, signed off
in run r08 (SIGNOFF PASS from a fresh clone, 15 of 15 own steps) and run r09
(`--release`, SIGNOFF PASS). `doc/release.rst` gives it, and it remains the
signed-off release.

Release 1.1 brings the workload power from 226.4 mW to 138.45 mW against the
new goal of 160 mW, by a clock gate in front of every SRAM clock pin and one in
front of each ingress staging slot (specification, sections 7.6, 7.7 and 9.1).
Of the 88 mW saved, 85.1 mW is clock pin energy of the kit's macro views, which
charge every edge of a macro clock pin whatever its enables do, so a compiled
SRAM would save less. The first clean rebuild of this work, run r13 (commit
e5d2000), gave 138.45 mW and passed every sign-off check but two, rtl and
electrical, and every own step but the trunk report after the tree (skew
60.9 ps at SS). Each of the three has a fix in the commits after it (record
r13). The second clean rebuild, run r14 (commit 4cc1f30), then missed setup
after routing by 22.7 ps on the core_rst_n path into the precoder loader, and
stopped at the ECO stage (record r14). That miss is listed in
`signoff/pending`. Release 1.1 is therefore not signed off, release 1.0
remains the release, and the 1.1 figures below are those of run r13.

| Item | Target | 1.0 measured (r08) | 1.1 measured (r13) |
|---|---|---|---|
| Sign-off command, every check | SIGNOFF PASS | SIGNOFF PASS, 28 passed | SIGNOFF FAIL, 26 passed; rtl and electrical fixed after it |
| Release bars of the sign-off command | SIGNOFF PASS with `--release` | SIGNOFF PASS, 29 passed (r09) | not run |
| Own scripts of `make signoff` | all pass | 15 of 15 | 15 of 17; trunk report after the tree fixed after it |
| Workload power, typical corner | 160 mW or less | 226.4 mW | 138.45 mW |
| Power by class: macro / sequential / combinational / clock | | 171.5 / 25.3 / 18.7 / 10.6 mW | 86.5 / 23.6 / 19.0 / 9.3 mW |
| Standard cell leakage, TT / SS | reported | 0.18 mW at TT | 0.22 / 1.65 mW (`make leakage`, r12 layout) |
| Cells after synthesis | 65,884 planned | 65,898 | 66,540 |
| Placed cells | about 78,000 instances | 78,582 | 82,426 with taps and macros |
| Die area | 31,135 um2 or less | 31,131 um2 | 31,131 um2 |
| Throughput, `msc_per_s` | 710 or more | 737.31 | 737.31 |
| Setup slack, func SS | not negative | +15.6 ps | +8.5 ps |
| Hold slack, func FF | not negative | +6.3 ps | +6.4 ps |
| core_clk insertion delay, SS / FF, memory pins included | 380 ps or less | 280.0 / 163.6 ps | 292.2 / 210.9 ps |
| core_clk skew, SS / FF, memory pins included | 60 ps or less | 25.7 / 18.6 ps (registers only) | 46.7 / 48.6 ps |
| Regional gates, flops behind them | six, 85% | six, 95.2% | six, 95.2% |
| Gate enable slack, SS / FF | not negative | +246.9 / +128.3 ps | all regional, memory and slot gates pass |
| Coefficient read to FIFO write | 10 cycles or less | 9 | 9 |
| SLVT share | 25% or less | 11.9% | 10.1% |
| Static IR drop, worst rail | 3% per rail | 2.64% | 1.39% |
| Router and DRC violations | none | 0 and 0 | 0 and 0 |
| Coverage, mutants | the command's bars | pass | pass |
| Region and memory gate checks on the RTL | all runs pass | 12 of 12 (regions) | 12 of 12 each, 6 planted gate faults caught |
| Equivalence, final netlist and RTL | proved | proved | see below |
| Hand-off views read back | all pass | pass | pass, with the budgets' input driver |

Equivalence has two parts. The project's own check (`make equiv`) proves the
final netlist equal to the RTL, and its checker accepted the proof's
certificate. The sign-off command's RTL check proves 48,374 of 49,861 compare
points and rests the other 1,487, registers of the lanes' complex products, on
64 random runs of 20,000 cycles without a difference, as its note says.

Five mutants survive the design's bench, two of which the region bench catches on
the RTL, and two reset crossings are taken on their written reason. These and the
other limitations are listed in `doc/verification.rst` and in the integration
notes.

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
| `make ci` | sign-off lock, design, bench, coverage and mutant checks, the region checks, the four-state reset check, the flow through routing, the ECO stage and GDS, the early sign-off, the floorplan, SLVT, routed and trunk checks, the scan shift simulation, equivalence and the hand-off views |
| `make signoff` | the whole sign-off and every check of the project's own, on a full rebuild (45 minutes in run r08); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars in a run of its own |
| `make synth floorplan place scan cts route eco final` | the flow by stage; a stage reruns when its inputs' content changes |
| `make views check-views` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, stand-alone SDC of both modes and the routed trunk reports under `build/smap/views/`, read back in fresh timing sessions |
| `make bench`, `make sim`, `make xcheck`, `make scan-sim` | the function checks, bench runs in the simulator, the four-state reset check, the scan shift simulation |
| `make regions`, `make regions-faults` | the clock region enable checks on the RTL, and their bad inputs in `tests/cases/` (about four minutes) |
| `make gates`, `make gates-faults` | the memory clock gate checks on the RTL, with the measured duty of each port kind, and their planted faults |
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
