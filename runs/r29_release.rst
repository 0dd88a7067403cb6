.. ============================================================================
.. r29_release.rst
.. Release run of the sign-off command for release 2.1
.. ============================================================================

======================================
r29: release run for release 2.1
======================================

1. Run
======

The sign-off command ran with its release bars on the build of run r28, in
the same clone of commit 4c6b775, after r28 had written ``signoff.csv``
(``signoff run signoff/smap.toml --release --out build/signoff/release``,
about 25 minutes, with ``make ci`` running in another clone beside it).
``signoff/pending`` was empty. The verdict was::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS smap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``excerpts/signoff_r29.txt`` holds every verdict line. Every figure equals
that of r28 (setup +12.0 ps, hold +6.4 ps, power 149.47 mW, 796.11 Msc/s,
28,740 um2, 70,585 cells after synthesis).

2. CI
=====

``bash .ci/run``, the README's test command, ran ``make ci`` in a fresh clone
of commit eae5d2b (the flow of 4c6b775 with the lane record bench added) with
an empty build folder and an empty home folder: ``ci: 49 passed, 0 failed`` in
61 minutes, with the release run beside it for its first 35 minutes. An
earlier ``make ci`` of commit 4c6b775 passed 46 of 46 steps in 50 minutes
beside run r28, and a third, of commit d5b000c alone on the machine, passed 49
of 49 in 58 minutes, against release 2.0's 34. Its new steps against release 2.0's 36 are the region and
memory gate faults, the ring frame, lane product and lane record benches with
their faults, the footprint check with its cases, and the slower grade's
timing with its bad cases. The fault copies of the region and memory gate
benches take about three minutes each, with three copies at a time; the rest
of the increase was not broken down by step.

3. Inputs of the release commit
===============================

The commits after 4c6b775 add documents, run records, the record file, the
pictures and the lane record bench with its make rules, planted faults and
the drawn mutant's patch (``bench/``, ``tools/sim.mk``, ``tests/cases/``,
``Makefile``). They change no input of the flow: ``git diff --stat 4c6b775``
over ``design.json``, ``rtl/``, ``tb/``, ``sim/``, ``model/``,
``constraints/``, ``flow/``, ``tools/synth.tcl``, ``tools/tools.mk`` and
``signoff/`` is empty, so ``make signoff`` at the release commit builds the
same layout, with three more own steps.
