.. ============================================================================
.. r28_clean_rebuild.rst
.. Clean rebuild and sign-off of release 2.1
.. ============================================================================

================================================
r28: clean rebuild and sign-off of release 2.1
================================================

1. Run
======

One ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
4c6b775 with an empty build folder, from 13:12 to 14:51 (99 minutes), with
``make ci`` running in a second fresh clone for the first 50 minutes of it.
The run built the flow from synthesis to the final layout on release 2.0's
outline and pins at core_clk = 626.00 ps, ran every own check on it, signed
it off with ``signoff/smap.toml`` and wrote ``signoff.csv``, and then made the
neutral metal-only trial on its final routed database and signed the trial's
result off against the frozen base layers. The sign-off command gave SIGNOFF
PASS with 28 checks passed (the record not applicable, since the run writes
it, and frozen, antenna, rebuilt, levels and faults with nothing to judge),
and all 37 own steps passed. The trial's sign-off gave SIGNOFF PASS with 30
checks passed, its frozen check and its record against the figures that the
run had just written among them.

The synthesized netlist and the placed and final DEFs are equal byte for byte
to those of the working build that followed commit 065cb51, which placed the
pins at their release 2.0 shapes.

``excerpts/signoff_r28.txt`` holds the verdict lines of both sign-offs, the
routed trunk reports are ``excerpts/trunk_report_r28_ss.txt`` and
``excerpts/trunk_report_r28_ff.txt``, ``excerpts/worst_paths_r28.txt`` holds
the ten worst paths of each mode, ``excerpts/grade_r28.txt`` the slower
grade's timing and power, and ``excerpts/metal_trial_r28.txt`` the metal-only
stage's report of the trial. ``smap_final.png`` and ``smap_spares.png`` are
this run's pictures, scaled to 800 pixels wide with ImageMagick, and
``smap_congestion.png`` the congestion map of the same placement from the
working build.

2. Changes since run r24
========================

=============================  ==========================================  ============================
Change                         Why                                         Commits
=============================  ==========================================  ============================
locked 2.1 limits, core_clk    the 1597.44 MHz grade                       41f3fa1
at 626.00 ps
ring framing through a ring    a frame across the release was read from    b969b9f
reset, ring frame bench        its middle
lane product cut into 16x4     the three classes of late lane paths        94cfb7a, 0923d87
parts, 20-bit parts, product   (records r26, r27, design review G2, G10)
bench
beat register load without     +10.5 ps placed, the worst path once the    a6e115a
the flush                      lanes were cut
synthesis 15 ps inside the     the loss from placement to routing          779bd44
period                         (design review G3)
footprint check, path          drop-in for release 2.0; classes of late    d7f538b
classes, macro side tolerance  endpoints; lanes 4 and 6 by 0.5 and 0.8 um
pins at release 2.0 shapes     497 of 502 pins moved with the cut          065cb51
slower grade scripts, new      figures at 1474.56 MHz; faults and benches  6a15015, 4c6b775
steps in sign-off and CI       in sign-off and CI
trial redrawn on 2.1           the old groups reached across the die       72c0d1c
=============================  ==========================================  ============================

3. Figures
==========

The table compares release 2.1 with release 2.0. Timing and power rest on the
typical-only SRAM views and are estimates.

====================================  =======================  =======================
Figure                                Release 2.0 (r24)        Release 2.1 (r28)
====================================  =======================  =======================
core_clk, func                        678.17 ps                626.00 ps
Sign-off command                      SIGNOFF PASS, 28 passed  SIGNOFF PASS, 28 passed
Die area                              28,740 um2               28,740 um2
Cells and macros over the core less   79.2%                    81.0%
the keep-out, final
Setup slack, func SS                  +15.6 ps                 +12.0 ps
Hold slack, func FF                   +5.6 ps                  +6.4 ps
Workload power, typical corner        139.19 mW                149.47 mW
Power: macro / sequential /           86.5 / 24.2 / 19.0 /     87.67 / 28.92 / 22.04 /
combinational / clock                 9.6 mW                   10.84 mW
Standard cell leakage, TT             0.168 mW                 0.190 mW
core_clk insertion, SS / FF           297.3 / 176.9 ps         311.8 / 182.5 ps
core_clk skew, SS / FF                35.3 / 23.1 ps           32.7 / 17.1 ps
Flops behind the regional gates       95.1%                    95.4%
Static drop, VDD / VSS                1.94% / 1.49%            2.00% / 1.54%
Placed cells                          84,140                   87,449
Spare cells, share of cell area       808, 0.86%               848, 0.88% (35 groups)
Wire length                           620,232 um               642,247 um
Throughput                            737.31 Msc/s             796.11 Msc/s
Neutral trial: cells changed, nets    0, 10                    0, 10
routed again
====================================  =======================  =======================

