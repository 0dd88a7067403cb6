.. ============================================================================
.. r16_release.rst
.. Release run of the sign-off command for release 1.1
.. ============================================================================

===========================================
r16: release run for release 1.1
===========================================

1. Run
======

The sign-off command ran with its release bars on the build of run r15, in
the same clone of commit 3591df0, after r15 had written ``signoff.csv``
(``signoff run signoff/smap.toml --release --out build/signoff/release``, 20
minutes, alone on the machine, with an empty environment as in r15).
``signoff/pending`` was empty. The verdict was::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS smap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``excerpts/signoff_r16.txt`` holds every verdict line. Every figure equals
that of r15 (setup +34.6 ps, hold +5.9 ps, power 140.05 mW, 737.31 Msc/s,
31,131 um2, 66,714 cells).

2. Flow inputs of the release commit
====================================

The commits after 3591df0 add documents, run records, the record file, the
picture and a tool note (``tools/README.rst``), and change no stage input.
``git diff --stat 3591df0`` over ``design.json``, ``rtl/``, ``tb/``, ``sim/``,
``model/``, ``constraints/``, ``flow/``, ``signoff/``, ``Makefile`` and
``.ci/`` is empty, so the stage stamps of r15 stand for the release commit.
Their sha256 sums, by their first 16 digits, were these.

==========  ==================
Stage       Input stamp
==========  ==================
synth       cba247f22bcb0f92
floorplan   66ce4c5545e379f8
place       7bd07aa37bfc4f18
scan        05fe983c92e15c2c
cts         9f0bdefbfc76b8bf
route       d01c371d08289f2f
eco         8c7502ee80dfb822
==========  ==================
