.. ============================================================================
.. r01_trial_placement.rst
.. First full-size synthesis and placement
.. ============================================================================

============================================
r01: first full-size synthesis and placement
============================================

1. Run
======

The complete RTL at ``LANES = 8`` was synthesized with the functional
constraints at 678.17 ps and placed on the designed floorplan at commit
b233de0 (``make synth floorplan place check-floorplan``, 8 threads). The flow
reached detailed placement. Clock tree, routing and scan stitching were not run.

2. Size
=======

Synthesis reported the following (synthesis log, FLOW-040)::

    65884 cells, 15745 of them registers, area 18644.5; the clock of 678 ps
    is missed by 5 ps, at core_clk, by an estimate of the layout

The cell counts per unit are as follows.

================  ===========  =================
Unit              Cells        Plan's estimate
================  ===========  =================
mac_lane          4,278 each   6,500 each
ingress_unpack    17,892       8,000
precoder_loader   5,033        5,500
layer_reader      2,222        2,500
layer_buffer      257 each     300 each
chain_egress      565 each     1,500 each
beam_tracker      1,126        2,500
slot_sequencer    471          800
ring_node         415          1,100
clock_regions     120          100
================  ===========  =================

Placement gave 76,251 instances with 5,353 taps, 15,459 scan flops and 286
plain synchronizer flops. ``LANES = 8`` comes nearest the planned 78,000, so
it stays, and the specification's unit table now gives these counts.

3. Timing and floorplan
=======================

The placed design meets the functional clock at SS with ideal clocks
(placement timing report)::

    worst slack max 33.9
    tns max 0.0
    g_lane[0].u_lane.u_product.qq_low_q[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  634.2  600.3   33.9 (MET)

The worst paths all lie inside the lanes' first product stage, and the
precoder loader's beat register follows at +45 ps. Port paths keep more than
200 ps.

The floorplan check passed all 39 of its checks (keep-out empty and at 55.0% and
45.1% of the core, pins on their edges, core_clk 0.015 um from the north
centre, 20 macros in their bands with pins toward their logic, signal layers
M2 to M7, supply pins on M9, every flop a scan flop except the synchronizers').
The SLVT share is 12.0% (9,167 of 76,231 cells).

========================  ==================  ================================
Figure                    Target              r01
========================  ==================  ================================
Core                      1.5:1, 63% start    213.354 x 142.290 um
Utilization after place   none                69.2% (lane groups 67.6%, 67.5%)
Placed WNS at SS          -34 ps or better    +33.9 ps
SLVT share                25% or less         12.0%
========================  ==================  ================================

4. Decision and open points
===========================

The lane cells are held in four placement regions, one for each lane clock
region, during global and detailed placement, and the regions are removed
afterwards so that the clock tree can place its buffers. Without them more than
half of the lane cells landed outside their group in a trial on an earlier RTL,
which spread each regional clock over the die.

The west band is overfull because the ingress unpack is twice its estimate, and
its cells spill into the centre strip. The west macro column sits flush with the
core edge, so the west pins must cross it on M5 to M7, and the channels between
stacked macros are about 1.6 um wide. Both are routing risks that the first
routed run must show.
