.. ============================================================================
.. r31_clean_rebuild.rst
.. Release 2.2 from a fresh clone: one make signoff
.. ============================================================================

=================================================
r31: release 2.2 signed off from a fresh clone
=================================================

1. Run
======

Run r31 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 272fe63 with an empty build folder, alone on the machine apart from
an equivalence attempt of run r30 in its first hour. It took 86 minutes. It
ran release 2.1's RTL benches with their planted faults, rebuilt release
2.1's base layers, held them to their recorded sums, ran the base's own
checks, made release 2.2's change on them with the metal-only stage, ran the
project's checks on the result in the patched copy, and ran the sign-off
command on it, which renewed ``runs/signoff.csv``. All 35 own steps passed
and the sign-off command gave SIGNOFF PASS with 28 checks passed:

::

    PASS  crossings    14 of 14 items passed, 293 s
    PASS  equiv        6 of 6 items passed, 322 s
    PASS  slack        39 of 39 items passed, 324 s
    PASS  coverage     4 of 4 items passed, 336 s
    PASS  frozen       6 of 6 items passed, 349 s
    PASS  mutants      2 of 2 items passed, 352 s
    PASS  rtl          6 of 6 items passed, 734 s
    PASS  power        5 of 5 items passed, 810 s
    PASS  gatesim      24 of 24 items passed, 894 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS smap: 28 passed; not applicable: lock, antenna, rebuilt,
      levels, faults, record

The clone stood outside the project's parent folder, where the sign-off
command looks for the lock, so its lock check had nothing to compare. The
release run r32 on the same build, moved beside the lock, compared it.
``runs/excerpts/signoff_r31.txt`` holds the verdict lines and the power
table, and ``metal_immediate_r31.txt``, ``worst_paths_r31.txt`` and
``trunk_report_r31_*.txt`` the own reports.

2. Base layers
==============

``make base-check`` found the rebuilt synthesized netlist, placed DEF and
final DEF equal to the sums recorded from run r30's rebuild, and its bad case
(one cell moved in a copy of the final DEF) failed. The base's routed check,
floorplan, bump, SLVT (11.9%), trunk and spare checks passed as in run r28.

3. The change
=============

The metal-only stage made the same result as in run r30: 217 edits, no base
cell added, removed, resized or moved, 89 nets routed again, 12 flops out of
their chains, no router violation, 22 s. The sign-off command's frozen check
found no change of ports, pins, pin order, outline, placement or base
layers, and its goals counted one cell added (the partner tie of revision bit
0, which gains its first connection) and none removed, within the change's
goals. ``make immediate-checks`` passed its 22 steps, among them the
immediate mute bench (349 checks), the patched copy's region, gate, MUTE reset,
ring frame, product and lane record benches, the two-job equivalence and its
bad case, the reset bypass proof, the scan shift simulation through the 16
chains (chain 11 of 888 and chain 15 of 97 flops), the hand-off views and
their read-back, and the footprint check against release 2.0, identical pin
for pin and site for site. ``make immediate-mute-faults`` caught both planted
designs.

=====================================  =================  =================
Figure                                 Release 2.1 (r28)  Release 2.2 (r31)
=====================================  =================  =================
Setup slack, func SS                   +12.0 ps           +12.0 ps
Hold slack, func FF                    +6.4 ps            +6.4 ps
Workload power, typical                149.47 mW          149.48 mW
Throughput                             796.11 Msc/s       796.11 Msc/s
core_clk insertion, SS / FF            311.8 / 182.5 ps   311.9 / 182.4 ps
core_clk skew, SS / FF                 32.7 / 17.1 ps     32.7 / 17.0 ps
Static drop, VDD / VSS                 2.00% / 1.54%      2.00% / 1.54%
Excepted endpoints                     67,315             67,371
Wire length                            642,247 um         643,119 um
Cells after synthesis (sign-off)       70,585             70,668
Placed cells                           87,449             87,449
Lines, branches covered                100%, 99.7%        100%, 99.7%
Mutants caught, all / control          27 of 30, 18 of    28 of 30 (one
                                       20                 equivalent), 18
                                                          of 20
=====================================  =================  =================

The synthesized cells are those of the patched copy's synthesis, which the
sign-off command compares with the patched RTL; the layout keeps release
2.1's netlist with the spare cells wired in. The excepted endpoints rose by
56 with the change's flops and gates, and were not broken down further. The
new nets' wire, slew and slack are those
of run r30, equal figure for figure; the least setup slack of a new path is
+233.0 ps (chain 0's copy into its sample gates) and the least hold +24.3 ps
on a functional path.

4. After the run
================

The four-state reset check looked only at the ports, where no word flows in
it, so it did not cover the immediate mute's core copy. Commit d221639 added
a probe of the copy in the patched copy's check (``eco/immediate/xcheck.patch``)
and a bad case without the copy's core reset. On the RTL of this run the check
passed and the bad case failed (``end of reset: u_ring_node.cfg_immediate
xxxx``), in the working build; the layout and the sign-off are not touched by
it.

5. Not run
==========

The slower grade's timing and power scripts of release 2.1 were not run on
release 2.2, which changes no path that they report. The neutral trial's
whole sign-off left ``make signoff``; its moved-cell case ran and was caught
by the stage and by the frozen check.
