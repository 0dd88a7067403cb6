.. ============================================================================
.. release.rst
.. Releases 2.3 to 1.0 of smap for chip integration
.. ============================================================================

========================
delphos-smap releases
========================

Release 2.3
===========

Release 2.3 is a full-mask revision with release 2.2's function, register map
and ``ID`` (0x5303). The immediate chain mute of release 2.2, made there in
metal from spare cells, is written into the RTL as ordinary registers, and
every flop of the block is on a scan chain, the 286 flops of the 143
synchronizers and reset synchronizers among them (specification, sections 10
and 14.14). core_clk runs at 626.00 ps, and the footprint, the goals and the
locked limits are release 2.1's.

The layout is that of ``make signoff`` at commit fe96ab2, which builds it from
the RTL. Run r40, one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh
clone with an empty build folder, gave SIGNOFF PASS with 28 checks passed and
every own step passing, and wrote ``runs/signoff.csv``. Run r41, the release
run of the sign-off command on the same build, gave SIGNOFF PASS with 29 checks
passed and every figure equal to the record. ``make ci`` passed its 55 steps in
a fresh clone of commit 194198e, which records those runs, in 11.1 minutes
alone on the machine (run r42), and the neutral metal-only trial's whole
sign-off on the same layout gave SIGNOFF PASS with 30 checks passed (run r43).
Runs r38 and r39 came before.
``signoff/pending`` is empty. All timing and power rest on the typical-only
SRAM views and are estimates.

===============================================  =================  ==========================
Target                                           Limit              Release 2.3 (r40, r41)
===============================================  =================  ==========================
core_clk, functional mode                        626.00 ps          626.00 ps
Die area                                         28,800 um2         28,740 um2
Footprint against release 2.0                    the same           identical (504 pins, 27
                                                                    sites per net)
Flops on the scan chains                         every flop         16,891 in 16 chains, the
                                                                    286 synchronizer flops
                                                                    among them
Workload power, typical corner                   160 mW or less     149.38 mW
Setup slack, both modes, SS and FF               not negative       +19.5 ps (func SS)
Hold slack, both modes, SS and FF                not negative       +6.5 ps (func FF)
core_clk insertion delay, SS / FF                380 ps or less     301.0 / 178.2 ps
core_clk skew, SS / FF, memory pins included     60 ps or less      32.3 / 19.4 ps
Flops behind the six regional gates              85% or more        95.4%
Gate enable slack, every gate, SS and FF         not negative       +61.6 ps worst (memory,
                                                                    hold at FF)
Coefficient read to FIFO write                   10 cycles or less  9, fixed
SLVT share                                       25% or less        12.3%
Static drop, VDD / VSS                           3% per rail        2.00% / 1.54%
Throughput                                       790 Msc/s or more  796.11 Msc/s
Router and DRC violations                        none               0 and 0
Spare cells, share of standard-cell area         about 1%           0.93% (37 groups)
===============================================  =================  ==========================

Changes from release 2.2 that a chip team sees:

- Every mask is new. The LEF outline, pin names, layers and shapes and the 27
  bump sites per net are release 2.0's, item by item.
- ``ID`` still reads 0x5303, since the programming model is release 2.2's, so
  software cannot tell releases 2.2 and 2.3 apart by ``ID``. The chip's own
  records must tell which release it holds.
- The scan chains hold every flop: 904 or 903 flops on each core_clk chain,
  1,977, 1,976 and 1,976 on the fh_clk chains and 119 on the ring_clk chain.
  The tester's patterns must be generated again. The reset pins must be high
  in every shift cycle, and each capture cycle pulses the clock of one domain
  only (interface specification, section 9; integration notes, section 5).
- Every spare cell is free, and ring_clk keeps 12 spare flops, the ECO class.
- At 1474.56 MHz the block has +67.4 ps of setup at SS and about 143.6 mW of
  workload power by the project's own scripts (run r40; integration notes,
  section 1.2).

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
  staging slot's gated load, is never reached with ``scan_en`` low.
- The credit loop run's bad case (a loop of 19 cycles, 692.79) fails it, but
  no whole-cycle loop lands between 700 and 710 at 626.00 ps, so no run shows
  a design that the old bar of 700 passed.
- The interface specification's bounds from the sampling of a set header to
  its take (4 fh_clk cycles) and from the last layer beat to the east port (8
  fh_clk and 26 core_clk cycles) are worked out from the RTL's registers and
  synchronizers; no test measures them.
- The routed check loads SS and FF together, so its port budgets read up to
  1.2 ps apart from the sign-off command's (hold at an ``ingress_data`` port,
  +5.3 against +6.5 ps), and its hold repair works from that view.
- The figures at 1474.56 MHz come from the project's own scripts, and the
  throughput at 1474.56 MHz was not measured on release 2.3's RTL.
- Timing and power rest on the typical-only SRAM views and are estimates.

