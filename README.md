# delphos-smap

delphos-smap is the downlink hybrid-beamforming stream mapper of a millimeter-wave
radio unit. It takes the four layers of two 400 MHz carriers from the fronthaul link
in block floating point, multiplies every subcarrier by the 4x4 complex precoder of
its subband in eight MAC lanes, and delivers one stream to each of four RF chains,
with beam commands and blanked switch windows. The block is one flat level, `smap`,
in ASAP7 at 1597.44 MHz (SS, 0.63 V, 100 C) in releases 2.1 to 2.3, with 20
SRAM macros and a core_clk trunk that feeds six regional clock gates. Release
2.3 builds release 2.2's function, the immediate chain mute included, from the
RTL on a new layout with release 2.1's footprint, and every flop of it is on a
scan chain. The same netlist also runs at 1474.56 MHz, the clock of release 2.0.

![Routed design of release 2.3, run r40](runs/smap_final.png)

The picture shows the routed design of release 2.3 in run r40: the layer
buffers in two columns on the west edge, each standing flush with the north
and south core edges, the eight lane SRAMs at the north and south edges of the
two lane groups, the keep-out square and the output FIFOs on the east edge
(the SRAMs, which have no layout in the kit, are left blank with their
names). `runs/smap_spares.png` is the same layout with its 37 spare-cell
groups marked, and `runs/smap_congestion.png` the global router's congestion
map of its clocked placement, which reads 25.0% of the routing resources with
no overflow. `runs/smap_change.png` is release 2.2's layout of run r31 with
the groups that its metal-only change used.

## Status

Release 2.3 has release 2.2's function, registers and `ID` (0x5303). `MUTE`
bits 7:4 mute chain c (bit 4 + c) from the first word after the write reaches
the core side, at most 87 ns after byte 3 of the write at 1597.44 MHz and 88 ns
at 1474.56 MHz, where the per-symbol bits 3:0 wait for a set header, up to a
symbol later (interface specification, sections 3.5 and 5.5). Where release
2.2 built the immediate mute from spare cells on release 2.1's base layers,
release 2.3 has it in the RTL as ordinary registers, and its layout is built
from the RTL. Every flop is on one of the 16 scan chains, the 286 flops of the
143 synchronizers and reset synchronizers among them, which were plain up to
release 2.2 (specification, sections 10 and 14.14). core_clk, the footprint,
the goals and the locked limits are release 2.1's.

Run r40, one `make signoff SIGNOFF_FLAGS=--record` from a fresh clone of
commit fe96ab2 with an empty build folder, gave SIGNOFF PASS with every own
step passing, and run r41 (`--release`) gave SIGNOFF PASS on the same build.
CI passed its 55 steps in 11.1 minutes alone on the machine from a fresh clone
of commit 194198e, which records these runs (run r42). Run r38 was the first
look, and run r39, the same rebuild from commit bf8905f, gave SIGNOFF PASS
with three own steps failing (record r39). Release 2.2 stays buildable from
commit 73d88ad (runs r31, r32), and the release document, "delphos-smap
releases", gives releases 1.0 to 2.3. Every figure in the table comes from the
run it names; all timing and power rest on the typical-only SRAM views and are
estimates.

