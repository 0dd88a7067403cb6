.. ============================================================================
.. r13_clean_rebuild.rst
.. First clean rebuild and sign-off of the power work
.. ============================================================================

==================================================
r13: first clean rebuild of the power work
==================================================

1. Run
======

One ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
e5d2000 with an empty build folder. The sign-off command gave SIGNOFF FAIL
(26 passed, rtl and electrical failed), and 15 of 17 own steps passed
(``trunk-report`` and ``full-signoff`` failed). Its record was not committed.

2. Findings and fixes
=====================

=========================  ==========================================  ============================
Step                       Report                                      Fix
=========================  ==========================================  ============================
``trunk-report``           skew 60.9 ps at SS after the tree, target   branch balance after the
                           60; the R5 tree 30 ps after the others      trees (commit 1661349)
sign-off ``rtl``           the RTL reader found a two-clock memory     a register for each staging
                           (``$mem_v2``) in the staging slots          slot (commit 4d9b84e)
sign-off ``electrical``    ``ingress_data[166]`` meets its flop with   port buffers kept from
                           no buffer                                   placement (commit 69b0ca5)
=========================  ==========================================  ============================

The tree stage's repair had removed the repair buffer that had taken the
port buffer's place at ``ingress_data[166]``. On the balanced netlist of
commit 1661349 the skew after the tree read 40.8 ps, and routed 33.8 ps at SS
and 24.7 ps at FF. On the fixed RTL the command's RTL check passed (7 of 7).

3. Figures
==========

Every other check passed, the record check not applicable. The goals read
737.31 Msc/s, 31,131 um2 and 138.45 mW of workload power (at most 160). The
power figures, in mW: macro 86.49, sequential 23.61, combinational 19.01,
clock 9.34, leakage 2.76. Release 1.0 read 171.54, 25.28, 18.73, 10.63 and
2.76. The routed trunk report read skew 46.7 / 48.6 ps and insertion 292.2 /
210.9 ps at SS / FF, setup +8.5 ps at SS, hold +6.4 ps at FF and the drop
1.39% (9.7 mV). ``check-views`` passed, the input hold of the model with
the budgets' driver within 2.75 ps. All figures rest on the typical-only SRAM
views and are estimates.
