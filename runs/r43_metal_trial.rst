.. ============================================================================
.. r43_metal_trial.rst
.. Whole sign-off of the neutral metal-only trial on release 2.3
.. ============================================================================

================================================================
r43: whole sign-off of the neutral metal-only trial, release 2.3
================================================================

Run r43 is ``make metal-signoff`` in a working build of commit 83a4270, whose
final layout equals run r40's byte for byte (sha256 of the final DEF). It
runs the neutral trial of ``flow/metal_edits/trial.txt``, redrawn on release
2.3's layout in record r39, through the metal-only stage and the sign-off
command with the base layers frozen (``signoff/smap_trial.toml``). The stage
changed no base cell, routed 10 nets again and left no router violation, and
the sign-off command gave SIGNOFF PASS with 30 checks passed in 14.6 minutes:

::

    PASS  frozen       6 of 6 items passed, 270 s
    PASS  equiv        6 of 6 items passed, 241 s
    PASS  slack        39 of 39 items passed, 228 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS smap: 30 passed; not applicable: antenna, rebuilt, levels, faults

A metal-only change on release 2.3's base layers therefore signs off with the
frozen check and the project's limits, as on release 2.1 (run r28). The
trial is never released. ``runs/excerpts/signoff_r43.txt`` holds the verdict
lines.