The stages' own timing read +22.1 ps of setup at placement, +15.2 ps after
the tree, +6.6 ps at global route and +6.6 ps routed, with hold at +6.9 ps,
against +17.7, +15.1, +23.9 and +25.5 ps for the same netlist with the pins
left to the placer (record r27).

The coverage and mutant checks passed with lines at 100%, branches at 99.7%
and mutants at 27 of 30 and 18 of 20. Five mutants survive: the four of
release 2.0 and a new draw in the lane's shadow record, bit 48 of lane 1's
record held at 0 on an odd record's first half (verification report, section
7).

4. What limits setup
====================

The ten worst setup paths at SS (``make worst-paths``, OpenSTA with the
extracted parasitics) read +7.2 to +11.4 ps, against the sign-off command's
+12.0 ps. All ten run from a lane's coefficient register through the cycle-0
part products into a part product register: 14 to 18 cells, 463 to 508 ps of
cell delay and 2.5 to 4.4 ps of wire, launched 373 to 407 ps after the clock
edge. The classes of ``make path-classes`` on this layout put 181 endpoints of
cycle 0 from the coefficient below +25 ps (worst +7.2 ps), and cycle 1, cycle
0 from the sample and the accumulator at +12.7 to +13.1 ps.

So setup is still set by the cell delay of the lane product, now spread over
all its stages within about 6 ps. Wire is under 5 ps, so the floorplan does
not enter. The same RTL routed at +25.5 ps with the pins left to the placer
(run r27), so the spread between two placements of the same netlist is about
20 ps here, as large as the cut's gain over the control. A further gain in
the RTL would need a third product stage, which spends the spare latency
cycle.

5. Slower grade
===============

``make grade-timing`` timed the final layout at 678.17 ps in the router's
timer, one corner a session: setup +58.8 ps at SS and +239.4 ps at FF, hold
+21.6 ps at SS and +6.9 ps at FF, and shift unchanged. Its figures at 626.00
ps agree with the routed check's within 0.5 ps at SS and in hold. ``make
grade-power`` ran the workload test of the locked bench at both periods,
which gave 796.11 Msc/s at 626.00 ps and 737.31 Msc/s at 678.17 ps, and timed
the netlist's power from that activity. Its raw figures, 193.26 and 184.25
mW, read 29% above the sign-off command's 149.47 mW at 1597.44 MHz, almost
all in combinational logic, where the timer spreads register activity
through the datapath as if its inputs were independent. Calibrated by class
against the sign-off run, the block draws 143.67 mW at 1474.56 MHz. Scaling
the sign-off figure with the clock, with the leakage and the macro allowance
held, gives 143.42 mW. These are the project's figures, not a sign-off claim.

6. Congestion
=============

The global router's congestion report of this placement (``make congestion``
in the working build) reads 39.3% on M2, 43.9% on M3, 19.4% on M4, 14.9% on
M5, 32.5% on M6 and 1.2% on M7, 25.4% in all, with no overflow on any layer,
within a point of the cut with free pins (record r27) and of release 2.0's
floorplan A' (record r23).

7. Checks
=========

Every own step of ``make signoff`` passed. The table gives their lines.

=====================================  ===============================================
Step                                   Result
=====================================  ===============================================
Region and memory gate benches         12 of 12 runs each; planted faults 6 of 6 each
Four-state reset check                 pass
MUTE reset bench                       3 of 3 runs; planted faults 4 of 4
Ring frame bench                       72 of 72 cases; planted faults 2 of 2
Lane product bench                     2,337,750 vectors; planted faults 3 of 3
Routed check                           setup +6.6 ps, hold +6.9 ps, no violation
Floorplan check and its cases          42 of 42; 3 bad floorplans, the mirrored
                                       memory and the halo case caught
Bump check and its case                27 sites per net; the first outline's
                                       sites caught
SLVT check                             11.9%
Trunk reports, tree and routed         29 of 29 checks at each corner
Spare check                            10 of 10
Scan shift simulation                  16 chains, 5,807 cycles
Equivalence with the RTL               proved, no map
Reset bypass proof                     proved
Views and their read-back              pass
Footprint check and its cases          identical to release 2.0; moved pin and
                                       bump site caught
Slower grade timing and power          18 of 18; 143.67 mW at 1474.56 MHz
Whole sign-off                         SIGNOFF PASS, 28 passed
Metal-only trial and its case          SIGNOFF PASS, 30 passed; moved cell caught
                                       by the stage and the frozen check
=====================================  ===============================================

8. Not run or open
==================

The release run (r29) applies the release bars to this build. The new
mutant survivor has no port test in the locked bench. The slower grade was
not signed off.
