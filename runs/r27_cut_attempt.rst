.. ============================================================================
.. r27_cut_attempt.rst
.. The cut lane product at 626.00 ps, against a control
.. ============================================================================

=============================================
r27: the cut lane product at 626.00 ps
=============================================

1. Runs
=======

Two layouts were built from synthesis to the ECO stage on release 2.0's
floorplan, at 8 threads each, one after the other. Both carry every change of
release 2.1 but the lane product: the ring framing, the loader's beat load,
the synthesis margin of 15 ps and the floorplan's 70.7% figure. The control
keeps release 2.0's two-stage product, so that the difference between the two
is the cut alone, built alike (design review, section 9, G5).

=========  ============================  ==========================================
Run        Commit                        Lane product
=========  ============================  ==========================================
Cut        0923d87 (stage inputs as at   16x4 part products, three-part terms,
           d7f538b)                      complex sums in the accumulator
Control    779bd44 with the product of   16x6 half products, complex sum of four
           41f3fa1, a scratch copy       halves in cycle 1
=========  ============================  ==========================================

The sign-off command ran its slack, power and clocks checks on the cut, and
the project's own steps ran on it up to the metal-only trial (section 5).

2. Figures
==========

The table gives each stage's figures. Placement and tree figures are the
stages' own timing on estimated wires, routed ones the routed check's on
extracted parasitics. Run r26, release 2.0's RTL at the same period without
the other changes, is given for comparison. Timing and power rest on the
typical-only SRAM views and are estimates.

======================================  ===============  ===============  ===============
Figure                                  r26              Control          Cut
======================================  ===============  ===============  ===============
Cells after synthesis                   67,684           68,637           70,605
Registers                               15,786           15,787           16,731
Starting utilization                    69.01%           69.35%           70.66%
Placed instances, SLVT share            78,915, 13.9%    79,586, 11.9%    81,822, 14.6%
Worst setup at placement                +21.7 ps         +18.5 ps         +17.7 ps
Setup / hold after the tree             +14.1 / +5.0 ps  +14.1 / +2.8 ps  +15.1 / +4.0 ps
Setup at global route                   +8.3 ps          +6.7 ps          +23.9 ps
Routed setup / hold, own check          +10.3 / +6.5 ps  +11.5 / +6.3 ps  +25.5 / +6.1 ps
Router violations                       0                0                0
Sign-off setup / hold                   +15.7 / +6.4 ps  not run          +30.5 / +5.9 ps
Workload power                          145.19 mW        not run          150.43 mW
======================================  ===============  ===============  ===============

The cut adds 944 registers, 118 in each lane, as the specification counts
(section 3.5). The loader path of r26 no longer appears: its load enable now
starts at registers beside it.

3. Late endpoints
=================

The tables class the late func SS endpoints by unit and stage (``make
path-classes``), placed below +60 ps on estimated wires and routed below +40
ps on the extracted parasitics with propagated clocks, both in OpenSTA.

Placed:

==============================================  ===============  ===============
Class                                           Control          Cut
==============================================  ===============  ===============
mac_lane, record fetch and write                29 at +18.6 ps   31 at +17.8 ps
mac_lane, cycle 0 from the coefficient          261 at +26.2 ps  80 at +31.8 ps
mac_lane, cycle 0 from the sample               72 at +27.5 ps   16 at +43.0 ps
mac_lane, cycle 1                               40 at +31.0 ps   115 at +32.8 ps
mac_lane, cycles 2 to 5 (accumulate)            1 at +51.9 ps    115 at +19.9 ps
beam_tracker                                    1 at +27.2 ps    2 at +46.6 ps
Endpoints below +60 ps                          427              360
==============================================  ===============  ===============

Routed:

==============================================  ===============  ===============
Class                                           Control          Cut
==============================================  ===============  ===============
mac_lane, cycle 0 from the coefficient          262 at +11.5 ps  11 at +26.1 ps
mac_lane, cycle 0 from the sample               143 at +11.7 ps  10 at +27.7 ps
mac_lane, cycles 2 to 5 (accumulate)            34 at +17.2 ps   11 at +30.6 ps
mac_lane, cycle 1                               65 at +17.3 ps   35 at +27.7 ps
mac_lane, record fetch and write                8 at +27.8 ps    none
beam_tracker                                    1 at +34.3 ps    none
Endpoints below +40 ps                          513              67
==============================================  ===============  ===============

Placement reads the two alike, within 1 ps on the worst path, because the
record write paths to the far lane group and, in the cut, the accumulator's
clear select lead there. Both are long wires or wide fanouts that the tree
and routing stages repair. Routed, the cut is 14.0 ps better on the worst
path and leaves 67 endpoints below +40 ps against 513. The cut stays, and
the design review's condition for keeping it (about +10 ps routed) is met.

What limits setup now is still the lane product, in all four of its stages
within 4.5 ps of each other: cycle 0 from the coefficient register (+26.1
ps, 16 cells of part products and compression), cycle 0 from the sample
register, cycle 1 and the accumulator. No class stands out, so a further
gain would take a third product stage, which spends the spare latency cycle.

4. Sign-off checks on the cut
=============================

The table gives the sign-off command's checks that ran on the cut.

=================  ==========================================================
Check              Result
=================  ==========================================================
``slack``          PASS, 39 of 39 items: setup +30.5 ps, hold +5.9 ps
``power``          PASS, 5 of 5 items: 150.43 mW at 1597.44 MHz
``clocks``         PASS, 22 of 22 items
=================  ==========================================================

The cut's power is 5.2 mW above r26's 145.19 mW, for 944 more registers and
the upsizing of a netlist built 15 ps inside the period.

5. Congestion and floorplan
===========================

The global router's congestion report of the cut's clocked placement (``make
congestion``) reads 39.1% on M2, 43.1% on M3, 19.4% on M4, 14.5% on M5, 32.9%
on M6 and 1.2% on M7, 25.2% in all, with no overflow on any layer. Release
2.0's floorplan A' read 38.9%, 43.3%, 17.9%, 14.5%, 30.7% and 0.7% (run r23).
Its heat map showed the same warm spots as in r23: the four corners of the
keep-out and the control strip north of it, all below capacity. The
floorplan therefore stays release 2.0's. The same placement with release
2.0's pins (record r28) reads alike, and its map is ``smap_congestion.png``.

The floorplan check read 70.66% starting utilization, 78.2% placed, and the
lane groups at 79.8% and 79.7% against the check's 80%. Its macro side rule
failed on the memories of lanes 4 and 6 by 0.8 and 0.5 um, whose cells lie
straight below or above them. The rule now allows a centre within a tenth of
the macro's extent (commit d7f538b), and a mirrored memory still fails it.

The routed trunk reports read 295.8 / 175.5 ps of insertion delay and 30.8 /
20.1 ps of skew at SS / FF, 95.5% of core_clk flops behind the six gates. The
spare check passed with 32 groups, 0.80% of the cell area, 26.9 um at most.
The scan shift simulation passed 16 chains, and equivalence with the RTL and
the reset bypass proof passed.

6. Not run
==========

The control was not signed off and its trunk was not read. Only one cut was
built. It placed at +17.7 ps, 2.3 ps short of the stop rule's figure of about
+20 ps (design review, G3), because the record write paths to the far lane
group and the accumulator's clear select led at placement with the same
slack in the control. Both were repaired by the tree and routing, and the
product stages, cycles 0 and 1, placed at +31.8 ps or better. The cut routed at +25.5
ps, so no second attempt was built.