Release 2.2
===========

Release 2.2 is release 2.1's base layers with an immediate chain mute made in
metal, for the radio unit's power amplifier protection. Bits 7:4 of ``MUTE``
mute chain ``c`` (bit 4 + c) from the first word after the write reaches the
core side, without waiting for a set header, and a clear brings the true
samples back in the same way (interface specification, sections 3.5 and
5.5). ``ID`` reads 0x5303. Everything else is release 2.1's: core_clk at
626.00 ps, the footprint of release 2.0, the goals and the locked limits.

The change stands as patches on release 2.1's RTL, testbench and model
(``eco/immediate/``) and as the edit list ``flow/metal_edits/immediate.txt``
of the metal-only ECO stage, which builds it from 40 spare gates, 12 spare
flops and the partner tie of revision bit 0 (specification, section 14.13).
The layout is that of ``make signoff`` at commit 272fe63, which rebuilds
release 2.1's base layers, holds them to their recorded sums and applies the
change. Run r31, one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh
clone with an empty build folder, gave SIGNOFF PASS with 28 checks passed and
every own step passing, and wrote ``runs/signoff.csv``. Run r32, the release
run of the sign-off command on the same build, gave SIGNOFF PASS with 30
checks passed and every figure equal to the record. ``make ci`` passed 65 of
65 steps in a fresh clone of commit d221639, which adds the four-state check
of the core copy, in 36.2 minutes alone on the machine (run r33). Run r30 was
the first look. ``signoff/pending`` is empty. All timing and power rest on the
typical-only SRAM views and are estimates.

After the release, CI runs its steps by the cores that each uses and by
remaining path, and the hand-off views run their sessions side by side. Run
r35 passed the same 65 steps in 14.7 minutes from commit 4ccf050, and run
r36, ``make signoff`` from commit 43d312a, gave SIGNOFF PASS with every
figure equal to r31's. The release, its layout and its sign-off figures are
unchanged.

===============================================  =================  ==========================
Target                                           Limit              Release 2.2 (r31, r32)
===============================================  =================  ==========================
core_clk, functional mode                        626.00 ps          626.00 ps
Die area                                         28,800 um2         28,740 um2
Footprint against release 2.0                    the same           identical (504 pins, 27
                                                                    sites per net)
Immediate mute at the east port after byte 3     1 us or less       87 ns or less by the
                                                                    specification, 22.7 ns at
                                                                    most in the bench
Base cells added, removed, resized, moved        none               none; one revision tie
                                                                    brought into use
Workload power, typical corner                   160 mW or less     149.48 mW
Setup slack, both modes, SS and FF               not negative       +12.0 ps (func SS)
Hold slack, both modes, SS and FF                not negative       +6.4 ps (func FF)
core_clk insertion delay, SS / FF                380 ps or less     311.9 / 182.4 ps
core_clk skew, SS / FF, memory pins included     60 ps or less      32.7 / 17.0 ps
Flops behind the six regional gates              85% or more        95.4%
SLVT share                                       25% or less        11.9%
Static drop, VDD / VSS                           3% per rail        2.00% / 1.54%
Throughput                                       790 Msc/s or more  796.11 Msc/s
Router and DRC violations                        none               0 and 0
===============================================  =================  ==========================

Changes from release 2.1 that a chip team sees:

- ``MUTE`` bits 7:4 mute chain ``c`` (bit 4 + c) at once, and read back;
  bits 15:8 read 0. The last sample with the old value leaves the east port
  at most 87 ns after byte 3 of the write. A ring reset clears the bits, and a
  core or fh reset keeps them (interface specification, sections 3.5 and
  5.5; integration notes, section 7).
- ``ID`` reads 0x5303, so software can tell release 2.2 from releases 2.0
  and 2.1, which both read 0x5302.
- Only M1 to M7 and the vias between them differ from release 2.1. The base
  layers, M8, M9 and the power grid, the LEF, the pins and the bump sites are
  release 2.1's.
- Scan chains 11 and 15 are 4 and 8 flops shorter, since the 12 new registers
  are spare flops taken out of their chains. ring_clk keeps 4 spare flops for
  a later metal-only change (integration notes, section 10.3).

Open or limited in release 2.2:

- The 12 registers of the immediate mute are spare flops taken out of their
  chains, so they are not scanned, and the ring_clk domain keeps 4 spare
  flops, below the ECO class of 12 (integration notes, section 10.3).
- Equivalence of the final netlist with the patched RTL is proved in two
  jobs. The direct proof with the register map ended undecided at its budget
  after 2,626 s (575 compare points rest on registers without a partner). The
  map guides the proof and does not check the pairing: two registers swapped
  in it would still pass.
- At the ports the specification's bounds leave a window of 4 core_clk
  cycles for the first muted word, so the patched testbench does not see a
  mute 1 or 3 cycles late. The immediate mute bench checks the exact rule by
  probing the core copy and the mask stage, on the RTL only.
