.. ============================================================================
.. r12_slot_gates.rst
.. Staging slot gates and the shift constraints of the memory gates
.. ============================================================================

=========================================================
r12: staging slot gates and the memory gates in shift
=========================================================

1. Run
======

``make signoff`` ran in a working build on the layout of commit ae3e9a4
(memory gates opened by ``test_mode``, staging slot gates). It was stopped
after ``check-views``, before the sign-off command's own run, because two own
checks had failed and the RTL had to change.

2. Findings
===========

The stand-alone shift constraints left 1,024 endpoints unclocked, the flops
behind the macros' read data::

    FAIL  unconstrained_shift  1024 unconstrained endpoints {g_lane[0].u_lane.read_q[0]$_DFF_P_/D} ...

The shift constraints hold ``test_mode`` at 1 by case analysis, and the timer
passes no edge through a gate whose test enable is constant. Commit c64af7f
opens the memory gates by ``scan_en``, which those constraints leave free.

The timing model, compared with a ``BUFx2_ASAP7_75t_L`` at every input as the
budgets assume, read ``ring_in`` hold 3.66 ps below the block at SS and
3.13 ps at FF. Commit e5d2000 adds that case to ``check-views`` against the
4 ps input hold margin of the integration notes.

3. Figures
==========

Routed, by the router's extraction: setup +8.6 ps at SS, hold +5.0 ps at FF,
no slew, capacitance, fanout or router violation. The routed trunk report read
a skew of 33.0 ps at SS and 27.3 ps at FF with the memory pins. The staging
slot gates' sinks lay -4.6 to +180.7 ps from their fh leaf registers, which
fh_clk, with no skew target, leaves to hold repair.
