.. ============================================================================
.. r18_release.rst
.. Release run of the sign-off command for release 1.2
.. ============================================================================

===========================================
r18: release run for release 1.2
===========================================

1. Run
======

The sign-off command ran with its release bars on the build of run r17, in
the same clone of commit ce883ac, after r17 had written ``signoff.csv``
(``signoff run signoff/smap.toml --release --out build/signoff/release``,
20 minutes, alone on the machine, with an empty environment as in r17).
``signoff/pending`` was empty. The verdict was::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS smap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``excerpts/signoff_r18.txt`` holds every verdict line. Every figure equals
that of r17 (setup +13.6 ps, hold +6.3 ps, power 139.33 mW, 737.31 Msc/s,
31,131 um2, 66,361 cells).

2. Flow inputs of the release commit
====================================

The commits after ce883ac add documents, run records, the record file, the
pictures and the generated spare group table, and change no stage input.
``git diff --stat ce883ac`` over ``design.json``, ``rtl/``, ``tb/``, ``sim/``,
``model/``, ``constraints/``, ``flow/``, ``tools/``, ``signoff/``,
``Makefile`` and ``.ci/`` is empty, so the stage stamps of r17 stand for the
release commit. Their sha256 sums, by their first 16 digits, were these.

==========  ==================
Stage       Input stamp
==========  ==================
synth       008be219ce5c84ed
floorplan   c275ae7a4ad03776
place       cb31f68d2cf58040
scan        3d1475fede6862c6
cts         1a6e58c488a41066
route       b1d2edeb7474f20c
eco         2c9f912fb86f20ff
==========  ==================

These are the stamps of r17's last rebuild (record r17, section 1), whose
final files equal those of its first.