- The sign-off command's mutant draw put no mutant in the new logic; the two
  planted designs of the immediate mute bench and the broken designs of the
  verification report stand in for it.
- The locked bench size allows twelve runs, so the run ``late`` became
  ``immediate``, which plays the ``late`` scenario with the same seed before the
  immediate mute's part.
- The 286 flops of the synchronizers and reset synchronizers are on no scan
  chain, as in every release before 2.3.
- The RTL benches ran core_clk at release 2.0's 678.17 ps, with the region
  checker's fh bounds worked out for that period, and the credit loop run
  failed only below 700 million subcarriers per second.
- Release 2.1's open items stand for release 2.2, since its base layers are
  release 2.1's.

Release 2.1
===========

Release 2.1 is the 1597.44 MHz speed grade of release 2.0: core_clk at 626.00
ps (13 x 122.88 MHz) in the functional mode, on release 2.0's die of 207.09 x
138.78 um (28,740 um2), with its outline, pin shapes and bump sites, so that it
is a drop-in for release 2.0 (integration notes, section 1.2). Its function,
register map (``ID`` 0x5302), testbench and model are release 2.0's. Every
mask is new, since the lanes' complex product is cut into 16x4 part products
with the complex sums in the accumulator, at the same latency of 9 cycles
(specification, section 3.5). The ring node now follows the frame position
through a ring reset, so that a frame that straddles the release is dropped to
its end (interface specification, sections 3.4 and 7.1).

The layout is that of ``make signoff`` at commit 4c6b775. Run r28, one ``make
signoff SIGNOFF_FLAGS=--record`` from a fresh clone with an empty build folder,
gave SIGNOFF PASS with every own step passing, and wrote ``runs/signoff.csv``. Run r29, the release run of
the sign-off command on the same build, gave SIGNOFF PASS with 29 checks
passed and every figure equal to the record. ``make ci`` passed 49 of 49
steps in fresh clones of commits eae5d2b and d5b000c, the same flow with the
lane record bench added, the second in 58 minutes alone on the machine. Release
2.0's RTL at the new period (run r26) and the cut against a control (run r27)
came before. ``signoff/pending`` is empty. All timing and power rest on the
typical-only SRAM views and are estimates.

===============================================  =================  ==========================
Target                                           Limit              Release 2.1 (r28, r29)
===============================================  =================  ==========================
core_clk, functional mode                        626.00 ps          626.00 ps
Die area                                         28,800 um2         28,740 um2
Footprint against release 2.0                    the same           identical (504 pins, 27
                                                                    sites per net)
Workload power, typical corner                   160 mW or less     149.47 mW
Setup slack, both modes, SS and FF               not negative       +12.0 ps (func SS)
Hold slack, both modes, SS and FF                not negative       +6.4 ps (func FF)
core_clk insertion delay, SS / FF                380 ps or less     311.8 / 182.5 ps
core_clk skew, SS / FF, memory pins included     60 ps or less      32.7 / 17.1 ps
Flops behind the six regional gates              85% or more        95.4%
Gate enable slack, every gate, SS and FF         not negative       +52.8 ps worst (memory,
                                                                    hold at FF)
Coefficient read to FIFO write                   10 cycles or less  9, fixed
SLVT share                                       25% or less        11.9%
Static drop, VDD / VSS                           3% per rail        2.00% / 1.54%
Throughput                                       790 Msc/s or more  796.11 Msc/s
Router and DRC violations                        none               0 and 0
Spare cells, share of standard-cell area         about 1%           0.88% (35 groups)
===============================================  =================  ==========================

Changes from release 2.0 that a chip team sees:

- core_clk may run at 1597.44 MHz. At 1474.56 MHz the same block has +58.8 ps
  of setup at SS and about 143.7 mW of workload power by the project's own
  scripts (run r28; integration notes, section 1.2).
- The footprint is release 2.0's: LEF outline, pin names, layers and shapes
  and the 27 bump sites per net are identical, item by item.
- The timing views and the functional SDC are written at 626.00 ps.
- A ring frame that starts while ``ring_rst_n`` is low and ends after it is
  dropped to its end. The ring master must send three idle bytes after
  power-up before its first frame.
- Every mask is new, and ``ID`` still reads 0x5302, as in release 2.0.
  Software cannot tell releases 2.0 and 2.1 apart by ``ID``. Their register
  maps are the same. What differs is the speed grade and the ring framing
  through a ring reset: release 2.0 can read a frame that straddles the
  release of ``ring_rst_n`` from its middle, and release 2.1 drops it to its
  end and needs three idle bytes after power-up. A ring master that serves
  both must send those idle bytes and must not start a frame during a ring
  reset. The chip's own records must tell which release it holds.

Open or limited in release 2.1:

