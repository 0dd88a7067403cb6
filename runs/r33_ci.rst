.. ============================================================================
.. r33_ci.rst
.. CI of release 2.2 with its steps side by side
.. ============================================================================

==========================================
r33: CI of release 2.2, steps side by side
==========================================

1. Run
======

Run r33 is ``bash .ci/run`` in a fresh clone of commit d221639 with an empty
build folder and an empty home folder, alone on the machine. It passed 65 of
65 steps in 36.2 minutes (2,172 s of the runner, from the package install to
the report), with 13.1 GB of memory in use at most.

The steps are those of release 2.1's CI, the runner's own case, and 15 steps
of release 2.2's change: the patched copy and its synthesis, the base's sums
and their bad case, the change's layout on CI's own base, its two-job
equivalence and the bad case, the spare and net reports with their bad cases,
the patched bench with coverage and mutants through the change's
configuration, the immediate mute bench with its planted designs and the
four-state check's bad case. Release 2.1's CI ran 49 steps one after another
in 58 minutes alone on the machine (commit d5b000c).

2. How the steps run
====================

``ci/steps.txt`` gives each step its threads and the steps it waits for, and
``ci/run_steps.py`` starts a step once those have passed. Steps of 8 threads
(the layout chain and the heavy checks) run one at a time, and the lighter
ones share the other 7 of the 15 threads. The layout chain to the ECO stage
took 301 s, and every later 8-thread step waited for its turn behind it, so
the run is held by that one-at-a-time share: its steps add up to the whole
2,172 s. The heaviest of them were the hand-off views and their read-back
(386 and 376 s), the bad case of the change's equivalence, which runs to its
240 s budget (225 s), the two function checks with coverage and mutants (208
and 165 s), the early sign-off (197 s) and the moved-cell case of the
metal-only stage (184 s). The machine's cores were 5.0 busy on average: the
views steps and the moved-cell case used about 2 cores each, but were not
shown to fit beside another 8-thread step at their peaks, so they keep the
share to themselves. ``runs/excerpts/ci_r33.txt`` gives every step's wall and
CPU time.

==================================  ==========  ===================
Run                                 Steps       Wall time, alone
==================================  ==========  ===================
Release 2.1, one after another      49          58 min (d5b000c)
Release 2.2, side by side (r33)     65          36.2 min (d221639)
==================================  ==========  ===================

The report fails on a failed step and names every step that waited for it as
not run (``make ci-cases``, which CI runs). A step list with a failing
synthesis made all 32 steps downstream of it fail as not run, with the
report's last line ``ci: 18 passed, 32 failed`` and a non-zero exit.
