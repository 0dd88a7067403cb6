.. ============================================================================
.. r03_rebuild_signoff.rst
.. Rebuild with port buffers and the second whole sign-off
.. ============================================================================

=======================================================
r03: rebuild with port buffers and the second sign-off
=======================================================

1. Run
======

The flow was rebuilt from synthesis at commit 72eefc0 (``make final``, 8 minutes:
the floorplan stage was skipped because the netlist's content was unchanged).
The whole sign-off then ran with ``--record`` (about 17 minutes), and the
project's own checks ran on the same layout.

2. Results
==========

Twenty-six checks passed. The two that failed had nothing to do with the layout.

* ``structure``: the 14 reserved beat bits 233 to 220 of ``ingress_data`` are
  read by nothing::

      fail unread_input: 14 unread inputs not listed under [[allow]] what = "unread_input":
      ingress_data[220], ingress_data[221], ...

* ``crossings``: the configuration listed no crossing yet::

      fail unlisted/func: 3352 crossings with no [[crossing]] entry: core_rst_n
      (asynchronous) to u_core_down_fh.meta_q (fh_clk), ...

The main figures of the run are these.

==================================  ==================  ==================
Figure                              Target              r03
==================================  ==================  ==================
Setup slack, func SS                0 or more           +14.6 ps
Hold slack, func FF                 0 or more           +5.4 ps
Setup slack, shift SS               0 or more           +4,486 ps
Router and DRC violations           0                   0 and 0
Clock skew (sign-off)               none                20.0 ps
Clock slew at register pins (TT)    60 ps or less       24.0 ps
Port register skew                  30 ps or less       12.0 ps
Static IR drop                      3% per rail         2.04% (fed at all
                                                        M9 pins)
Power on the workload               none                226.2 mW
Coverage, lines and branches        90% or more         100%, 100%
Mutants, all and control            85%, 70%            90%, 90%
Gate-level runs                     all                 24 of 24
Equivalence with synthesis          proved              proved
==================================  ==================  ==================

The project's own checks on this layout gave the following.

===================================  ==================  =========================
Check                                Target              r03
===================================  ==================  =========================
core_clk insertion delay, SS / FF    380 ps or less      280.1 / 163.3 ps (routed)
core_clk skew, SS / FF               60 ps or less       21.8 / 17.6 ps (routed)
Gated share of core_clk flops        85% or more         95.2%
Worst enable slack, SS / FF          not negative        +254.1 / +131.0 ps
Scan shift simulation                16 chains           16 pass
Equivalence with the RTL             proved              proved in about 2 min
SLVT share                           25% or less         11.3% of placed cells
===================================  ==================  =========================

All timing rests on the typical-only SRAM views and is an estimate.

3. Fixes
========

The reserved bits are listed as unread inputs with their reason, and every
crossing gets an entry with its scheme: the reset pins into their synchronizers,
the reset assertion through each synchronizer's clear, the reset status bits,
the Gray pointers, the pending flag and the ring handshake through two-flop
synchronizers, and the ring configuration and the precoder FIFO words as
qualified data. The static drop was measured with every M9 pin as a source,
which shows little, so the sources are now the bump array of the integration
notes. Run r04 reran those checks.
