.. ============================================================================
.. r23_floorplan_attempts.rst
.. Release 2.0 floorplans judged at placement and global route
.. ============================================================================

=====================================================
r23: release 2.0 floorplans at placement and routing
=====================================================

1. Runs
=======

Release 2.0 puts the block on a die of 207.09 x 138.78 um (28,740 um2),
7.7% below the 31,131 um2 of releases 1.0 to 1.3, with the chain mute in the
RTL (specification, section 8). Two floorplans were built side by side from
the same synthesized netlist (66,527 cells), each through placement, the tree,
global and detailed routing and the ECO stage, at 8 threads each. A third run
repeated the first floorplan with a fix of the tree script that its trunk
report called for.

=====  =======  ==========================================================
Run    Commit   Floorplan
=====  =======  ==========================================================
A      fc60953  east band 26.0 um, west band 46.494 um, lane groups
                55.566 um wide
B      fc60953  east band 27.486 um (509 sites), west band 48.006 um, lane
                groups 54.054 um wide, a scratch copy with that one setting
A'     e9a15ff  A, with memory gates hung on true leaf buffers
=====  =======  ==========================================================

Floorplan B tested the design review's finding F4: on release 1.3's final
cells the west band would reach about 88% of its rows, and a wider east band
(the band rule then widens the west band too) would bring it to about 83.5%.

2. Figures
==========

The table gives each run's figures by stage. Placement and tree figures are
the stages' own timing on estimated wires, routed ones those of the ECO
stage's report on extracted parasitics. Timing rests on the typical-only SRAM
views, so every slack here is an estimate.

====================================  ================  ================  ================
Figure                                A                 B                 A'
====================================  ================  ================  ================
Placed utilization, core less         75.6%             75.8%             75.6%
keep-out (``check-floorplan``)
Lane groups at placement              75.4%, 75.4%      77.8%, 77.7%      75.4%, 75.4%
Worst setup at placement              +27.6 ps          +28.2 ps          +27.6 ps
Setup / hold after the tree (SS, FF)  +11.6 / +1.4 ps   +16.8 / +2.8 ps   as A
core_clk skew after the tree, SS      66.4 ps (fails)   not read          44.0 ps
Global route usage, overflow          24.59%, none      25.14%, none      24.63%, none
Routed setup, func SS                 +17.5 ps          +9.9 ps           +10.8 ps
Routed hold, func FF                  +6.1 ps           +6.3 ps           +5.6 ps
Router violations                     0                 0                 0
Routed skew, SS / FF                  58.7 / 39.4 ps    not read          35.3 / 23.1 ps
Routed insertion delay, SS / FF       296.7 / 177.7 ps  not read          297.3 / 176.9 ps
====================================  ================  ================  ================

3. Congestion and paths
=======================

The global router's congestion report (``make congestion``) of A' reads 38.9%
on M2, 43.3% on M3, 17.9% on M4, 14.5% on M5, 30.7% on M6 and 0.7% on M7,
with no overflow on any layer. B read 38.0% and 43.8% on M2 and M3, also with
no overflow. The heat map ``smap_congestion.png`` (A', scaled to 800 pixels)
shows the macros as full, since M1 to M4 are blocked over them. Between them
the logic reads 40 to 60%, and the warmest spots are the four corners of the
keep-out, where the broadcast and coefficient flank pipelines turn, the
ungated control strip north of it, and a strip down the middle of the west
band between the two layer buffer columns, where the ingress logic writes to
both. None of them reached its capacity, so the band density that finding F4 foresaw left
global routing with room in both floorplans.

The worst setup paths at SS are lane product paths in every run: the
coefficient register into the complex product's cycle-0 partial products
(A: ``g_lane[1].u_lane.u_product.iq_low_q[21]``, B:
``g_lane[4].u_lane.u_product.qq_high_q[16]``, A':
``g_lane[1].u_lane.u_product.qi_high_q[19]``). The narrower lane groups of B
lost 7.6 ps on them against A.

4. Tree fault in A
==================

The trunk report of A after the tree failed core_clk skew at SS (66.4 ps
against 60). One memory clock pin, the chain 2 output FIFO's read clock, came
35 ps before every other core_clk clock pin (238.0 ps routed, against 262.4
ps for the earliest register). Its gate hung on the R4 tree's root net. The
tree script hangs each memory gate on the parent net of the leaf buffer
nearest its pin, and counted a gate hung already as a register load, so the
level-3 buffer that fed the chain 2 write gate, 1.6 um from the read gate,
looked like a leaf buffer, and the read gate hung one level above it. Run A'
leaves hung gates out when the next gate looks for its leaf buffer, and every
memory pin then lay within 27.0 ps of the registers on its ports at SS.

5. Decision
===========

Floorplan A stays, with the tree fix of A'. Both floorplans routed clean with
no global route overflow, and A held 7.6 ps more routed setup slack, so the
wider east band of the review's finding F4 was not taken. The routed setup of
A' is 6.7 ps below A's, with the same lane product paths worst. The tree fix
moved one gate and the repairs after it took other paths, and the slack stays
positive. No per-band density check was added. A' is the layout that the
sign-off run r24 rebuilt.

Not run here: the sign-off command on B, and the trunk reports of B.
