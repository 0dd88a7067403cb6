.. ============================================================================
.. r25_release.rst
.. Release run of the sign-off command for release 2.0
.. ============================================================================

======================================
r25: release run for release 2.0
======================================

1. Run
======

The sign-off command ran with its release bars on the build of run r24, in
the same clone of commit 29f29ac, after r24 had written ``signoff.csv``
(``signoff run signoff/smap.toml --release --out build/signoff/smap_release``,
about 17 minutes, alone on the machine). ``signoff/pending`` was empty. The
verdict was::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS smap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``excerpts/signoff_r25.txt`` holds every verdict line. Every figure equals
that of r24 (setup +15.6 ps, hold +5.6 ps, power 139.19 mW, 737.31 Msc/s,
28,740 um2, 66,527 cells after synthesis).

2. CI
=====

``bash .ci/run``, the README's test command, ran ``make ci`` in a second fresh
clone of commit 29f29ac with an empty build folder and an empty home folder,
beside no other run: ``ci: 36 passed, 0 failed`` in 34 minutes. Its steps
include the MUTE reset bench and its faults, the bump and floorplan checks
with their bad cases, the flow through routing and the ECO stage, the scan
shift simulation, equivalence, the reset bypass proof, the views and the
neutral metal-only trial with its moved-cell case.

3. Inputs of the release commit
===============================

The commits after 29f29ac add documents, run records, the record file and the
pictures, and change no input of the flow or of its checks: ``git diff --stat
29f29ac`` over ``design.json``, ``rtl/``, ``tb/``, ``sim/``, ``model/``,
``constraints/``, ``flow/``, ``tools/``, ``signoff/``, ``tests/``,
``Makefile`` and ``.ci/`` is empty.
