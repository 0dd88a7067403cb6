.. ============================================================================
.. r34_upkeep.rst
.. Release 2.2 upkeep: CI time, exceptions, bands, slower grade
.. ============================================================================

=============================================================================
r34 to r37: CI time, excepted endpoints, band table, slower grade, sign-off
=============================================================================

Release 2.2 is unchanged: no RTL, patch, constraint, flow setting, edit list
or limit was touched, and no figure of its sign-off (runs r31 and r32)
moves. Run r34 is the set of analyses below on release 2.2's final layout,
run r35 is CI from a fresh clone of commit 4ccf050, alone on the machine,
run r36 is ``make signoff`` from a fresh clone of commit 43d312a, which
holds this work, and run r37 is CI again from commit ce56b1f. The scripts of r34 are those of commit 386f5c2.

1. CI in 14.7 minutes
=====================

Run r33 took 36.2 minutes with 5.0 of the 15 cores busy on average. Every
step of 8 threads ran in one share, one at a time, so those steps added up
to the whole run, and several of them used about two cores.

Three changes followed.

* ``ci/steps.txt`` gives each step the cores that its CPU time over its wall
  time in r33 supports, rounded up, and its wall time there as its planned
  seconds. A tool inside a step keeps its pinned thread count (8 for the
  stages), so every result is the same. ``base-check`` shows it: CI's
  rebuilt base equals release 2.1's recorded sums in r35.
* ``ci/run_steps.py`` starts ready steps by their remaining path, the
  longest first, within 15 cores, and a step that does not fit lets the
  next ones that fit go ahead. The report adds each step's cores and start,
  and the run's critical path: from the step that ended last, back through
  the step that it waited for which ended last, with the time that each was
  held for cores.
* The parts of ``trunk-report``, ``final-trunk-report``, ``views`` and
  ``check-views`` that do not depend on each other run side by side. The
  model check's cases write files of their own for this, and
  ``check-views`` gathers its seven parts' results once all have ended. On
  r35's build, a driver cell that the libraries lack
  (``BUDGET_DRIVER=NO_SUCH_CELL``) made it fail with ``7 parts, 2 failed``.

No wait was dropped, since each one that r33 had guards a file that the
waiting step reads. No step repeats another's result: the nearest are the
netlist conversions of the reset bypass proof and its bad case, which take
seconds, and the spare check and its bad case, which read the same DEF in
sessions of their own (13 to 16 s each) because each must pass or fail
alone.

The table gives the runs. Run r35 kept every step of r33 with the same work
(65 steps, the same benches, seeds, mutants, proofs, budgets and bad cases).

==============================  =====  ===========  ===========  ==========
Run                             Steps  Wall time    Busy cores   Commit
==============================  =====  ===========  ===========  ==========
r33, one 8-thread share         65     36.2 min     5.0          d221639
r35, by cores and path          65     14.7 min     11.6         4ccf050
==============================  =====  ===========  ===========  ==========

The wall time is the runner's, 882 s in r35, and the whole ``.ci/run`` with
its package install took 885 s. Memory in use peaked at 13.7 GB. The steps
that now run their parts side by side changed as below (wall time in s).

======================  =====  =====
Step                    r33    r35
======================  =====  =====
trunk-report            168    86
final-trunk-report      210    92
views                   386    164
check-views             376    87
======================  =====  =====

The critical path of r35 runs through the layout chain into the change's
layout, its equivalence and the equivalence's bad case, which runs to its
240 s budget. It was held 138 s for cores in all, 115 s of them by the bad
case, which waited for 5 cores behind the two function checks with coverage
and mutants. ::

  critical path             threads  start s   wall s    cpu s   held s
    synth                        2        0       19       27        0
    floorplan                    2       19        3        2        0
    place                        5       25       26       97        4
    scan                         2       51        1        2        0
    cts                          6       71      209     1098       19
    route                        5      280       97      325        0
    eco                          4      378       13       54        0
    immediate-layout             2      391       74      133        0
    immediate-equiv              2      464       67       99        0
    immediate-equiv-cases        5      647      235     1064      115
    10 steps, 745 s running and 138 s held for threads

