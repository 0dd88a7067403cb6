# delphos-smap

delphos-smap is the downlink hybrid-beamforming stream mapper of a millimeter-wave
radio unit. It takes the four layers of two 400 MHz carriers from the fronthaul link
in block floating point, multiplies every subcarrier by the 4x4 complex precoder of
its subband in eight MAC lanes, and delivers one stream to each of four RF chains,
with beam commands and blanked switch windows. The block is one flat level, `smap`,
in ASAP7 at 1474.56 MHz (SS, 0.63 V, 100 C), with 20 SRAM macros and a core_clk
trunk that feeds six regional clock gates.

![Routed design of release 1.3 with the spare groups marked, run r21](runs/smap_spares.png)

The picture shows the routed design of release 1.3 in run r21, whose base
layers are release 1.2's, with its 41 spare-cell groups in red and the eight
revision tie pairs in blue: the layer buffers in two columns on
the west edge, the eight lane SRAMs at the north and south edges of the two lane
groups, the keep-out square and the output FIFOs on the east edge (the SRAMs, which
have no layout in the kit, are left blank with their names). `runs/smap_final.png` is the plain picture of the same
layout.

## Status

Release 1.3 is release 1.2's base layers with a per-chain `MUTE` register (ring
address 0x05) and `ID` 0x5302, made as a metal-only change: the layout that
`make signoff` builds from commit 52a4c7d, signed off in run r21 (one `make
signoff SIGNOFF_FLAGS=--record` from a fresh clone: release 1.2's base rebuilt,
the change made on it, SIGNOFF PASS and every own step passing) and run r22
(`--release`, SIGNOFF PASS). The base's RTL, testbench, constraints and flow stay those of
release 1.2 (commit ce883ac, runs r17 and r18), and `make` still rebuilds its
final layout byte for byte. The change stands as patches in `eco/mute/`, which
make applies to a copy of the tree, and as the edit list
`flow/metal_edits/mute.txt`, which uses 28 spare flops and 86 spare gates; its
sign-off configuration is `signoff/smap_mute.toml` (specification, section
14.11; integration notes, section 10.2). Releases 1.1 and 1.0 are given in the
release document, "delphos-smap releases". Every figure in the table comes from
the run it names; all timing and power rest on the typical-only SRAM views and
are estimates.

| Item | Target | 1.2 measured (r17) | 1.3 measured (r21) |
|---|---|---|---|
| Sign-off command, every check | SIGNOFF PASS | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed |
| Release bars of the sign-off command | SIGNOFF PASS with `--release` | SIGNOFF PASS, 29 passed (r18) | SIGNOFF PASS, 30 passed (r22) |
| Own steps of `make signoff` | all pass | 22 of 22 | 13 of 13, with 14 checks on the change's layout |
| Workload power, typical corner | 160 mW or less | 139.33 mW | 139.23 mW |
| Power by class: macro / sequential / combinational / clock | | 86.5 / 24.2 / 19.0 / 9.7 mW | 86.5 / 24.2 / 18.9 / 9.7 mW |
| Cells after synthesis | 65,884 planned | 66,361 | 66,361 in the base layers; 66,654 for the patched copy |
| Placed cells of the final layout, taps, fill and macros aside (the sign-off command's `placed_cells`) | about 78,000 instances | 83,405, of which 992 spares | 83,405, of which 992 spares, 114 in use |
| Die area | 31,135 um2 or less | 31,131 um2 | 31,131 um2 |
| Throughput, `msc_per_s` | 710 or more | 737.31 | 737.31 |
| Setup slack, func SS | not negative | +13.6 ps | +13.6 ps |
| Hold slack, func FF | not negative | +6.3 ps | +6.3 ps |
| core_clk insertion delay, SS / FF, memory pins included | 380 ps or less | 303.8 / 181.8 ps | 303.8 / 181.8 ps |
| core_clk skew, SS / FF, memory pins included | 60 ps or less | 36.0 / 21.9 ps | 35.4 / 21.9 ps |
| Regional gates, flops behind them | six, 85% | six, 95.2% | six, 95.1% |
| Worst enable slack, regional gates: setup SS / hold SS / setup FF / hold FF | not negative | +233.7 / +251.9 / +421.7 / +134.2 ps | +233.6 / +252.2 / +421.7 / +134.4 ps |
| Worst enable slack, memory gates, same order | not negative | +283.3 / +128.3 / +472.2 / +61.7 ps | +282.8 / +128.3 / +472.0 / +61.6 ps |
| Worst enable slack, staging slot gates, same order | not negative | +1,247.0 / +361.5 / +1,814.9 / +183.7 ps | +1,246.9 / +361.5 / +1,814.9 / +183.7 ps |
| Coefficient read to FIFO write | 10 cycles or less | 9 | 9 |
| SLVT share | 25% or less | 11.7% | 11.7% (no cell changed) |
| Static IR drop, worst rail | 3% per rail | 1.39% | 1.39% |
| Router and DRC violations | none | 0 and 0 | 0 and 0 |
| Coverage, mutants | the command's bars | pass | pass, on the patched copy |
| Region and memory gate checks on the RTL | all runs pass | 12 of 12 each | 12 of 12 each, on the patched copy |
| Equivalence, final netlist with the synthesized netlist and the RTL | proved | proved, spares in | proved, with the new registers paired by `eco/mute/registers.txt` (see below) |
| Reset pins reach only their synchronizers, func mode | proved | proved | proved |
| Hand-off views read back | all pass | pass, with the budgets' input driver | pass, with the budgets' input driver |
| Spare-cell groups and their state (`make check-spares`, `make mute-spares`) | about 1% of cell area | 41 groups, 984 cells and 8 revision spares | 86 gates and 28 flops in use, the rest in their base state |
| Largest distance, register to nearest group | 30 um or less | 28.0 um | 28.0 um |
| Metal-only change: cells added / removed / resized / moved (frozen check and goals) | 0 / 0 / 0 / 0 | trial: 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 |
| Metal-only change: nets routed again (frozen check) | the edited nets | trial: 10 | 193 |
| Metal-only bad case, a cell moved | refused | refused by the stage and the frozen check | refused by the stage and the frozen check |
| `MUTE` and `ID` 0x5302 | as specified | not in this release | bench passes on the patched copy and on both netlists |
| CI (`make ci`), fresh clone | all steps pass | 31 of 31 (commit ce883ac) | 33 of 33 in 32 minutes (commit 52a4c7d, record r21) |

The table's own-steps row of 1.3 counts `make signoff`'s steps; one of them,
`make mute-checks`, runs fourteen checks from the patched copy with the change's
layout folder as their build (the four-state reset check, the region and memory
gate benches, the routed trunk reports, the spare check, the scan shift
simulation, equivalence with the RTL and its bad case, the reset bypass proof,
the views and their read-back, the pictures, the worst paths and leakage). The
checks of release 1.2's own final layout (its views, scan, equivalence, whole
sign-off and the trial's sign-off) are not repeated on the base; they stand in
run r17, and the same checks run on the change's layout.

Equivalence has three parts. The sign-off command's equivalence check proves
the final netlist equal to the patched copy's synthesized netlist, whose 28 new
registers take the names of the spare flops that hold them. Its RTL check
proves the rest and rests the registers of the lanes' complex products, and
what the 20 new core_clk registers feed, on 20,000 random cycles, as its note
says and `[[retimed]]` lists them. The project's own check (`make equiv-eco`, run
in the copy) proves it in two jobs: the patched copy's synthesized netlist
equal to the patched RTL, and the final netlist equal to that netlist, gate for
gate, with registers free; one job against the RTL had not ended after 30
minutes, since the final netlist keeps release 1.2's synthesis (run r20).