- Setup slack at 1597.44 MHz is +12.0 ps, below release 2.0's +15.6 ps, and
  routed slack moved by about 20 ps between two placements of the same RTL.
- The lane groups place at 79.6% and 79.5% of their rows, against the
  floorplan check's 80%. The floorplan check's macro side rule now allows a
  memory's cells to centre within a tenth of its extent of its middle, since
  the carrier 1 lane memories failed the strict rule by 0.5 and 0.8 um in
  run r27; a mirrored memory still fails it.
- The spare share is 0.88% of the standard-cell area against the plan's
  "about 1%".
- Five mutants of the sign-off command's draw survive: the four of release
  2.0, and a new draw, bit 48 of lane 1's shadow record written as 0 by an
  odd record's first-half load. The next cycle's load writes the bit again
  before the shadow is used, so no output shows it; the lane record bench
  passes on it and fails on a form that holds the bit (verification report,
  section 7).
  One branch, the implicit else of a staging slot's gated load, is never
  reached with ``scan_en`` low.
- Equivalence proves 2.1's netlist against 2.1's RTL only. The lanes of 2.0
  and 2.1 do not pair register by register, and the product bench and the
  locked bench stand for the comparison with 2.0's function.
- The figures at 1474.56 MHz come from the project's own scripts. The power
  script's raw figure is 29% above the sign-off command's at 1597.44 MHz,
  almost all in combinational logic, so its figures are calibrated by class
  against that run.
- CI took 58 minutes alone on the machine against release 2.0's 34, with
  its steps one after another. The added steps (the region and memory gate
  faults, three benches with their faults, the footprint and slower grade
  checks) accounted for about 8 of them; the rest of the increase was not
  broken down by step. From release 2.2 the steps run side by side (run
  r33).
- Timing and power rest on the typical-only SRAM views and are estimates.

Release 2.0's open items of the ring frame across a ring reset and of the
region and memory gate faults outside sign-off and CI are closed: the
interface specification states the frame's outcome, the ring node follows
the framing through the reset, and both fault sets run in ``make signoff`` and
in CI.

Release 2.0
===========

Release 2.0 is a full-mask revision of the block on a smaller outline: a die of
207.09 x 138.78 um (28,740 um2), against 215.514 x 144.450 um (31,131 um2) for
releases 1.0 to 1.3, at the same 1.5:1 aspect, with the monitor and sensor
keep-out kept at its 21.33 um square (specification, section 8). Its function
is release 1.3's: the ``MUTE`` register at ring address 0x05 and ``ID``
0x5302, now written into the RTL as ordinary registers with their resets and
in the scan chains (specification, section 14.12). The testbench and model are
release 1.3's.

The layout is that of ``make signoff`` at commit 29f29ac. Run r24, one ``make
signoff SIGNOFF_FLAGS=--record`` from a fresh clone with an empty build folder,
gave SIGNOFF PASS with every own step passing, and wrote ``runs/signoff.csv``.
Run r25, the release run of the sign-off command on the same build, gave
SIGNOFF PASS with 29 checks passed and every figure equal to the record.
``make ci`` passed 36 of 36 steps on the same commit in another fresh clone.
Two floorplans were placed and routed in run r23 and the first was kept.
``signoff/pending`` is empty. All timing and power rest on the
typical-only SRAM views and are estimates.

===============================================  =================  ==========================
Target                                           Limit              Release 2.0 (r24, r25)
===============================================  =================  ==========================
Die area                                         28,800 um2         28,740 um2
Workload power, typical corner                   160 mW or less     139.19 mW
Setup slack, both modes, SS and FF               not negative       +15.6 ps (func SS)
Hold slack, both modes, SS and FF                not negative       +5.6 ps (func FF)
core_clk insertion delay, SS / FF                380 ps or less     297.3 / 176.9 ps
core_clk skew, SS / FF, memory pins included     60 ps or less      35.3 / 23.1 ps
Flops behind the six regional gates              85% or more        95.1%
Gate enable slack, every gate, SS and FF         not negative       +58.3 ps worst (memory,
                                                                    hold at FF)
SLVT share                                       25% or less        10.7%
Static drop, VDD / VSS                           3% per rail        1.94% / 1.49%
Throughput                                       710 Msc/s or more  737.31 Msc/s
Router and DRC violations                        none               0 and 0
Spare cells, share of standard-cell area         about 1%           0.86% (33 groups)
===============================================  =================  ==========================

Changes from release 1.3 that a chip team sees:

- A new footprint: LEF outline, pin positions and the 27 bump sites per net
  differ from 1.x (integration notes, sections 1.1 and 4). Release 2.0 is not
  a drop-in replacement for the 1.x footprint.
- Every mask is new. The 28 mute registers, unscanned in release 1.3, are in
  the scan chains, and the chains hold every functional flop again.
- The ring_clk domain has its full ECO class of 12 spare flops again.
- ``ID`` still reads 0x5302, since the programming model is release 1.3's.

