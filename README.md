# delphos-smap

delphos-smap is the downlink hybrid-beamforming stream mapper of a millimeter-wave
radio unit. It takes the four layers of two 400 MHz carriers from the fronthaul link
in block floating point, multiplies every subcarrier by the 4x4 complex precoder of
its subband in eight MAC lanes, and delivers one stream to each of four RF chains,
with beam commands and blanked switch windows. The block is one flat level, `smap`,
in ASAP7 at 1474.56 MHz (SS, 0.63 V, 100 C), with 20 SRAM macros and a core_clk
trunk that feeds six regional clock gates.

![Routed design of release 2.0 with the spare groups marked, run r24](runs/smap_spares.png)

The picture shows the routed design of release 2.0 in run r24, with its 33
spare-cell groups in red and the eight revision tie pairs in blue: the layer
buffers in two columns on the west edge, each standing flush with the north
and south core edges, the eight lane SRAMs at the north and south edges of the
two lane groups, the keep-out square and the output FIFOs on the east edge (the
SRAMs, which have no layout in the kit, are left blank with their names).
`runs/smap_final.png` is the plain picture of the same layout, and
`runs/smap_congestion.png` the global router's congestion map of its clocked
placement (run r23).

## Status

Release 2.0 is a full-mask revision of the block on a die of 207.09 x 138.78
um (28,740 um2, against the goal of 28,800 um2 or less), with the function of
release 1.3: the per-chain `MUTE` register (ring address 0x05) and `ID` 0x5302
are written into the RTL as ordinary registers with their resets, and are in
the scan chains. It is the layout that `make signoff` builds from commit
29f29ac, signed off in run r24 (one `make signoff SIGNOFF_FLAGS=--record` from
a fresh clone with an empty build folder: SIGNOFF PASS and every own step
passing) and run r25 (`--release`, SIGNOFF PASS). Two floorplans were judged at
placement and global route in run r23, and the first was kept. Release 2.0 is
not a drop-in replacement for the 1.x footprint: outline, pin positions and
bump sites differ (integration notes, sections 1.1 and 4). Release 1.3, the
chain mute made in metal on release 1.2's base layers, is built by `make
signoff` at commit 52a4c7d (runs r21, r22), and release 1.2 at ce883ac; the
release document, "delphos-smap releases", gives releases 1.0 to 2.0. Every
figure in the table comes from the run it names; all timing and power rest on
the typical-only SRAM views and are estimates.

| Item | Target | 1.3 measured (r21) | 2.0 measured (r24) |
|---|---|---|---|
| Sign-off command, every check | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 28 passed |
| Release bars of the sign-off command | SIGNOFF PASS with `--release` | SIGNOFF PASS, 30 passed (r22) | SIGNOFF PASS, 29 passed (r25) |
| Own steps of `make signoff` | all pass | 13 of 13, with 14 checks on the change's layout | 27 of 27 |
| Die area | 28,800 um2 or less (2.0); 31,135 um2 (1.x) | 31,131 um2 | 28,740 um2 |
| Starting utilization, synthesized cells and macros over the core less the keep-out | 68.4% within half a point (2.0) | 63.16% (1.2 netlist) | 68.64% |
| Final cells and macros over the core less the keep-out | about 79% | 72.8% | 79.2% |
| Workload power, typical corner | 160 mW or less | 139.23 mW | 139.19 mW |
| Power by class: macro / sequential / combinational / clock | | 86.5 / 24.2 / 18.9 / 9.7 mW | 86.5 / 24.2 / 19.0 / 9.6 mW |
| Cells after synthesis | 65,884 planned | 66,361 in the base layers | 66,527 |
| Placed cells of the final layout, taps, fill and macros aside (the sign-off command's `placed_cells`) | about 78,000 instances | 83,405, of which 992 spares | 84,140, of which 800 spares and 8 revision spares |
| Throughput, `msc_per_s` | 710 or more | 737.31 | 737.31 |
| Setup slack, func SS | not negative | +13.6 ps | +15.6 ps |
| Hold slack, func FF | not negative | +6.3 ps | +5.6 ps |
| core_clk insertion delay, SS / FF, memory pins included | 380 ps or less | 303.8 / 181.8 ps | 297.3 / 176.9 ps |
| core_clk skew, SS / FF, memory pins included | 60 ps or less | 35.4 / 21.9 ps | 35.3 / 23.1 ps |
| Regional gates, flops behind them | six, 85% | six, 95.1% | six, 95.1% |
| Worst enable slack, regional gates: setup SS / hold SS / setup FF / hold FF | not negative | +233.6 / +252.2 / +421.7 / +134.4 ps | +231.5 / +255.8 / +433.9 / +129.8 ps |
| Worst enable slack, memory gates, same order | not negative | +282.8 / +128.3 / +472.0 / +61.6 ps | +285.0 / +121.8 / +472.6 / +58.3 ps |
| Worst enable slack, staging slot gates, same order | not negative | +1,246.9 / +361.5 / +1,814.9 / +183.7 ps | +1,322.3 / +253.8 / +1,884.4 / +137.6 ps |
| Coefficient read to FIFO write | 10 cycles or less | 9 | 9 |
| SLVT share | 25% or less | 11.7% | 10.7% |
| Static IR drop, VDD / VSS | 3% per rail | 1.39% (worse rail) | 1.94% / 1.49% |
| Router and DRC violations | none | 0 and 0 | 0 and 0 |
| Coverage, mutants | the command's bars | pass, on the patched copy | pass: lines 100%, branches 99.7%, mutants 28 of 30 and 18 of 20 |
| Region and memory gate checks on the RTL | all runs pass | 12 of 12 each, on the patched copy | 12 of 12 each |
| `MUTE` written during each reset, and each reset with `MUTE` set (`make mute-resets`) | all runs pass | not tested | 3 of 3, and 4 of 4 planted faults caught |
| Equivalence of the final netlist with the RTL | proved | proved in two jobs with a register map | proved directly, no map (`make equiv`) |
| Reset pins reach only their synchronizers, func mode | proved | proved | proved |
| Scan shift simulation through every chain | all chains pass | 16 chains; the 28 mute registers unscanned | 16 chains, the mute registers among them |
| Hand-off views read back | all pass | pass | pass, each timing view written in a session of its own corner |
| Spare-cell groups (`make check-spares`) | about 1% of cell area, every register within 30 um, the ECO class in each domain | 86 gates and 28 flops in use; ring_clk 4 flops left | 33 groups, 800 cells, 0.86% of the standard-cell area, 27.5 um at most, ring_clk 12 flops |
| Bump sites (`make check-bumps`) | on the straps, inside the die | 34 sites per net | 27 sites per net |
| Neutral metal-only trial on the base layers: cells added / removed / resized / moved | 0 each, SIGNOFF PASS with the frozen base layers | trial of release 1.2 | 0 / 0 / 0 / 0, 10 nets routed again |
| CI (`make ci`), fresh clone | all steps pass | 33 of 33 in 32 minutes (commit 52a4c7d) | 36 of 36 in 34 minutes (commit 29f29ac, record r25) |

The own steps of `make signoff` are the region and memory gate benches, the
four-state reset check, the MUTE reset bench and its planted faults, the ECO
stage, the routed check, the final layout, the floorplan check and its bad
floorplans, the bump check and its bad case, the SLVT check, the trunk reports
after the tree and after routing, the spare check, the scan shift simulation,
equivalence with the RTL, the reset bypass proof, the views and their read-back,
the worst paths, leakage, the whole sign-off, the power table, the neutral
metal-only trial's sign-off and its moved-cell case.

Setup is limited by the lanes' complex product. The ten worst paths at SS run
from a coefficient or sample register through 16 to 21 cells of the cycle-0
partial products and compression, with 537 to 559 ps of cell delay and 2 to 6
ps of wire. The same paths led in release 1.1 (run r15) with 513 to 547 ps of
cell delay and in release 1.3 (run r21) with 540 to 565 ps, so the floorplan
barely enters and the releases differ by the sizing that repair leaves on these
cones; why release 1.1's repair left less delay there is not isolated.

The spare groups take 0.86% of the standard-cell area, below release 1.2's
1.07%, because the smaller die needed only one group beyond the plan's 30 for
the 30 um reach (specification, section 14.9); every domain keeps its ECO
class.

Four mutants of the sign-off command's draw survive, the same four as in
release 1.3 (verification report, sections 2 and 6); the one draw in the mute
logic, the core copy's bit 2 stuck at 0, is caught.

Open or limited in release 2.0:

- Four mutants survive, each with the reason that no port test shows it, and
  one branch, the implicit else of a staging slot's gated load, is never
  reached with `scan_en` low.
- The spare share is 0.86% of the standard-cell area against the plan's
  "about 1%".
- Why release 1.1's repair left about 20 ps less cell delay on the lane
  product cones is not isolated.
- A ring frame that starts during a ring reset and ends after it is not
  tested, since the interface specification does not state its outcome.
- The region and memory gate fault cases (`make regions-faults`,
  `make gates-faults`) are in neither `make signoff` nor CI; they caught 6 of 6
  faults each on the working build of commit 29f29ac.
- Timing and power rest on the typical-only SRAM views and are estimates.

The other limitations are listed in the verification document and in the
integration notes.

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
| `make ci` | sign-off lock, design, bench, coverage and mutant checks, the region and memory gate checks, the four-state reset check, the MUTE reset bench and its faults, the flow through routing, the ECO stage and GDS, the bump, floorplan, SLVT, routed, trunk and spare checks with their bad cases, the early sign-off, the flag case of the stage stamps, the scan shift simulation, equivalence, the reset bypass proof, the hand-off views, and the metal-only ECO trial and its bad case |
| `make signoff` | on a full rebuild, the whole sign-off and every own check, ending with the neutral metal-only trial's sign-off; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars in a run of its own |
| `make synth floorplan place scan cts route eco final` | the flow by stage; a stage reruns when its inputs' content changes |
| `make congestion` | the global router's congestion report and heat map of the clocked placement |
| `make check-floorplan`, `make check-floorplan-cases` | floorplan and scan targets of the placed design, and the bad floorplans of `tests/cases/` with the halo case of the floorplan stage |
| `make check-bumps`, `make check-bumps-cases` | the sign-off settings' power sources against the bump sites of the floorplan, and the first outline's sites, which must fail |
| `make views check-views` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, stand-alone SDC of both modes and the routed trunk reports under `build/smap/views/`, read back in fresh timing sessions |
| `make bench`, `make sim`, `make xcheck`, `make scan-sim` | the function checks, bench runs in the simulator, the four-state reset check, the scan shift simulation |
| `make mute-resets`, `make mute-resets-faults` | `MUTE` across the three resets, and its planted faults in `tests/cases/` |
| `make regions`, `make regions-faults` | the clock region enable checks on the RTL, and their bad inputs in `tests/cases/` (about four minutes) |
| `make gates`, `make gates-faults` | the memory clock gate checks on the RTL, with the measured duty of each port kind, and their planted faults |
| `make equiv` | equivalence of the final netlist with the RTL |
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
| `tb/` | the self-checking testbench, the region and memory gate checks, the MUTE reset bench, the four-state reset check and the scan shift simulation |
| `formal/` | Murphi models of the precoder set protocol |
| `constraints/` | SDC by mode (func, shift) |
| `flow/` | floorplan, bump sites, power grid, placement and spare cells, scan, clock trunk, routing, ECO and metal-only ECO (edit lists in `flow/metal_edits/`), congestion map, views and check scripts |
| `tools/` | tool-specific scripts and make rules |
| `signoff/` | sign-off configuration of the block and its shared settings, the metal-only trial's configuration, locked limits, pending list |
| `runs/` | run table, run records, report excerpts and layout pictures |
| `tests/cases/` | inputs written for the project's own checks |
