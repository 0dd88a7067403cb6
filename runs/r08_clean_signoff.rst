.. ============================================================================
.. r08_clean_signoff.rst
.. One make signoff from a fresh clone, with the record renewed
.. ============================================================================

=================================================
r08: make signoff from a fresh clone
=================================================

1. Run
======

Commit cbae337 was cloned into a new folder with an empty build folder, and
``make signoff SIGNOFF_FLAGS=--record LAYOUT_THREADS=8 SYNTH_THREADS=8`` ran
in one piece, alone on the machine. It rebuilt every stage from synthesis to
the ECO stage and the GDS, ran every own script and then the whole sign-off
command, which wrote ``signoff.csv``. The run took 44 minutes 31 seconds, of
which the sign-off command took about 17 minutes. Its last lines were::

    SIGNOFF PASS smap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: 15 passed, 0 failed

``excerpts/signoff_r08.txt`` holds every verdict line, and
``excerpts/trunk_report_r08_ss.txt`` and ``trunk_report_r08_ff.txt`` the routed
trunk reports. An earlier attempt from another fresh clone of the same flow
inputs (commit 140a15e) passed the 14 steps before the sign-off and then
stopped there, because the sign-off command takes ``--record`` and
``--release`` only in separate runs::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

2. Steps
========

Every step of ``make signoff`` passed. The table gives what each one found.

=======================  ==================================================================
Step                     Result
=======================  ==================================================================
``regions``              12 of 12 bench runs with the region checks armed
``xcheck``               no control or data output unknown after each reset
``eco``                  0 cells changed, 0 nets routed again, 0 router violations
``check-route``          12 of 12 (worst slack of each scene, slew, capacitance, fanout,
                         router violations)
``final``                GDS and picture written
``check-floorplan``      41 of 41, starting utilization 62.98% of the frozen core
``check-slvt``           11.9% SLVT (9,109 of 76,758 placed instances), limit 25%
``trunk-report``         16 of 16 at SS and at FF after the tree, on estimated wires
``final-trunk-report``   16 of 16 at SS and at FF on the routed layout
``scan-sim``             16 chains shift through 5,768 cycles at 10 ns
``equiv``                final netlist proved equal to the RTL
``views``                LEF, three models, netlist, SPEF, GDS, two SDCs, trunk reports
``check-views``          13 of 13 view checks, 8 of 8 for each SDC, 8 of 8 for each model
``worst-paths``          four tables written (section 4)
``full-signoff``         SIGNOFF PASS, 28 checks passed, 6 not applicable
=======================  ==================================================================

3. Figures
==========

The main figures are these. The floorplan, macros and pins are those of every
earlier run, and the ECO stage found nothing to repair.

=====================================  ===================  =====================
Figure                                 Target               r08
=====================================  ===================  =====================
Setup slack, every mode and corner     0 or more            +15.6 ps (func SS)
Hold slack, every mode and corner      0 or more            +6.3 ps (func FF)
Die area                               31,135 um2 or less   31,131 um2
Static IR drop, VDD / VSS              3% or less           2.64% / 2.58%
Power on the workload                  none                 226.4 mW
Throughput ``msc_per_s``               710 or more          737.31
core_clk insertion delay, SS / FF      380 ps or less       280.0 / 163.6 ps
core_clk skew, SS / FF                 60 ps or less        25.7 / 18.6 ps
Flops behind the six gates             85% or more          95.2%
Worst enable slack, SS / FF            0 or more            +246.9 / +128.3 ps
Mutants, all / control                 85% / 70%            27 of 30 / 18 of 20
=====================================  ===================  =====================

Against r05 the setup slack rose from +14.6 to +15.6 ps and the hold slack
from +5.4 to +6.3 ps. The flow now rebuilds the routing stage from the frozen
floorplan settings at eight threads, and the layout differs from r03's in the
repair buffers (78,582 placed cells against 78,355). Every figure rests on the
typical-only SRAM views and is an estimate.

4. Worst paths
==============

