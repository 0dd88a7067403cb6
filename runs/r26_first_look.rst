.. ============================================================================
.. r26_first_look.rst
.. Release 2.0's RTL at 626.00 ps, before the cut
.. ============================================================================

=============================================
r26: release 2.0's RTL at 626.00 ps
=============================================

1. Run
======

Commit 41f3fa1 holds release 2.0's RTL with core_clk at 626.00 ps in the
functional constraints. The whole flow ran from synthesis to the ECO stage on
release 2.0's floorplan, at 8 threads, with scan, the regional gates, 5% OCV
and the 20 ps setup uncertainty. The sign-off command then ran its slack,
power and clocks checks on the result (``--only slack,power,clocks``). The
locked bench passed 17 of 17 items on this RTL and gave 796.11 Msc/s.

2. Figures
==========

The table gives each stage's figures. Placement and tree figures are the
stages' own timing on estimated wires, routed ones the routed check's on
extracted parasitics. Timing and power rest on the typical-only SRAM views and
are estimates.

=========================================  ==============================
Figure                                     Result
=========================================  ==============================
Cells after synthesis                      67,684, of them 15,786 registers
Starting utilization                       69.01%
Placed instances, SLVT share               78,915, 13.9%
Worst setup at placement                   +21.7 ps
Setup / hold after the tree (SS, FF)       +14.1 / +5.0 ps
Setup at global route                      +8.3 ps
Routed setup / hold, own check             +10.3 / +6.5 ps
Router violations                          0
Sign-off setup / hold (``slack``)          +15.7 / +6.4 ps, PASS
Sign-off ``clocks``                        PASS, 22 of 22 items
Workload power, typical                    145.19 mW
=========================================  ==============================

Synthesis built the netlist for 626 ps and reported the clock missed by 19 ps
by its own estimate of the layout. It met the period by upsizing: 1,157 more
cells than release 2.0's netlist and an SLVT share of 13.9% at placement. The
plan's reading of about -37 ps belongs to release 2.0's netlist, which was
built for 678 ps, timed at the new period.

3. Late endpoints
=================

No endpoint fails at placement. The table classes every func SS endpoint
whose placed setup slack lies below +60 ps by unit and pipeline stage
(``make path-classes STAGE=place``, OpenSTA on estimated wires).

==============  ==========================================  =========  ========
Unit            Stage                                       Endpoints  Worst
==============  ==========================================  =========  ========
mac_lane        cycle 0, launched from the coefficient      310        +22.0 ps
mac_lane        cycle 1, product halves into the terms       94         +26.3 ps
mac_lane        cycle 0, launched from the sample             39         +30.5 ps
beam_tracker    post-window count                             2          +31.3 ps
precoder_loader beat register, from the core reset            1          +35.2 ps
mac_lane        cycles 2 to 5, accumulate                     28         +36.4 ps
mac_lane        record fetch and write                        9          +38.6 ps
mac_lane        cycle 6, round and saturate                   4          +54.2 ps
layer_reader    output sample register                        1          +56.6 ps
==============  ==========================================  =========  ========

The three classes of the lane product hold 443 of the 488 endpoints. The loader
path runs from the core reset synchronizer through the flush into the load
enable of the 224-bit beat register and a seven-stage fanout tree. The
placer's own timer reads it at +24.0 ps, 11 ps below OpenSTA, on the test
bypass multiplexer at the synchronizer's output. No crossing bound, SRAM read,
egress or staging path comes within 60 ps.

4. Power
========

The table gives the workload power by class (``make power-table`` on this
run's power check).

=========  =========  ==========  ======  =============  ========
Run        Macro      Sequential  Clock   Combinational  Total
=========  =========  ==========  ======  =============  ========
r24, 2.0   86.5       24.2        9.6     19.0           139.19 mW
r26        87.67      25.90       10.32   21.30          145.19 mW
=========  =========  ==========  ======  =============  ========

The 68 mW of macro allowance and 2.8 mW of leakage do not scale with the
clock, so the plan's baseline of about 145 mW holds.

5. Not run
==========

The congestion map, the trunk reports, equivalence and the other sign-off
checks were not run on this layout. It is a reading, not a candidate.
