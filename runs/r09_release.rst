.. ============================================================================
.. r09_release.rst
.. Release run of the sign-off command for release 1.0
.. ============================================================================

===========================================
r09: release run for release 1.0
===========================================

1. Run
======

The sign-off command ran with its release bars on the build of run r08, in
the same clone of commit cbae337, after r08 had written ``signoff.csv``
(``signoff run signoff/smap.toml --release``, 17 minutes, alone on the
machine). A release run compares its figures with the record and allows
nothing open, and ``signoff/pending`` is empty. The verdict was::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS smap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``excerpts/signoff_r09.txt`` holds every verdict line. Every figure equals
that of r08 (setup +15.6 ps, hold +6.3 ps, drop 2.64% and 2.58%, power
226.4 mW, ``msc_per_s`` 737.31).

2. Flow inputs of the release commit
====================================

The release commit adds documents, run records, the record file and the
picture, and changes no flow input. ``git diff --stat cbae337`` over
``design.json``, ``rtl/``, ``tb/``, ``sim/``, ``model/``, ``constraints/``,
``flow/``, ``tools/``, ``signoff/``, ``Makefile`` and ``.ci/`` is empty, so
the stage stamps of r08 stand for the release commit. Their sha256 sums, by
their first 16 digits, were these.

==========  ==================
Stage       Input stamp
==========  ==================
synth       2edfc28d6e899402
floorplan   9445255aeb082323
place       cc38c79e4ac314c9
scan        a95e09b590a47885
cts         3057dddf7ac41408
route       73347e4219e957d0
eco         6fe34ecdee13abdb
==========  ==================

The clone of run r08 was then moved to the release commit, and make eco on its build printed no changed input and ran no stage.

3. CI on the release commit
===========================

``bash .ci/run`` in a fresh clone of commit b9e589f, with an empty build
folder and an empty HOME, ran every step of ``make ci`` from synthesis to the
view checks and ended with ``ci: 22 passed, 0 failed`` after 25 minutes
30 seconds, package installation included, against the aim of 30 minutes.

4. What was not run
===================

The release bars of this configuration add nothing that r08 did not run: no
``[[fault]]`` or ``[[rebuilt]]`` entry is listed, so those checks do not
apply. The five checks that did not apply are those of r08.
