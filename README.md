# delphos-smap

delphos-smap is the downlink hybrid-beamforming stream mapper of a millimeter-wave
radio unit. It takes the four layers of two 400 MHz carriers from the fronthaul link
in block floating point, multiplies every subcarrier by the 4x4 complex precoder of
its subband in eight MAC lanes, and delivers one stream to each of four RF chains,
with beam commands and blanked switch windows. The block is one flat level, `smap`,
in ASAP7 at 1474.56 MHz (SS, 0.63 V, 100 C), with 20 SRAM macros and a core_clk
trunk that feeds six regional clock gates.

![Routed design, run r03](runs/smap_final.png)

The picture shows the routed design of run r03: the layer buffers in two columns on
the west edge, the eight lane SRAMs at the north and south edges of the two lane
groups, the keep-out square, and the output FIFOs on the east edge.

## Status

The block is signed off: run r05 of the `signoff` command gave SIGNOFF PASS, and
the project's own checks passed on the same layout. RTL freeze is declared (after
run r03). The die is 215.514 x 144.450 um
(31,131 um2) with a core of 213.354 x 142.290 um. The figures below come from the
layout of commit 72eefc0 (runs r03 to r05); the sign-off configuration of run r05
is that of commit cdb9713. All timing and the drop rest on the kit's typical-only
SRAM views and are estimates. `runs/README.rst` lists every run and its record.

| Item | Target | Measured | Run |
|---|---|---|---|
| Sign-off command, every check | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable | r05 |
| Instances | about 78,000 | 78,355 placed (65,898 cells after synthesis) | r03 |
| Throughput, `msc_per_s` | 710 or more | 737.31 | r05, bench `test=workload` |
| Setup slack, func SS / shift SS | not negative | +14.6 ps / +4,486 ps | r03 |
| Hold slack, func FF | not negative | +5.4 ps | r03 |
| Setup uncertainty, core / fh / ring | 20 / 75 / 300 ps | as specified in the SDC | r03 |
| core_clk insertion delay, SS / FF | 380 ps or less | 280.1 / 163.3 ps | r03, trunk report |
| core_clk skew, all regions, SS / FF | 60 ps or less | 21.8 / 17.6 ps | r03, trunk report |
| Regional gates on the trunk | six, 85% of flops behind them | six, 95.2% | r03, trunk report |
| Gate enable slack, SS / FF | not negative | +254.1 / +131.0 ps | r03, trunk report |
| Coefficient read to FIFO write | 10 cycles or less | 9 (RTL assertion) | bench |
| SLVT share | 25% or less | 11.3% | r03 |
| Static IR drop, VDD / VSS | 3% per rail | 2.64% / 2.58% | r04 |
| Router and DRC violations | none | 0 and 0 | r03 |
| Coverage, lines / branches | 90% | 100% / 100% (one excluded branch) | r05 |
| Mutants, all / control | 85% / 70% | 90% / 90% | r05 |
| Scan chains | 16, one domain each | 16 pass the shift simulation | r03 |
| Equivalence, final netlist and RTL | proved | proved | r03 |

Open items and their figures stand in `signoff/pending`. The weaknesses that no check
shows are listed in `doc/verification.rst`.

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
| `make signoff` | the whole sign-off and every check of the project's own, on a full rebuild |
| `make synth floorplan place scan cts route eco final` | the flow by stage; a stage reruns when its inputs' content changes |
| `make views check-views` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, stand-alone SDC of both modes and the routed trunk reports under `build/smap/views/`, read back in fresh timing sessions |
| `make bench`, `make sim`, `make xcheck`, `make scan-sim` | the function checks, bench runs in the simulator, the four-state reset check, the scan shift simulation |
| `make regions`, `make regions-faults` | the clock region enable checks on the RTL, and their bad inputs in `tests/cases/` (about four minutes) |
| `make trunk-report final-trunk-report` | trunk figures at SS and FF after the tree and after routing |
| `make model` | the protocol model checks (outside CI, about four minutes) |

`build/` holds every result and is rebuilt from the committed files.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, protocol models, verification |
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
