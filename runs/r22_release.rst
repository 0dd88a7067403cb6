.. ============================================================================
.. r22_release.rst
.. Release run of the sign-off command for release 1.3
.. ============================================================================

======================================
r22: release run for release 1.3
======================================

1. Run
======

The sign-off command ran with its release bars on the build of run r21, in
the same clone of commit 52a4c7d, after r21 had written ``signoff.csv``
(``signoff run signoff/smap_mute.toml --release --out
build/signoff/smap_mute_release``, about 20 minutes, alone on the machine).
``signoff/pending`` was empty. The verdict was::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS smap: 30 passed; not applicable: antenna, rebuilt, levels, faults

``excerpts/signoff_r22.txt`` holds every verdict line. Every figure equals
that of r21 (setup +13.6 ps, hold +6.3 ps, power 139.23 mW, 737.31 Msc/s,
31,131 um2, 66,654 cells in the patched copy's synthesis, no cell added,
removed, resized or moved).

2. Inputs of the release commit
===============================

The commits after 52a4c7d add documents, run records, the record file and the
pictures, and change no input of the flow, of the change or of its checks:
``git diff --stat 52a4c7d`` over ``design.json``, ``rtl/``, ``tb/``, ``sim/``,
``model/``, ``constraints/``, ``flow/``, ``tools/``, ``eco/``, ``signoff/``,
``tests/``, ``Makefile`` and ``.ci/`` is empty.
