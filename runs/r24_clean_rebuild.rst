.. ============================================================================
.. r24_clean_rebuild.rst
.. Clean rebuild and sign-off of release 2.0
.. ============================================================================

================================================
r24: clean rebuild and sign-off of release 2.0
================================================

1. Run
======

One ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
29f29ac with an empty build folder, about 67 minutes. The run built the
flow from synthesis to the final layout on the release 2.0 outline, ran every
own check on it, signed it off with ``signoff/smap.toml`` and wrote
``signoff.csv``, and then made the neutral metal-only trial on its final
routed database and signed the trial's result off against the frozen base
layers. The sign-off command gave SIGNOFF PASS with 28 checks passed (the
record not applicable, since the run writes it, and frozen, antenna, rebuilt,
levels and faults with nothing to judge), and all 27 own steps passed. The
trial's sign-off gave SIGNOFF PASS with 30 checks passed, its frozen check and
its record against the figures that the run had just written among them.

The synthesized netlist and the final DEF, netlist and parasitics are equal
byte for byte to those of the working build of floorplan A' in run r23
(commit e9a15ff).

``excerpts/signoff_r24.txt`` holds the verdict lines of both sign-offs, the
routed trunk reports are ``excerpts/trunk_report_r24_ss.txt`` and
``excerpts/trunk_report_r24_ff.txt``, ``excerpts/worst_paths_r24.txt`` holds
the ten worst paths of each mode, and ``excerpts/metal_trial_r24.txt`` the
metal-only stage's report of the trial. ``smap_final.png`` and
``smap_spares.png`` are this run's pictures, scaled to 800 pixels wide with
ImageMagick.

2. Changes since run r21
========================

=============================  ==========================================  ============================
Change                         Why                                         Commits
=============================  ==========================================  ============================
locked 2.0 limits, 1.3 bench   the die goal of 28,800 um2; the mute in     0c5a8f6
and the mute in the RTL        the RTL as ordinary registers
2.0 outline, keep-out, flush   the smaller die; a column of four macros    80d7ba3, fc60953
macro columns, bump array      with halos needs 139.8 um
floorplan, bump and gap        the review's rows F1 to F3 and F5           80d7ba3, fc60953
checks with bad cases
1.3's metal-only build         the mute is in the RTL                      dd38f60, 1e4ec2b
retired
MUTE reset bench               writes during a reset and each reset with   e86d7ce, 4516800
                               MUTE set were untested
trial on the 2.0 layout,       the trial named release 1.2's cells         b227194
congestion map
memory gates on true leaf      chain 2 FIFO read clock 35 ps early, skew   e9a15ff
buffers                        66.4 ps after the tree (record r23)
=============================  ==========================================  ============================

3. Figures
==========

The table compares release 2.0 with release 1.3. Timing and power rest on the
typical-only SRAM views and are estimates.

====================================  =======================  =======================
Figure                                Release 1.3 (r21)        Release 2.0 (r24)
====================================  =======================  =======================
Sign-off command                      SIGNOFF PASS, 29 passed  SIGNOFF PASS, 28 passed
Die area                              31,131 um2               28,740 um2
Cells and macros over the core less   72.8%                    79.2%
the keep-out, final
Setup slack, func SS                  +13.6 ps                 +15.6 ps
Hold slack, func FF                   +6.3 ps                  +5.6 ps
Workload power, typical corner        139.23 mW                139.19 mW
Standard cell leakage, TT             0.166 mW                 0.168 mW
core_clk insertion, SS / FF           303.8 / 181.8 ps         297.3 / 176.9 ps
core_clk skew, SS / FF                35.4 / 21.9 ps           35.3 / 23.1 ps
Flops behind the regional gates       95.1%                    95.1%
Static drop, VDD / VSS                1.39% worse rail         1.94% / 1.49%
Placed cells                          83,405                   84,140
Spare cells, share of cell area       992, 1.07% (1.2 base)    808, 0.86%
Wire length                           642,550 um               620,232 um
Throughput                            737.31 Msc/s             737.31 Msc/s
Neutral trial: cells changed, nets    n/a                      0, 10
routed again
====================================  =======================  =======================

4. What limits setup
====================

The ten worst setup paths at SS are lane product paths, as in releases 1.1 and
1.3. The table compares them, from the worst path tables of runs r15, r21 and
r24 (``make worst-paths``).

=======================  ============  ============  ============
Ten worst, func SS       1.1 (r15)     1.3 (r21)     2.0 (r24)
=======================  ============  ============  ============
Slack                    +28.0 to      +10.3 to      +11.6 to
                         +32.7 ps      +13.1 ps      +13.6 ps
Cells on the path        17 to 22      17 to 21      16 to 21
Cell delay               513 to 547    540 to 565    537 to 559
                         ps            ps            ps
Wire delay               2.4 to 6.9    3.2 to 5.5    2.3 to 5.8
                         ps            ps            ps
Launch, clock and        346 to 372    342 to 365    348 to 365
clock-to-output          ps            ps            ps
=======================  ============  ============  ============

Setup is set by the cell delay of the lanes' cycle-0 product logic, the
coefficient or sample register through the Booth partial products and the
first compression into the product registers. Wire adds under 7 ps in every
release, so the smaller floorplan costs these paths nothing measurable, and
the launch latencies agree within a few ps. Release 2.0 sits between 1.1 and
1.3: its cones carry about 20 ps more cell delay than release 1.1's, which is
the sizing and threshold choice that repair left on them. Why the repair of
release 1.1 left less delay there is not isolated (record r19 ruled out the
spare groups).

5. Checks
=========

Every own step of ``make signoff`` passed: the region and memory gate benches
(12 of 12 runs each), the four-state reset check, the MUTE reset bench (3 of
3) and its four planted faults, the ECO stage (no cell changed), the routed
check, the floorplan check (42 checks) and its three bad floorplans and halo
case, the bump check (27 sites per net) and its bad case, the SLVT check
(10.7%), the trunk reports after the tree and after routing (29 of 29 at each
corner), the spare check (10 checks), the scan shift simulation of all 16
chains, equivalence of the final netlist with the RTL, the reset bypass proof,
the views and their read-back, the worst paths, leakage, the whole sign-off,
the power table, and the trial's sign-off with its moved-cell case refused by
the stage and by the frozen check.

Not run in this record: ``make ci``, which ran in its own fresh clone (record
r25), ``make model``, and the region and memory gate fault cases
(``make regions-faults``, ``make gates-faults``), which are in neither
``make signoff`` nor CI. Both fault targets ran on the working build of the
same commit's RTL and caught 6 of 6 faults each.