Release 1.3
===========

Release 1.3 is release 1.2's base layers with the chain mute of the interface
specification (sections 5.4 and 7.2) made in metal alone. The ``MUTE``
register at ring address 0x05 silences a chain's samples of both carriers for
whole symbols, latched with the set header like the other registers, and
``ID`` reads 0x5302 (``REVISION`` 0x02). Everything else that the ports show
is release 1.2's.

The layout is that of ``make signoff`` at commit 52a4c7d (runs r21 and r22): release 1.2's base,
rebuilt by the flow equal byte for byte to the layout of commit ce883ac, and
the edit list ``flow/metal_edits/mute.txt`` run on its final routed database
by the metal-only ECO stage (specification, section 14.11; integration notes,
section 10.2). The RTL, bench, model and constraint changes stand as patches in
``eco/mute/``. The change uses 28 spare flops and 86 spare gates, routes 193
nets again and adds, removes, resizes and moves no cell. Run r21, one ``make
signoff SIGNOFF_FLAGS=--record`` from a fresh clone of that commit, gave
SIGNOFF PASS on the change's configuration ``signoff/smap_mute.toml`` with
every own step passing, and wrote ``runs/signoff.csv``. Run r22, the release
run of the sign-off command on the same build, gave SIGNOFF PASS with 30 checks
passed and every figure equal to the record. ``make ci`` passed 33 of 33 steps
on the same commit in another fresh clone. ``signoff/pending`` is empty. All timing and power rest on the typical-only SRAM views and are
estimates.

===============================================  =================  ==========================
Target                                           Limit              Release 1.3 (r21, r22)
===============================================  =================  ==========================
Workload power, typical corner                   160 mW or less     139.23 mW
Setup slack, both modes, SS and FF               not negative       +13.6 ps (func SS)
Hold slack, both modes, SS and FF                not negative       +6.3 ps (func FF)
core_clk insertion delay, SS / FF                380 ps or less     303.8 / 181.8 ps
core_clk skew, SS / FF, memory pins included     60 ps or less      35.4 / 21.9 ps
Flops behind the six regional gates              85% or more        95.1%
Gate enable slack, every gate, SS and FF         not negative       +61.6 ps worst (memory,
                                                                    hold at FF)
SLVT share                                       25% or less        11.7%
Static drop, worse rail                          3%                 1.39%
Throughput                                       710 Msc/s or more  737.31 Msc/s
Die area                                         31,135 um2         31,131 um2
Router and DRC violations                        none               0 and 0
Cells added, removed, resized, moved             0 each             0, 0, 0, 0
===============================================  =================  ==========================

Changes from release 1.2 that a chip team sees:

- The ``MUTE`` register and ``ID`` 0x5302 (interface specification,
  section 7.2). A ring master may read ``ID`` to tell the releases apart.
- The masks of M1 to M7 and of the vias V1 to V6 differ from release 1.2's;
  every layer below them, and M8 and M9, are release 1.2's.
- Scan chains 10, 11, 14 and 15 are 8, 8, 4 and 8 flops shorter, and the 28
  new registers are not scanned.
- The hand-off views are those of the change's layout, built by
  ``make mute-checks``.

Release 1.2
===========

Release 1.2 is the layout that the flow builds from commit ce883ac. It makes
the block ready for a metal-only change, with the function and every target of
release 1.1 held (specification, section 14):

- 41 spare-cell groups in the base layers, each of 17 gates (a hold-fix delay
  cell among them), 4 scan flops and 3 tie cells, fixed and kept from placement
  on, denser where the logic is denser, in every regional gate's area and in
  the fh_clk and ring_clk areas, no register more than 28.0 um from a group;
  984 cells in 135.4 um2, 1.07% of the standard-cell area. The spare flops are
  clocked from a leaf of their area and stitched into its chains; the gates'
  inputs and the flops' data pins are tied and the gates' outputs open.
- The ID register's low byte is the revision field ``REVISION``, each bit
  driven by its own fixed tie cell beside a spare tie cell of the other value,
  so that metal alone can set any value. The register still reads 0x5301.
- A metal-only ECO stage (``make metal-eco``) that starts from a release's
  final routed database and a committed list of edits, shown on a neutral
  trial that is never released, and judged by the sign-off command's frozen
  check (integration notes, section 10).
- The stage stamps hash each stage's kept and fixed flags as well as its DEF.

Run r17, one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of
that commit with an empty build folder, gave SIGNOFF PASS with 28 checks
passed and 22 of 22 own steps, the neutral trial's sign-off among them, and wrote
``runs/signoff.csv``. Run r18, the release run of the sign-off command on the
same build, gave SIGNOFF PASS with 29 checks passed. ``signoff/pending``
is empty. All timing and power rest on the typical-only SRAM views and are
estimates.

