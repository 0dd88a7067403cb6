.. ============================================================================
.. r32_release.rst
.. Release run of release 2.2 on the build of r31
.. ============================================================================

=====================================
r32: release 2.2's release run
=====================================

Run r32 is ``make immediate-signoff SIGNOFF_FLAGS=--release`` on the build of
run r31 (commit 272fe63), with the clone moved beside the project's lock
first, so that the lock check compared it; nothing was built again. It took
17 minutes and gave SIGNOFF PASS with 30 checks passed, the lock and the
record among them:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 347 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS smap: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equalled the record of r31: setup +12.0 ps, hold +6.4 ps,
149.48 mW, 796.11 Msc/s, 28,740 um2, 70,668 synthesized cells, 643,119 um of
wire. Its mutant draw was r31's, 28 of 30 with one proved equivalent and 18
of 20; the four survivors are release 2.0's (verification report, section
8). ``runs/excerpts/signoff_r32.txt`` holds its verdict lines.