Run r37 repeated CI alone on the machine from a fresh clone of commit
ce56b1f, which adds the records and the make rules of sections 2 and 4: 65
of 65 steps in 883 s, 11.7 cores busy on average. A trial of the same list
on commit 7ae9bb2, with other work on the machine, took 931 s and is not a
record. ``runs/excerpts/ci_r35.txt`` gives every
step. The lock check compared the project with the lock in r35 (PASS, 2 of 2
items), which r33's clone, outside the lock's parent folder, could not.

2. Excepted endpoints
=====================

The sign-off command records how many endpoints each exception covers, per
mode, in its audit of the constraints (the ``covers`` lines). Its figure of
67,371 excepted endpoints for release 2.2 (r31) against 67,315 for release
2.1 (r28) is the sum of those lines over both modes at SS: func 7,435 and
shift 59,936 against 7,403 and 59,912. ``make excepted-endpoints`` lists the
endpoints that each exception matches with the timer on the same final
layout and constraints, and holds each count to the record. All four
sessions (two releases, two modes) matched the record on every line. Four
bad records each fail at the line that their header names
(``make excepted-endpoints-cases``).

The table gives the functional mode. Each count is both the record's and the
listing's.

==============================  ==============  ======================  =====  =====
Exception (line)                Command         Covers                  2.1    2.2
==============================  ==============  ======================  =====  =====
smap_ports.sdc:74 / 76          max / -hold     core_rst_n release      960    964
smap_ports.sdc:79 / 81          max / -hold     fh_rst_n release        1,197  1,197
smap_ports.sdc:84 / 86          max / -hold     ring_rst_n release      51     55
smap_ports.sdc:99 / 101         max / -hold     fh_clk to core_clk      271    271
smap_ports.sdc:104 / 106        max / -hold     core_clk to fh_clk      68     68
smap_ports.sdc:109 / 111        max / -hold     ring_clk to core_clk    34     38
smap_ports.sdc:114 / 116        max / -hold     core_clk to ring_clk    2      2
smap_func.sdc:31, core_rst_n    false path      reset pin to data pins  959    963
smap_func.sdc:31, fh_rst_n      false path      reset pin to data pins  1,196  1,196
smap_func.sdc:31, ring_rst_n    false path      reset pin to data pins  50     54
smap_func.sdc:38 / 40           false path      scan_in / scan_out      16     16
==============================  ==============  ======================  =====  =====

A pair of lines (max / -hold) covers the same count on each line and both
count. Shift mode has the seven pairs of ``smap_ports.sdc`` alone, with
+4 on the lines of core_rst_n, ring_rst_n and the ring to core crossing. A
``-hold`` false path counts, as the record does, the one pin of each reset
that only a max path reaches (the bypass input of its synchronizer).

The 56 new endpoints are 8 D pins, each counted under several exceptions. No
endpoint left an exception, and no SI, SE, clock or port endpoint changed.

* ``spare_g04_sdfh_0`` to ``_3/D``, the core copy, 36 counts: core_rst_n's
  release bound and hold false path and its data pin false path, and the
  ring_clk to core_clk bound and hold false path, in func (5 each), and the
  same four bounds in shift (4 each).
* ``spare_g05_sdfh_0`` to ``_3/D``, ``MUTE`` bits 7:4, 20 counts:
  ring_rst_n's release bound, hold false path and data pin false path in
  func (3 each), and the first two in shift (2 each).

The transfer flops (g06) add none, since their inputs stay on ring_clk.