===============================================  =================  ==========================
Target                                           Limit              Release 1.2 (r17, r18)
===============================================  =================  ==========================
Workload power, typical corner                   160 mW or less     139.33 mW
Setup slack, both modes, SS and FF               not negative       +13.6 ps (func SS)
Hold slack, both modes, SS and FF                not negative       +6.3 ps (func FF)
core_clk insertion delay, SS / FF                380 ps or less     303.8 / 181.8 ps
core_clk skew, SS / FF, memory pins included     60 ps or less      36.0 / 21.9 ps
Flops behind the six regional gates              85% or more        95.2%
Gate enable slack, every gate, SS and FF         not negative       +61.7 ps worst (memory,
                                                                    hold at FF)
Coefficient read to FIFO write                   10 cycles or less  9
SLVT share                                       25% or less        11.7%
Static drop, worse rail                          3%                 1.39%
Throughput                                       710 Msc/s or more  737.31 Msc/s
Die area                                         31,135 um2         31,131 um2
Router and DRC violations                        none               0 and 0
Coverage and mutants                             the command's      pass
Spare cells, share of standard-cell area         about 1%           1.07%
Largest distance, register to nearest group      30 um or less      28.0 um
Metal-only trial, frozen check                   base layers kept   0 / 0 / 0 / 0, 10 nets
                                                                    routed again
===============================================  =================  ==========================

Changes from release 1.1 that a chip team sees:

- The netlist carries 992 spare cells (``spare_*``) and their tie nets, and
  the eight revision tie cells; the chip's flow must keep them (integration
  notes, section 10).
- A metal-only fix to this release is made by the procedure of the
  integration notes, section 10.1, from this release's database.
- The ID register's low byte is named ``REVISION`` (interface specification,
  section 7.2); its value is unchanged.

Release 1.1
===========

Release 1.1 is the layout that the flow builds from commit 3591df0. It lowers
the workload power at the typical corner from 226.4 mW to 140.05 mW, against a
goal of 160 mW, with every target of release 1.0 held. A clock gate stands in
front of each of the 32 SRAM clock pins and of each of the 18 ingress staging
slots (specification, sections 7.6, 7.7 and 9.1). The ports, the interface and
the cycle tables are unchanged; the hand-off views are those of release 1.0's
section 2, built the same way.

Of the 86.3 mW saved, 85.1 mW is clock pin energy of the kit's macro views,
which charge every clock edge whatever the enables do. A compiled SRAM whose
clock energy follows its enables would save less.

Run r15, one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of
that commit with an empty build folder, gave SIGNOFF PASS with 28 checks
passed and 19 of 19 own steps, and wrote ``runs/signoff.csv``. Run r16, the
release run of the sign-off command on the same build, gave SIGNOFF PASS with
29 checks passed and every figure equal to the record. ``signoff/pending`` is
empty. All timing and power rest on the typical-only SRAM views and are
estimates.

===============================================  =================  ==========================
Target                                           Limit              Release 1.1 (r15, r16)
===============================================  =================  ==========================
Workload power, typical corner                   160 mW or less     140.05 mW
Setup slack, both modes, SS and FF               not negative       +34.6 ps (func SS)
Hold slack, both modes, SS and FF                not negative       +5.9 ps (func FF)
core_clk insertion delay, SS / FF                380 ps or less     298.9 / 174.3 ps
core_clk skew, SS / FF, memory pins included     60 ps or less      42.2 / 24.6 ps
Flops behind the six regional gates              85% or more        95.2%
Gate enable slack, every gate, SS and FF         not negative       pass
Coefficient read to FIFO write                   10 cycles or less  9
SLVT share                                       25% or less        11.3%
Static drop, worse rail                          3%                 1.39%
Throughput                                       710 Msc/s or more  737.31 Msc/s
Die area                                         31,135 um2         31,131 um2
Router and DRC violations                        none               0 and 0
Coverage and mutants                             the command's      pass
===============================================  =================  ==========================

Changes from release 1.0 that a chip team sees:

- Each memory clock pin is clocked through its own gate, hung near the pin;
  the integration notes (section 3) give the pins' latency.
- The functional SDC gives the paths from the three reset pins to the
  registers' data pins a false path, since with ``test_mode`` low they reach
  the logic only through their synchronizers; ``make reset-bypass`` proves it
  on the final netlist.
- The timing models ask up to 8.5 ps more hold at ``ring_in[0]`` and
  ``ring_in[1]`` than OpenSTA's timing of the block (integration notes,
  section 9.2). The chip keeps 4 ps of hold margin on the west and south
  inputs as before.


Releases 1.0 and 1.1 in the README's terms
==========================================

The README keeps the last two releases. Until release 1.3 it also gave the
figures of releases 1.0 and 1.1, which the table keeps. Release 1.2's column
left the README with release 2.0; it stands in the README of commit 3c10794,
and release 1.2's section above gives its targets. Release 1.3's column left
the README with release 2.1; it stands in the README of commit 6db40dc, and
release 1.3's section above gives its targets.