| Item | Target | 2.2 measured (r31) | 2.3 measured (r40) |
|---|---|---|---|
| core_clk, func | 1597.44 MHz | 626.00 ps | 626.00 ps |
| Sign-off command, every check | SIGNOFF PASS | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed, the lock compared |
| Release bars of the sign-off command | SIGNOFF PASS with `--release` | SIGNOFF PASS, 30 passed (r32) | SIGNOFF PASS, 29 passed, every figure equal to the record (r41) |
| Own steps of `make signoff` | all pass | 35 of 35; 36 of 36 in r36 | 48 of 48, in 51 minutes |
| Die area | 28,800 um2 or less | 28,740 um2 | 28,740 um2 |
| Footprint against release 2.0 (`make check-footprint`) | same outline, pins, layers and bump sites | identical, on the change's views | identical: 504 pins, 540 shapes, 27 sites per net |
| Placed utilization, core less the keep-out; lane groups | 80% or less | release 2.1's base layers | 78.2%; 79.7%, 79.4% |
| Workload power, typical corner | 160 mW or less | 149.48 mW | 149.38 mW |
| Power by class: macro / sequential / combinational / clock |  | 87.67 / 28.92 / 22.04 / 10.84 mW | 87.67 / 28.91 / 22.00 / 10.80 mW |
| Cells after synthesis |  | 70,668 (the patched copy, for equivalence; the layout keeps 2.1's netlist) | 70,668, of them 16,743 registers |
| Placed cells of the final layout, taps, fill and macros aside (the sign-off command's `placed_cells`) | 156,000 or fewer | 87,449; 52 of the 840 group spares and one revision spare in use | 86,942, of which 888 group spares and 8 revision spares, all free |
| Throughput, `msc_per_s` | 790 or more | 796.11 | 796.11 |
| Credit loop run at a loop of 16 fh_clk cycles (interface specification, section 4.1) | 710 or more | held to 700 only | 776.52; a loop of 19 cycles (692.79) fails it |
| Setup slack, func SS | not negative | +12.0 ps; the new paths +233.0 ps or more | +19.5 ps |
| Hold slack, func FF | not negative | +6.4 ps; the new functional paths +24.3 ps or more | +6.5 ps |
| core_clk insertion delay, SS / FF, memory pins included | 380 ps or less | 311.9 / 182.4 ps | 301.0 / 178.2 ps |
| core_clk skew, SS / FF, memory pins included | 60 ps or less | 32.7 / 17.0 ps | 32.3 / 19.4 ps |
| Regional gates, flops behind them | six, 85% | six, 95.4% | six, 95.4% |
| Worst enable slack, regional gates: setup SS / hold SS / setup FF / hold FF | not negative | +196.8 / +232.0 / +378.5 / +120.3 ps | +168.8 / +229.0 / +371.5 / +118.3 ps |
| Worst enable slack, memory gates, same order | not negative | +235.9 / +105.7 / +420.2 / +52.9 ps | +222.0 / +128.5 / +416.4 / +61.6 ps |
| Worst enable slack, staging slot gates, same order | not negative | +1,475.2 / +303.0 / +1,931.2 / +154.2 ps | +1,283.3 / +201.5 / +1,828.8 / +97.7 ps |
| Coefficient read to FIFO write | 10 cycles or less, fixed | 9 | 9 |
| SLVT share | 25% or less | 11.9% (base layers) | 12.3% |
| Static IR drop, VDD / VSS | 3% per rail | 2.00% / 1.54% | 2.00% / 1.54% |
| Router and DRC violations | none | 0 and 0 | 0 and 0 |
| Coverage, mutants | the command's bars | lines 100%, branches 99.7%, mutants 28 of 30 (one proved equivalent) and 18 of 20 | lines 100%, branches 99.7%, mutants 28 of 30 (one proved equivalent) and 18 of 20 |
| Region and memory gate checks on the RTL, with their planted faults | all runs pass at the design's core_clk, every fault caught | 12 of 12 each at 678.17 ps; faults 6 of 6 each | 12 of 12 each at 626.00 ps; faults 6 of 6 each |
| `MUTE` across the three resets (`make mute-resets`) | all runs pass | 3 of 3 at 678.17 ps, 4 of 4 faults caught | 3 of 3 at 626.00 ps, 4 of 4 faults caught |
| Ring frames across a ring reset (`make ring-frame`) | all cases pass | 72 of 72, 2 of 2 faults caught | 72 of 72, 2 of 2 faults caught |
| Lane product terms against exact products (`make product-check`) | all vectors pass | 2,337,750 vectors, 3 of 3 faults caught | 2,337,750 vectors, 3 of 3 faults caught |
| Immediate mute bench (`make immediate-mute`) | every case within the bounds, both planted designs caught | 349 checks, 2 of 2 planted designs caught | 349 checks, 2 of 2 planted designs caught |
| Equivalence of the final netlist with the RTL | proved | proved in two jobs with a register map; the direct proof did not end | proved directly, no map |
| Reset pins reach only their synchronizers, func mode | proved | proved | proved |
| Flops on the scan chains | every flop (full scan) | all but the 286 synchronizer flops and the 12 mute registers | all 16,891, the 286 synchronizer flops among them; no chain ends on a first stage |
| Scan shift simulation through every chain | all chains pass | 16 chains, chain 11 of 888 and chain 15 of 97 flops | 16 chains of 903 to 1,977 flops; `fh_rst_n` low in shift fails chain 14 |
| Hand-off views read back | all pass | pass, at 626.00 ps, each timing view in a session of its own corner | pass, at 626.00 ps, each timing view in a session of its own corner |
| Spare-cell groups (`make check-spares`) | about 1% of cell area, every register within 30 um, the ECO class in each domain | 35 groups, 53 cells in use, ring_clk 4 flops left | 37 groups, 888 cells, 0.93%, 25.4 um, ring_clk 12 flops |
| Metal-only ECO trial on the final layout (`make metal-eco`) | 0 cells added, removed, resized or moved | release 2.2's change itself: 0 / 0 / 0 / 0 by the stage | 0 / 0 / 0 / 0, 10 nets routed again; the moved-cell case fails the stage and the frozen check; the trial's whole sign-off gives SIGNOFF PASS, 30 passed (r43) |
| CI (`make ci`), fresh clone | all steps pass, 30 minutes aimed at | 65 of 65 in 14.7 minutes alone on the machine (r35) | 55 of 55 in 11.1 minutes alone on the machine (r42, commit 194198e) |

The table gives release 2.3 at 1474.56 MHz, the slower grade, from the
project's own timing and power scripts on the final layout of run r40 (`make
grade-timing` and `make grade-power`). Their register paths repeat the routed
check's exactly, and run r40's sign-off calibrates the power. These figures
are no sign-off claim.

| Figure | 1474.56 MHz | 1597.44 MHz, same scripts |
|---|---|---|
| Setup slack, func SS / FF | +67.4 / +225.9 ps | +15.2 / +173.7 ps |
| Hold slack, func SS / FF | +20.1 / +6.5 ps | +20.1 / +6.5 ps |
| Setup slack, shift SS / FF | +4,488.5 / +4,582.2 ps | the same |
| Workload power, typical | 143.59 mW, calibrated by class (183.61 mW raw) | 149.38 mW by the sign-off command (192.56 mW raw) |

The own scripts time in the router's timer, which reads setup at SS 4.3 ps
below the sign-off command's on this layout.

Setup is limited by the lane product's cycle 0, from the coefficient and
sample registers into the part products: +15.5 ps in OpenSTA with propagated
clocks, 15 to 17 cells, 475 to 501 ps of cell delay and 2 to 8 ps of wire
(`runs/excerpts/worst_paths_r40.txt`). Release 2.1's layout of the same
product routed at +12.0 ps.

Closed in release 2.3:

- Full scan: the 286 flops of the synchronizers and reset synchronizers are
  on the chains, each first stage straight ahead of its own second stage, so
  no chain ends on one. The reset synchronizers' cleared flops shift through
  a multiplexer on their data pin (specification, section 10; record r38).
- Release 2.2's limits of its metal-only change: the immediate mute's 12
  registers are scanned, ring_clk keeps its 12 spare flops, and equivalence
  is proved directly.
- The RTL benches run core_clk at the design's 626.00 ps, and the region
  checker works its fh bounds out from the two periods (29 and 13 core_clk
  cycles). The credit loop run fails below 710 million subcarriers per
  second, the interface specification's rate at a loop of 16 fh_clk cycles.
- The interface specification, the specification and the integration notes
  give the credit loop as 8 + L fh_clk cycles, so the block's full rate needs
  a loop of 15 cycles or less at 1597.44 MHz, and state the set header that
  waits for a free base, the restart header's edge, the `LANES = 4` build,
  the cycle counts after resets, the configuration transfer, the `SUBBAND`
  write rule, the immediate mute at both grades and the latency bounds from
  the west port.
- The slower grade's sessions read the parasitics before the constraints, so
  the port budgets' reference registers come from extracted arrivals, and
  they are held to the routed check on register paths (record r39).
- The neutral metal-only trial is redrawn on the new layout, and its whole
  sign-off with the frozen base layers gives SIGNOFF PASS (run r43).

Open or limited in release 2.3:

- Scan capture has no constraints and no timing, and no run checks that a
  capture cycle pulses the clock of one domain only, which the scanned
  synchronizers need (integration notes, sections 5 and 11).
- The lane groups place at 79.7% and 79.4% of their rows, against the
  floorplan check's 80%. The placement repair rebuilds no logic, since its
  rebuilt cones put carrier 1 at 80.1% in run r38.
- The spare share is 0.93% of the standard-cell area against the plan's
  "about 1%".
- Four mutants of the sign-off command's draw survive, release 2.0's four
  (verification report, section 2). One branch, the implicit else of a
  staging slot's gated load, is never reached with `scan_en` low.
- The credit loop run's bad case (a loop of 19 cycles, 692.79) fails it, but
  no whole-cycle loop lands between 700 and 710 at 626.00 ps, so no run shows
  a design that the old bar of 700 passed.
- The interface specification's bounds from the sampling of a set header to
  its take (4 fh_clk cycles) and from the last layer beat to the east port (8
  fh_clk and 26 core_clk cycles) are worked out from the RTL's registers and
  synchronizers; no test measures them.
- The routed check loads SS and FF together, so its port budgets read up to
  1.2 ps apart from the sign-off command's: +5.3 ps of hold at an
  `ingress_data` path, where the sign-off command's worst hold is +6.5 ps. The
  ECO stage's hold repair works from that view.
- The figures at 1474.56 MHz come from the project's own scripts, and the
  throughput at 1474.56 MHz was not measured on release 2.3's RTL.
- Timing and power rest on the typical-only SRAM views and are estimates.

Releases 2.2 and 2.1, with their open items, are given in the release
document. The other limitations are listed in the verification document and
in the integration notes.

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
| `make ci` | sign-off lock, design, bench, coverage and mutant checks, the region and memory gate checks with their planted faults, the credit loop case, the four-state reset check and its case, the MUTE reset, ring frame, lane product, lane record and immediate mute benches with their faults, the flow through routing, the ECO stage and GDS, the bump, floorplan, SLVT, routed, trunk and spare checks with their bad cases, the early sign-off, the flag case of the stage stamps, the scan shift simulation and its reset-pin case, equivalence, the reset bypass proof, the hand-off views, the footprint check and its cases, the slower grade's timing and its bad cases, and the metal-only ECO trial and its bad case. The steps of `ci/steps.txt` run side by side within 15 cores, each once the steps that it waits for have passed, the longest remaining path first, with a log of its own in `build/ci/` and a closing report of every step's result, start, wall and CPU time and the run's critical path |
| `make ci-cases` | a step list with a failing step and a step waiting for it, which the CI report must fail |
| `make signoff` | on a full rebuild from the RTL, the RTL benches with their planted faults, the layout and its stage checks with their bad cases, the hand-off views, the sign-off command on `signoff/smap.toml`, its power table, the slower grade and the metal-only trial; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars in a run of its own (`make full-signoff`) |
| `make synth floorplan place scan cts route eco final` | the flow by stage; a stage reruns when its inputs' content changes |
| `make congestion` | the global router's congestion report and heat map of the clocked placement |
| `make check-floorplan`, `make check-floorplan-cases` | floorplan and scan targets of the placed design, and the bad floorplans of `tests/cases/` with the halo case of the floorplan stage |
| `make check-bumps`, `make check-bumps-cases` | the sign-off settings' power sources against the bump sites of the floorplan, and the first outline's sites, which must fail |
| `make views check-views` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, stand-alone SDC of both modes and the routed trunk reports under `build/smap/views/`, read back in fresh timing sessions |
| `make bench`, `make sim`, `make xcheck`, `make xcheck-cases` | the function checks, bench runs in the simulator, the four-state reset check, and the core copy of the immediate mute without its reset, which must fail it |
| `make scan-sim`, `make scan-sim-cases` | the scan shift simulation through every chain, and `fh_rst_n` held low while shifting, which must fail it |
| `make immediate-mute`, `make immediate-mute-faults` | the immediate chain mute against the bounds of the interface specification, and its two planted designs |
| `make mute-resets`, `make mute-resets-faults` | `MUTE` across the three resets, and its planted faults in `tests/cases/` |
| `make regions`, `make regions-faults`, `make credit-loop-case` | the clock region enable checks on the RTL, their bad inputs in `tests/cases/` (about three minutes), and a credit loop too long for the rate of the interface specification, which the credit loop run must fail |
| `make ring-frame`, `make ring-frame-faults` | ring frames across the release of a ring reset, and the older framing rule and a released drop flag as planted faults |
| `make product-check`, `make product-check-faults` | the lane product terms against exact products, and three planted faults |
| `make lane-record`, `make lane-record-faults`, `make lane-record-mutant` | one lane's record writes, prefetches and slots against exact results, two planted faults, and the drawn mutant that it must pass |
| `make check-footprint`, `make check-footprint-cases` | the hand-off abstract and bump sites against release 2.0's footprint, and a moved pin and bump site, which must fail |
| `make grade-timing`, `make grade-power`, `make grade-cases` | timing and workload power of the final layout at 1474.56 MHz beside 1597.44 MHz, the register paths held to the routed check, and the bad cases |
| `make excepted-endpoints`, `make excepted-endpoints-cases` | the endpoints of each path exception of a mode (EXCEPT_MODE) on a final layout, held to the sign-off record of that layout, and four bad records |
| `make cell-extent EXTENT_CELLS=...` | where a unit's cells stand on the final layout, by band of the floorplan |
| `make path-classes STAGE=place` | late endpoints of a stage by unit and pipeline stage |
| `make gates`, `make gates-faults` | the memory clock gate checks on the RTL, with the measured duty of each port kind, and their planted faults |
| `make equiv` | equivalence of the final netlist with the RTL |
| `make reset-bypass`, `make reset-bypass-cases` | the proof that no register pin depends on a reset pin in functional mode but through its synchronizer, on the final netlist, and its bad case |
| `make power-table`, `make leakage` | workload power of a sign-off run by unit and class, and leakage of the final layout at SS and TT |
| `make trunk-report final-trunk-report` | trunk figures at SS and FF after the tree and after routing |
| `make worst-paths` | the ten worst setup paths at SS and hold paths at FF of each mode on the final layout |
| `make check-route-cases`, `make check-sdc`, `make check-model` | the routed check on its bad reports, and the SDC and model parts of `check-views`, which take a bad input by `HANDOFF_SDC` or `PORT_TABLE` |
| `make check-spares`, `make check-spares-cases`, `make spare-table` | the spare groups and revision ties of the final layout against the plan, their bad case, and the group table of the integration notes |
| `make stamp-flag-case` | shows that a change of a kept flag alone makes the next stage run again |
| `make metal-eco`, `make metal-signoff`, `make metal-eco-cases` | the metal-only ECO stage on a release's routed database (by default the neutral trial of `flow/metal_edits/trial.txt`), the whole sign-off of the trial's result against the release's frozen base layers, and the moved-cell case that both must refuse |
| `make model` | the protocol model checks (outside CI, about four minutes) |

`build/` holds every result and is rebuilt from the committed files. Release 2.2's own targets (`eco-copy`, `immediate-*`, `base-check`) and the bad records of `make excepted-endpoints-cases` run at commit 73d88ad, whose tree is release 2.1's with release 2.2's change as patches.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, spare cell groups (generated), design review, protocol models, verification, release |
| `rtl/` | the SystemVerilog RTL, one module per file, with the macro, clock-gate and synchronizer wrappers |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `model/` | the bit-exact reference model |
| `bench/` | the project's own benches outside the testbench: ring frames across a ring reset, lane product terms, a lane's record path, the immediate chain mute |
| `eco/` | release 2.2's change, outside the build and CI (it runs at commit 73d88ad): the patches on release 2.1's RTL, testbench, model and ring frame bench, the register map, the base's recorded sums, and its make rules |
| `ci/` | the CI step list with each step's cores, planned time and waits, and its runner |
| `tb/` | the self-checking testbench, the region and memory gate checks, the MUTE reset bench, the four-state reset check and the scan shift simulation |
| `formal/` | Murphi models of the precoder set protocol |
| `constraints/` | SDC by mode (func, shift) |
| `flow/` | floorplan, bump sites, power grid, placement and spare cells, scan, clock trunk, routing, ECO and metal-only ECO (edit lists in `flow/metal_edits/`), congestion map, views and check scripts |
| `tools/` | tool-specific scripts and make rules |
| `signoff/` | sign-off configuration of the block and its shared settings, the metal-only trial's configuration, release 2.2's configuration (run at commit 73d88ad), locked limits, pending list |
| `runs/` | run table, run records, report excerpts and layout pictures |
| `tests/cases/` | inputs written for the project's own checks |
