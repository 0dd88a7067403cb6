.. ============================================================================
.. r38_scan_sync_first_look.rst
.. Release 2.3: first layouts with the synchronizers scanned
.. ============================================================================

========================================================
r38: first layouts of release 2.3, synchronizers scanned
========================================================

1. Runs
=======

Release 2.3 writes release 2.2's immediate chain mute into the RTL (commit
3459518) and puts the 286 synchronizer flops on the scan chains
(specification, sections 10 and 14.14). Run r38 is three working builds of
the flow to the ECO stage, each with the project's stage checks, before the
release's clean rebuild:

- A, the mute in the RTL with the synchronizers plain, commit 3459518;
- B, the synchronizers scanned, commit 7bb2279;
- C, B with the placement repair's rebuild of logic left out, commit 5856265.

Slack below is the router's timer on its own extraction at the ECO stage
unless it names the sign-off command.

2. Scan of the synchronizers
============================

The scan stage swapped 16,737 flops for scan flops, the 280 of the
``sync_cell`` stages among them, and gave the six flops of the three reset
synchronizers, which synthesis maps to cleared flops, an AO22 multiplexer on
their data pin. Each first stage is stitched right ahead of its second
stage, so the chains are cut only between synchronizers:

::

    scan_swap: 16737 flops swapped for scan flops, 6 flops with an asynchronous clear given a scan mux
    scan_stitch: 143 synchronizers, each first stage ahead of its second
    PASS  synchronizer_flops  286 flops of 143 synchronizers, 286 scanned, 0 plain, 0 without their other stage
    PASS  chain_ends          16 chains holding 143 first stages, 0 ending on one

In C the chains hold 16,891 flops: 904 or 903 on each core_clk chain, 1,977,
1,976 and 1,976 on fh_clk and 119 on ring_clk. The two bad chain listings of
``make check-floorplan-cases`` fail at the chain that ends on a first stage
and at the reset synchronizer flop left plain. The scan shift simulation
passed through every chain, and with ``fh_rst_n`` held low it failed on
chain 14, which holds the fh reset synchronizer (``make scan-sim-cases``).

3. Lane group utilization
=========================

In B the floorplan check failed one item:

::

    FAIL  lane_group_utilization  carrier 0 79.8%, carrier 1 80.1% (at most 80%, within 5 points)

The placement's setup repair started at +1.5 ps in B where it started at
-4.0 ps in A. Its sizing step reached +26.6 ps, and its rebuild step then
rebuilt 559 cones of logic against 117 in A and lowered the slack to +23.6
ps. Counted over carrier 1's span, the rebuilt cells added 72.5 um2 and took
29.7 um2 of other logic with them. Three more spare groups fell in carrier
1's lane group (9.9 um2), and the scanned flops themselves took 5.9 um2 less
there. The lane group held 6,077.7 um2 against 6,027.8 um2 in A, 80.06% of
its 7,591.4 um2.

Sizing alone met the repair's margin in both builds, and the rebuild gained
no slack, so the placement repair now rebuilds no logic (``-skip_remap``).
In C the repair ends at +31.8 ps and the lane group holds 6,030.7 um2.

=====================================  ===========  ===========  ===========
Figure                                 A            B            C
=====================================  ===========  ===========  ===========
Placement repair, end of sizing        +31.7 ps     +26.6 ps     +26.6 ps
Placement repair, final                +26.8 ps     +28.6 ps     +31.8 ps
Cones rebuilt at placement             117          559          0
Lane groups, carrier 0 / 1             79.5 / 79.4  79.8 / 80.1  79.7 / 79.4
Setup, func SS                         +16.1 ps     +14.7 ps     +15.2 ps
Hold, func FF                          +5.1 ps      +5.5 ps      +5.3 ps
Setup, shift SS / FF                   +4,395.6 /   +4,494.3 /   +4,489.7 /
                                       +4,544.6 ps  +4,585.0 ps  +4,583.2 ps
Spare groups                           32           36           37
Floorplan check                        n/a          42 of 43     43 of 43
=====================================  ===========  ===========  ===========

4. Crossings
============

The sign-off command's crossings and slack checks on B (``--only``) passed
slack with +18.8 ps of setup (func SS) and +5.7 ps of hold (func FF), and
failed crossings on four unlisted crossings, ``transfer_immediate_q[3:0]``
of the ring node into ``cfg_immediate``, in both modes. In release 2.2 these
were spare flops that the change's configuration listed by name. The block's
configuration now lists the register with the transfer register as a
qualified crossing, and on C the crossings check passed all its items, the
synchronizer entry with its 137 crossings among them.

5. Other checks on C
====================

``make check-route`` (no router violation), ``check-slvt`` (12.3%),
``check-spares`` (37 groups, 0.93% of the standard cell area, 12 spare
ring_clk flops, 25.4 um reach), ``check-spares-cases``, ``final``,
``check-footprint`` (identical to release 2.0's), ``equiv`` (proved directly,
no register map) and ``reset-bypass`` passed. The whole sign-off ran on a
fresh clone in run r39.
