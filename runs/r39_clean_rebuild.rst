.. ============================================================================
.. r39_clean_rebuild.rst
.. Release 2.3 from a fresh clone: SIGNOFF PASS, three own steps failed
.. ============================================================================

============================================================
r39: release 2.3 from a fresh clone, three own steps failed
============================================================

1. Run
======

Run r39 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit bf8905f with an empty build folder, beside the lock, alone on the
machine. It took 47.5 minutes. Its layout is the layout of run r38's build C,
byte for byte (placed and final DEF). The sign-off command gave SIGNOFF PASS
with 28 checks passed, and 45 of the 48 own steps passed:

::

    PASS  crossings    13 of 13 items passed, 194 s
    PASS  slack        39 of 39 items passed, 250 s
    PASS  mutants      2 of 2 items passed, 672 s
    PASS  ir           2 of 2 items passed, 816 s
    SIGNOFF PASS smap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    grade-timing: 16 passed, 2 failed
    metal_eco.tcl, 203 metal_eco: no net u_ring_node._004_
    BROKEN tests/cases/metal_edits_moved_cell.txt: the stage failed for another reason
    signoff: 45 passed, 3 failed

2. Failures and fixes
=====================

**Slower grade.** Two agreement items of ``make grade-timing`` failed, both
hold at FF:

::

    FAIL  same_as_route_ff_min           own 6.46 ps, routed check 5.3 ps
    FAIL  same_as_route_shift_ff_min     own 2.63 ps, routed check 5.3 ps

Both worst paths are port paths. The routed check loads SS and FF in one
session, and the port budgets take their reference registers over every
loaded corner, so its worst hold was an ``ingress_data`` path into
``u_ingress_unpack.beat_q[3]``. The one-corner session read its constraints
before the parasitics, so its references came from unextracted arrivals, and
its worst shift hold was ``scan_out[13]``. The sign-off command read +6.49 ps
in both modes. The sessions now read the parasitics first, which gives +6.46
ps in both modes, and the ECO stage writes the worst slack of the register
paths alone. The verdicts hold the sessions to those figures within 0.5 ps
and show the whole-block figures. On this layout all eight agree exactly.

**Metal-only trial.** The trial's edit list named the nets of release 2.1's
netlist, which the new synthesis names otherwise. It was redrawn on this
layout: the buffer of group g22 into ``u_beam_tracker._1157_``, the inverter
pair of g26 into ``u_ingress_unpack._23463_`` and the buffer of g06 into
``u_ring_node._0499_`` and ``remap7689``. The stage also read every chain
flop's SI pin and stopped on the reset synchronizers' cleared flops, which
shift through the multiplexer in front of them; it now passes them. The
trial then passed with 10 nets routed again, and the moved-cell case failed
the stage and the frozen check, in a working build of the same layout.

3. Figures
==========

The table gives the figures against release 2.2 (run r31), from the sign-off
command's report and the trunk reports of the final layout.

======================================  ==================  ==================
Figure                                  Release 2.2 (r31)   Release 2.3 (r39)
======================================  ==================  ==================
Setup slack, func SS                    +12.0 ps            +19.5 ps
Hold slack, func FF                     +6.4 ps             +6.5 ps
Workload power, typical                 149.48 mW           149.38 mW
Throughput                              796.11 Msc/s        796.11 Msc/s
core_clk insertion, SS / FF             311.9 / 182.4 ps    301.0 / 178.2 ps
core_clk skew, SS / FF                  32.7 / 17.0 ps      32.3 / 19.4 ps
Flops behind the regional gates         95.4%               95.4%
Static drop, VDD / VSS                  2.00% / 1.54%       2.00% / 1.54%
Placed cells (sign-off)                 87,449              86,942
Registers                               16,731 (2.1)        16,743
Coverage, lines / branches              100% / 99.7%        100% / 99.7%
Mutants, all / control                  28 of 30 / 18 of    28 of 30 / 18 of
                                        20                  20
======================================  ==================  ==================

The four surviving mutants are release 2.0's. Run r40 repeated the run on the
fixed scripts.