The 28 new registers are not in the scan chains, and the ring_clk domain has 4
spare flops left. Four mutants survive the patched bench, all in release 1.2's
logic, and no mutant draw of the command reached the new logic; eleven
hand-made faults of it each fail the bench (verification report, section 5).
Setup slack fell from +34.6 to +13.6 ps with release 1.2; its netlist placed
and clocked with and without the spare groups gives the same slack (+4.0 ps at
placement, +13.45 and +13.21 ps after the tree, run r19), so the spares do not
cause it, and its cause is still open. These and the other
limitations are listed in the verification document and in the integration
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
| `make ci` | sign-off lock, design, bench, coverage and mutant checks, the region checks, the four-state reset check, the flow through routing, the ECO stage and GDS, the early sign-off, the floorplan, SLVT, routed, trunk and spare checks, the flag case of the stage stamps, the scan shift simulation, equivalence, the reset bypass proof, the hand-off views, the metal-only ECO trial and its bad case, and release 1.3's metal-only stage and patched bench |
| `make signoff` | on a full rebuild, release 1.2's base, then release 1.3's metal-only change on it, the project's checks on the change's layout and the whole sign-off of it (45 minutes in run r08, 55 in run r15, 80 in run r17); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars in a run of its own |
| `make eco-copy`, `make eco-synth` | the tree with the patches of `eco/mute/` applied, under `build/eco/mute/`, and its synthesis with the new registers named by `eco/mute/registers.txt` |
| `make mute-layout`, `make mute-checks`, `make mute-signoff` | release 1.3: the edit list on the base's final routed database with its GDS, laid out as the build folder `build/mute/`; the project's checks on it from the copy; its sign-off with `signoff/smap_mute.toml` |
| `make mute-eco`, `make mute-bench`, `make mute-spares-cases` | what CI runs of the change (the stage, and lock, design and bench of the patched copy), and the bad case of the spare check on the change's result |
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
| `signoff/` | sign-off configuration of the block and its shared settings, the metal-only trial's and release 1.3's configurations, locked limits, pending list |
| `eco/` | release 1.3's change as patches on the RTL, bench, model and constraints, its register map, and the make rules and scripts that apply and check it |
| `runs/` | run table, run records, report excerpts and layout pictures |
| `tests/cases/` | inputs written for the project's own checks |