=============================================  =====================  ==============================  ==============================
Item                                           Target                 1.0 (r08)                       1.1 (r15)
=============================================  =====================  ==============================  ==============================
Sign-off command, every check                  SIGNOFF PASS           SIGNOFF PASS, 28 passed         SIGNOFF PASS, 28 passed
Release bars of the sign-off command           SIGNOFF PASS with      SIGNOFF PASS, 29 passed (r09)   SIGNOFF PASS, 29 passed (r16)
                                               ``--release``
Own scripts of ``make signoff``                all pass               15 of 15                        19 of 19
Workload power, typical corner                 160 mW or less         226.4 mW                        140.05 mW
Power by class: macro / sequential /                                  171.5 / 25.3 / 18.7 / 10.6 mW   86.5 / 24.7 / 19.4 / 9.5 mW
combinational / clock
Standard cell leakage, TT / SS                 reported               0.18 mW at TT                   0.21 / 1.59 mW
Cells after synthesis                          65,884 planned         65,898                          66,714
Placed cells, taps, fill and macros aside      about 78,000           78,582                          82,809
Die area                                       31,135 um2 or less     31,131 um2                      31,131 um2
Throughput, ``msc_per_s``                      710 or more            737.31                          737.31
Setup slack, func SS                           not negative           +15.6 ps                        +34.6 ps
Hold slack, func FF                            not negative           +6.3 ps                         +5.9 ps
core_clk insertion delay, SS / FF              380 ps or less         280.0 / 163.6 ps                298.9 / 174.3 ps
core_clk skew, SS / FF                         60 ps or less          25.7 / 18.6 ps (registers       42.2 / 24.6 ps
                                                                      only)
Regional gates, flops behind them              six, 85%               six, 95.2%                      six, 95.2%
Worst enable slack, regional gates: setup SS   not negative           +248.6 / +246.9 / +439.2 /      +240.5 / +237.2 / +423.5 /
/ hold SS / setup FF / hold FF                                        +128.3 ps                       +124.0 ps
Worst enable slack, memory gates, same order   not negative           no such gates                   +288.9 / +116.2 / +474.7 /
                                                                                                      +56.3 ps
Worst enable slack, staging slot gates, same   not negative           no such gates                   +1,206.2 / +257.6 / +1,793.9 /
order                                                                                                 +135.6 ps
Coefficient read to FIFO write                 10 cycles or less      9                               9
SLVT share                                     25% or less            11.9%                           11.3%
Static IR drop, worst rail                     3% per rail            2.64%                           1.39%
Router and DRC violations                      none                   0 and 0                         0 and 0
Coverage, mutants                              the command's bars     pass                            pass
Region and memory gate checks on the RTL       all runs pass          12 of 12 (regions)              12 of 12 each, 6 planted gate
                                                                                                      faults caught
Equivalence, final netlist and RTL             proved                 proved                          proved; the RTL check rests
                                                                                                      1,487 product points on random
                                                                                                      runs
Reset pins reach only their synchronizers      proved                 not checked                     proved
Hand-off views read back                       all pass               pass                            pass, with the budgets' input
                                                                                                      driver
CI (``make ci``), fresh clone                  all steps pass         pass                            26 of 26 (flow of 3591df0)
=============================================  =====================  ==============================  ==============================

The placed cell counts of both were counted again on the same basis in working
builds of their commits' flows, and the 1.0 enable slacks are the integration
notes' worst region figures of run r08.

Release 1.0
===========

1. Block
========

``smap`` is the downlink hybrid-beamforming stream mapper of the radio unit.
It maps the four layers of two 400 MHz carriers onto four RF chains in eight
MAC lanes, with beam commands and blanked switch windows. It is one flat hard
block in ASAP7, signed off at 1474.56 MHz at the SS corner, with 20 SRAM
macros and a core_clk trunk that feeds six regional clock gates. The die is
215.514 x 144.450 um and the outline is frozen.

Release 1.0 is the layout that the flow builds from commit cbae337. Every
figure below comes from run r08, one ``make signoff`` from a fresh clone
of that commit with an empty build folder, or from run r09, the release
run of the sign-off command on the same build, as the tables state.

2. Hand-off contents
====================

``make views`` builds the hand-off views under ``build/smap/views/``, and
``make check-views`` reads them back. The integration notes, section 9, give
each view with its mode, corner and check. The list is the following.