``make immediate-excepted-paths`` then takes each functional exception in a
timer session of its own and lists every path through the change's cells
that it matches. The ring_clk to core_clk pair matches exactly the four
transfer-to-copy paths (``spare_g06_sdfh_n`` to ``spare_g04_sdfh_n/D``),
the listed crossing. The reset lines of core_rst_n and ring_rst_n match
the reset paths into the copy and into ``MUTE`` bits 7:4 and their read-back,
whose data pin false path rests on the reset bypass proof that r31 passed.
No other exception matches a path of the change, so no path of the
immediate mute hides behind an exception. A false path through chain 0's
mute buffer, the bad case, fails as expected. The run used the layout that
CI run r35 rebuilt, whose final DEF and netlist equal r31's by sha256.
``runs/excerpts/exceptions_r34.txt`` gives the lines.

The timer lost paths of a query that joins clocks and ``-through`` after
queries of another shape in one session, and a second query freed the paths
of the first. Each exception therefore has a session of its own, each query
is read at once, and each is repeated and must give the same count.

3. Band table
=============

The specification's band table placed the ring node in the center strip
south of the keep-out. ``make cell-extent`` on r31's final layout counts
the ring node's 457 cells by band: 445 in the east band south of the
keep-out, nine tenths of them within x = 196.5 to 205.1 um and y = 2.0 to
15.0 um, 8 at the north edge of the center strip (the request synchronizer
and six gates) and 4 in the east band north of the keep-out. The spare
groups g04 to g07 stand within x = 195.5 to 201.5 um and y = 8.2 to 13.4 um.
The center strip south of the keep-out holds 2,286 cells of the ingress
unpack and 1,163 of the precoder loader instead. Release 2.1's layout gives
the same counts, since the change moved no cell. The table and the design
review's note now say so. A pattern that matches no cell fails the query.

4. Slower grade on release 2.2
==============================

``make grade-timing`` and ``make grade-power`` ran on r31's final layout with
the variables that ``make immediate-grade`` gives them: the metal-only
stage's whole-block table stands for the routed check, and r31's sign-off
calibrates the power. The power report took the record of a metal-only
change only after a fix, since that run also lists the base's final DEF for
its frozen check; the base's DEF against that record now fails.
``make immediate-grade`` in r35's build repeated the figures. The table
compares them with release 2.1's.

====================================  ======================  ======================
Figure                                2.1 (r28)               2.2 (r34)
====================================  ======================  ======================
Setup, func SS, 1474.56 MHz           +58.81 ps               +58.80 ps
Setup, func FF, 1474.56 MHz           +239.39 ps              +240.26 ps
Hold, func SS / FF                    +21.64 / +6.93 ps       +21.64 / +6.93 ps
Setup, func SS, 1597.44 MHz           +6.64 ps                +6.63 ps
Setup, shift SS / FF                  +4,482.4 / +4,578.6 ps  +4,455.3 / +4,567.6 ps
Power, 1474.56 MHz, calibrated        143.67 mW               143.68 mW
Power, 1474.56 MHz, own raw           184.25 mW               184.18 mW
====================================  ======================  ======================

Shift setup at SS fell by 27 ps on the paths from ``ring_in[4]`` to
``ring_in[7]``, whose nets now also drive the gates of ``MUTE`` bits 7:4
(worst ``ring_in[6]`` to ``ring_out_q[6]``, against ``ring_in[3]`` to
``frame_mine_q`` in r28). The metal-only report cut by one line fails the
verdicts. The figures rest on the typical-only SRAM views and are
estimates.
``runs/excerpts/grade_r34.txt`` gives the lines.

5. Sign-off after the change of the scripts
===========================================

The steps that now run side by side are also steps of ``make signoff``, so
run r36 repeated it from a fresh clone of commit 43d312a with an empty build
folder, beside the lock, without ``--record``. Its 36 own steps passed in
3,957 s (r31: 35 steps in 86 minutes, before the four-state check's bad case
was added), and the sign-off command gave SIGNOFF PASS with 30 checks
passed, lock and record included. Every one of its 109 figures equals r31's
except the RTL simulation time. ``runs/excerpts/signoff_r36.txt`` gives the
verdict lines.

6. Not run
==========

The excepted endpoint listings and the grade ran on r31's build, and the
change's path classes on r35's identical rebuild. The throughput at 1474.56
MHz was not measured again on release 2.2's RTL.
