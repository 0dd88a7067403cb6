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

Release 1.0 is the layout that the flow builds from commit cbae337 (RTL frozen after
run r03, outline frozen at 215.514 x 144.450 um). Run r08, one `make signoff` from a
fresh clone of that commit with an empty build folder, gave SIGNOFF PASS (28 checks
passed, 6 not applicable), and every own script in it passed (15 of 15 steps). The
release run r09 of the sign-off command (`--release`) on the same build also gave
SIGNOFF PASS (29 passed), so release 1.0 is signed off. `signoff/pending` is empty.
CI (`bash .ci/run`) passed all 22 steps of `make ci` in a fresh clone of commit
b9e589f in 25.5 minutes. All timing, the models and the drop rest on the kit's
typical-only SRAM views and are estimates. `runs/README.rst` lists every run, and
`doc/release.rst` gives the release.

| Item | Target | Measured | Run |
|---|---|---|---|
| Sign-off command, every check | SIGNOFF PASS | SIGNOFF PASS, 28 passed, 6 not applicable | r08 |
| Release bars of the sign-off command | SIGNOFF PASS with `--release` | SIGNOFF PASS, 29 passed, 5 not applicable | r09 |
| Own scripts of `make signoff` | all pass | 15 of 15 | r08 |
| Cells after synthesis | 65,884 planned (the specification's unit table) | 65,898 | r08 |
| Lane cells | 52,000 first estimate | 34,224 (8 x 4,278 in the first synthesis) | r01 |
| Placed cells | about 78,000 instances | 78,582: 65,298 synthesized cells kept, 6,583 hold and 5,944 other repair buffers, 757 clock tree cells; besides them 5,353 taps and 20 macros | r08 |
| Die area | 31,135 um2 or less | 31,131 um2 | r08 |
| Throughput, `msc_per_s` | 710 or more | 737.31 | r08, bench `test=workload` |
| Setup slack, func SS / shift SS | not negative | +15.6 ps / +4,504 ps | r08 |
| Hold slack, func FF | not negative | +6.3 ps | r08 |
| Setup uncertainty, core / fh / ring | 20 / 75 / 300 ps | as specified in the SDC | r08 |
| core_clk insertion delay, SS / FF | 380 ps or less | 280.0 / 163.6 ps | r08, trunk report |
| core_clk skew, all regions, SS / FF | 60 ps or less | 25.7 / 18.6 ps | r08, trunk report |
| Regional gates on the trunk | six, 85% of flops behind them | six, 95.2% | r08, trunk report |
| Gate enable slack, SS / FF | not negative | +246.9 / +128.3 ps | r08, trunk report |
| Coefficient read to FIFO write | 10 cycles or less | 9 (RTL assertion) | r08, bench |
| SLVT share | 25% or less | 11.9% | r08 |
| Static IR drop, VDD / VSS | 3% per rail | 2.64% / 2.58% | r08 |
| Router and DRC violations | none | 0 and 0 | r08 |
| Coverage, lines / branches | 90% | 100% / 100% (one excluded branch) | r08 |
| Mutants, all / control | 85% / 70% | 90% / 90% | r08 |
| Region enable checks on the RTL | all runs pass | 12 of 12, six planted faults caught | r08 |
| Scan chains | 16, one domain each | 16 pass the shift simulation | r08 |
| Equivalence, final netlist and RTL | proved | proved | r08 |
| Hand-off views read back | all pass | 13 view checks, both SDCs, both models | r08 |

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