``excerpts/worst_paths_r08.txt`` gives the ten worst setup paths at SS and
the ten worst hold paths at FF of each mode, from ``make worst-paths`` on the
final layout. These tables come from OpenSTA on the flow's own SPEF. The
sign-off command extracts the layout itself and gives 6.6 ps more setup slack
(+15.6 ps) and 0.1 ps more hold slack (+6.3 ps), and its own reports list the
same paths first. After the multiplier paths its setup report gives the
release of ``core_rst_n`` into the regional hold registers at +30.7 ps, which
the one-period bound of the reset and the reset's fanout limit.

Functional setup at SS (+9.0 to +13.0 ps) is the multiplier of the lanes.
Every one of the ten runs from a coefficient or sample register, or a partial
product, through 15 to 21 cells into the product registers of
``u_product`` in the same lane. Cells take 537 to 567 ps and wires 3 to 7 ps,
so logic depth limits these paths. Launch and capture share the lane's gate,
and the 5% derate on the tree below it costs about 14 ps net of the
reconvergence credit. The lanes sit on both sides of the keep-out, and the
paths appear in lanes of both groups, so the keep-out's flanks do not bind.

Functional hold at FF (+6.2 to +8.3 ps) is the scan stitch. Every one of the
ten is the output of one flop wired straight to the scan input of its
neighbour in the chain, with no cell between and less than 0.3 ps of wire.
The data path is only the flop's clock-to-output of about 24 ps, against a
hold requirement of 6.5 ps, the 8 ps hold uncertainty and about 4 ps of skew
between the two flops after the reconvergence credit. Local skew inside one
region and the hold time of the scan input limit them. These paths are timed
in the functional mode as well because the scan input's check holds whatever
``scan_en`` is.

Scan shift setup at SS (+4,504 ps and more) is the ring input: ``ring_in``
into ``ring_node`` through 3 to 7 cells, against the 5 ns input budget in a
10 ns period. The budget limits it, and logic and wire take under 160 ps.

Scan shift hold at FF is the same set of scan stitch paths as in the
functional mode, with the same figures.

5. Timing models against the routed block
=========================================

``check-views`` timed each model at SS and FF in a wrapper and compared it with
the routed block under the same conditions (zero budgets, ideal input edges,
4 fF loads), with a limit of 2 ps or 2%, whichever is larger. Every port passed.
The table gives the largest difference of each group in ps, from
``views/check_model_ss.log`` and ``check_model_ff.log``.

============================  ========================  =====  ==============  ==============
Ports                         Figure                    Ports  SS              FF
============================  ========================  =====  ==============  ==============
West inputs                   setup                     243    -0.16           +0.11
West inputs                   hold                      243    +0.07           -0.09
``ring_in``                   setup                     8      +1.68           +0.19
``ring_in``                   hold                      8      +0.48           +0.11
East outputs                  latest clock-to-output    180    +0.13           +0.23
East outputs                  earliest clock-to-output  180    -0.15           -0.08
``ring_out``                  latest clock-to-output    8      +0.08           +0.07
``ring_out``                  earliest clock-to-output  8      +0.08           -0.08
============================  ========================  =====  ==============  ==============

The two hand-off SDCs, read alone in fresh OpenSTA sessions with the final
netlist and SPEF, gave the routed block's worst slack to the picosecond in
both modes at SS and FF (func +8.994 and +17.618 ps at SS, +251.008 and
+6.191 ps at FF).

6. What was not run or not checked
==================================

The sign-off command's notes state what its checks leave out. Its DRC deck ran
on 66 of the die's 330 windows. Its LVS traced metal and vias to the cells'
pins, since the kit has no LVS deck. Its RTL check proved all but 1,491 of
49,793 compare points and took those over 20,000 random cycles, and the
equivalence check of the own flow gave a full proof. The region checks run on
the RTL only. The two reset crossings of scheme ``other`` are taken on their
reason. Scan capture mode was not timed or simulated. ``make ci`` and the
release run of the sign-off command are recorded separately.
