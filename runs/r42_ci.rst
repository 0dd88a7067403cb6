.. ============================================================================
.. r42_ci.rst
.. CI on release 2.3 from a fresh clone
.. ============================================================================

=========================================
r42: CI on release 2.3 from a fresh clone
=========================================

Run r42 is ``bash .ci/run`` in a fresh clone of commit 194198e, which records
runs r40 and r41, with an empty build folder and an empty home folder, alone
on the machine. All 55 steps passed in 663 s (11.1 minutes with the package
install), 9.5 cores busy on average and 12.8 GB of memory at most:

::

    10 steps, 487 s running and 177 s held for threads
    wall time 663 s, at most 15 threads planned
    machine: memory in use at most 12.8 of 47.2 GB, busy cores 9.5 on average and 15.0 at most (5 s samples)
    ci: 55 passed, 0 failed

Against run r37 (65 steps, 883 s) the steps of release 2.2's metal-only
change are gone: the base's sums, the change's layout, its two-job
equivalence and its bad case, its spare, path and bench steps. Added are the
credit loop case, the four-state case, the immediate mute bench and its
planted designs on the tree itself, and the scan shift simulation's
reset-pin case. The critical path runs through the layout chain and the
hand-off views, with the placement held 175 s for cores while the RTL fault
sets ran. ``runs/excerpts/ci_r42.txt`` holds the report.