=========================  ==========================================================
File                       Content
=========================  ==========================================================
``smap.gds``               routed layout with the cells and macros merged
``smap.lef``               abstract with pins and obstructions on M1 to M9
``smap_ss.lib``            timing model, functional mode, SS
``smap_tt.lib``            timing model, functional mode, TT
``smap_ff.lib``            timing model, functional mode, FF
``smap.v``                 final netlist with fill and tap cells
``smap.spef``              parasitics of the final layout, one extraction
``smap_func.sdc``          functional constraints, standing alone
``smap_shift.sdc``         scan shift constraints, standing alone
``trunk_report_ss.txt``    core_clk trunk figures of the final layout at SS
``trunk_report_ff.txt``    core_clk trunk figures of the final layout at FF
=========================  ==========================================================

The views are built files and are not committed. The interface specification,
the specification and the integration notes complete the hand-off.

3. Figures
==========

The table gives each target of the specification with the measured figure, the
run that measured it and the check that judged it. All runs are on the layout
of commit cbae337.

========================================  ==============================  =======================  =====  =========================
Target                                    Specification                   Measured                 Run    Judged by
========================================  ==============================  =======================  =====  =========================
Every sign-off check                      SIGNOFF PASS                    SIGNOFF PASS             r08    sign-off command
Release bars                              SIGNOFF PASS with the release   SIGNOFF PASS, 29 passed  r09    sign-off command
Setup slack, every mode and corner        0 or more                       +15.6 ps (func SS)       r08    sign-off command
Hold slack, every mode and corner         0 or more                       +6.3 ps (func FF)        r08    sign-off command
Setup uncertainty, core / fh / ring       20 / 75 / 300 ps                as specified             r08    sign-off command (sdc)
Hold uncertainty                          8 ps                            as specified             r08    sign-off command (sdc)
core_clk insertion delay, SS / FF         380 ps or less                  280.0 / 163.6 ps         r08    trunk report
core_clk skew, all regions, SS / FF       60 ps or less                   25.7 / 18.6 ps           r08    trunk report
Regional gates on the trunk               six                             six                      r08    trunk report
core_clk flops behind the gates           85% or more                     95.2%                    r08    trunk report
Gate enable slack, SS / FF                0 or more                       +246.9 / +128.3 ps       r08    trunk report
Coefficient read to output FIFO write     10 cycles or less, fixed        9 cycles                 r08    RTL assertions, bench
Sustained throughput                      710 subcarriers per us          737.31                   r08    sign-off command (bench)
SLVT share                                25% or less                     11.9%                    r08    SLVT check
Static IR drop, VDD / VSS                 3% per rail                     2.64% / 2.58%            r08    sign-off command
Die area                                  31,135 um2 or less              31,131 um2               r08    sign-off command (goals)
Starting utilization                      63%, within half a point        62.98%                   r08    floorplan check
Cells after synthesis                     156,000 or fewer                65,898                   r08    sign-off command (size)
Router and DRC violations                 none                            0 and 0                  r08    sign-off command
Coverage, lines / branches                90%                             100% / 100%              r08    sign-off command
Mutants, all / control                    85% / 70%                       90% / 90%                r08    sign-off command
Scan chains                               16, each in one domain          16 pass                  r08    scan shift simulation
Equivalence of the final netlist          proved                          proved                   r08    equivalence check
Hand-off views                            read back                       all checks pass          r08    view check
========================================  ==============================  =======================  =====  =========================

4. Closed and open
==================

The block is signed off: run r08 gave SIGNOFF PASS from a fresh clone with
every own script passing, and ``signoff/pending`` is empty. The release run r09 of the sign-off
command (``--release``) on the same build then gave SIGNOFF PASS with 29
checks passed, the record check among them, so release 1.0 is signed off.
CI passed all 22 steps of ``make ci`` in a fresh clone of commit b9e589f in
25.5 minutes. The commits after cbae337 change documents and run records only,
and every stage's input stamp is that of run r08.

Closed in this release are the frozen outline and its die area goal, the ECO
stage after routing, the stand-alone constraints of both modes with their read
back, the comparison of the timing models with the routed block, the routed
trunk reports among the views, and the region enable checks on the RTL.

Open, and listed in the verification report and the integration notes, are
the five surviving mutants, the two reset crossings taken on their reason, the
untimed scan capture mode and the estimates that rest on the typical-only
SRAM views.

5. Limitations
==============

The release carries the limitations below, which the integration notes,
section 11, also give.

#. The SRAM macros have a typical view only. Every slack, latency, model arc and
   the drop rest on that view, with the macros' cell delays derated by 10%, and
   are estimates.
#. The drop of 3% or less per rail holds only with the 32.4 um pad array of the
   integration notes, section 4.
#. One SPEF stands for every corner, because the kit has one set of extraction
   rules.
#. Scan capture mode is not constrained or timed. The regional enables are
   checked on the RTL by the region bench, not on the netlist.
#. Five mutants survive the design's bench. Two cost power only and are caught by
   the region bench on the RTL, and one lies in logic that no legal input
   reaches (specification, section 3.4). The verification report, section 2,
   gives each with its reason.
#. Two reset crossings of scheme "other" are accepted on their written reason
   and are not verified structurally.
