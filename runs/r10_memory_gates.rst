.. ============================================================================
.. r10_memory_gates.rst
.. Memory clock gates and the core reset entry
.. ============================================================================

================================================
r10: memory clock gates and the core reset entry
================================================

1. Run
======

The run built the RTL of commit 3c25634, in which every memory clock pin stands
behind a gate of its own (specification, section 7.6), from synthesis to the
final layout, and ran ``signoff run ... --only power,slack,electrical,clocks``
on it. The flow scripts changed on the way, as described below, and the
layout that was checked is that of commit 743d8ca. The other sign-off checks
were not run on this layout.

2. Reset entry
==============

The first pass left the core reset synchronizer at x = 199 um, in the east
band, 90 um from the ``core_rst_n`` pin at the north center. Release 1.0 had it
at x = 115 um. The pin's path through the test bypass into the reset tree is
bounded to one period from the pin, and after the tree it needed six slew
buffers before the bypass::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: u_precoder_loader.beat_q[97]$_DFFE_PP_
                                -110.7   slack (VIOLATED)

The post-tree repair goes by the worst end and does not close a miss of more
than 4% of the period, so it stopped there and left 1,872 endpoints failing,
most of them lane multiplier paths that had met at placement. A small region
just inside the pin now holds the synchronizer and the cells on the pin's net
(``flow/place.tcl``).

3. Memory gate placement
========================

A memory clock pin takes 25 fF. Hung from the tree with the ICG of the RTL,
each pin came 115 to 150 ps after the registers on its ports, and the skew over
core_clk registers and memory pins read 165.7 ps after the tree. The memory
gates now take the kit's strongest ICG and hang on the net above their nearest
leaf buffer, which brought the pins to -3.6 to +8.0 ps from their leaf
registers.

4. Figures
==========

The table gives the figures before and after, at the stage named.

=============================  =============  ================  ==================
Figure                         Release 1.0    First pass        After both fixes
=============================  =============  ================  ==================
Worst setup after the tree     -36.1 ps       -110.7 ps         -61.0 ps
TNS after the tree             -2.9 ns        -73.6 ns          -11.1 ns
Routed setup, router's timing  n/a            -49.3 ps          +0.2 ps
Sign-off setup at SS           +15.6 ps       not run           +5.2 ps
Sign-off hold at FF            +6.3 ps        not run           +6.5 ps
Routed skew with memory pins   25.7 ps [#]_   not run           49.6 ps (SS)
Workload power                 226.4 mW       not run           140.6 mW
=============================  =============  ================  ==================

.. [#] Registers only. Release 1.0 hung the memory pins on buffers of their own
   and did not count them.

The power by class and unit, from ``make power-table POWER_RUN=...``, in mW:

===============  =====  ==========  =====  =============  ======
Unit             Macro  Sequential  Clock  Combinational  Total
===============  =====  ==========  =====  =============  ======
Lanes            33.57  15.83       0.01   13.06          62.47
Layer buffers    32.70  0.56        0.06   0.07           33.39
Chain egress     20.21  1.64        0.06   0.38           22.29
Other units      0.00   7.26        0.02   0.95           8.24
Top level        0.00   0.00        9.90   4.35           14.25
All              86.47  25.29       10.05  18.82          140.64
===============  =====  ==========  =====  =============  ======

The macro views now give 18.5 mW, against 103.5 mW in release 1.0, so the gates
saved 85.1 mW of macro power as planned. Every figure rests on the
typical-only SRAM views and is an estimate.
