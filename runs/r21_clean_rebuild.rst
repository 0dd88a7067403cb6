.. ============================================================================
.. r21_clean_rebuild.rst
.. Clean rebuild and sign-off of release 1.3
.. ============================================================================

================================================
r21: clean rebuild and sign-off of release 1.3
================================================

1. Run
======

One ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
52a4c7d with an empty build folder, about 65 minutes, beside a ``make ci``
(``bash .ci/run``) of the same commit in another fresh clone. The run rebuilt
release 1.2's base, made release 1.3's metal-only change on its final routed
database, ran the project's checks on the change's layout from the patched
copy, signed the layout off with ``signoff/smap_mute.toml`` and wrote
``signoff.csv``. The sign-off command gave SIGNOFF PASS with 29 checks passed (the record not applicable, since the run writes it),
and 13 of 13 own steps passed; one of them, ``make mute-checks``, passed 14 of
14 checks. ``make ci`` passed 33 of 33 steps in 32 minutes, the change's stage
and the patched bench among them.

The base's synthesized netlist, final DEF, netlist and parasitics are equal
byte for byte to those of run r17 (commit ce883ac). The change's final DEF is
equal byte for byte to that of the working build of run r20.

``excerpts/signoff_r21.txt`` holds the verdict lines, the routed trunk reports
of the change's layout are ``excerpts/trunk_report_r21_ss.txt`` and
``excerpts/trunk_report_r21_ff.txt``, and ``excerpts/worst_paths_r21.txt``
holds the ten worst paths of each mode. ``smap_final.png`` and
``smap_spares.png`` are this run's pictures of the change's layout, scaled to
800 pixels wide with ImageMagick.

2. Changes since run r17
========================

=========================  ==========================================  ============================
Change                     Why                                         Commits
=========================  ==========================================  ============================
stamps by path inside the  the same build named by another path        545f16f
build folder               rebuilt it (record r17)
chain mute and ID 0x5302   release 1.3, as patches and a metal-only    0f958af, b6efa80
                           edit list on release 1.2
metal-only stage and       kept tie nets and chain lists; the spare    3fe1e16, 4278887
spare check                check of a change's result
shared sign-off settings   the change's configuration includes the     9d8d00a
                           block's settings
equivalence in two jobs    one job had not ended after 30 minutes      d0996d3, d960bb6, 0429987,
                           (record r20)                                1222af6, 52a4c7d
given final files          an inner make rebuilt the flow in the       e0bd523
                           change's layout folder (record r20)
=========================  ==========================================  ============================

3. Figures
==========

The table compares release 1.3 with release 1.2. Timing and power rest on the
typical-only SRAM views and are estimates.

====================================  =======================  =======================
Figure                                Release 1.2 (r17)        Release 1.3 (r21)
====================================  =======================  =======================
Sign-off command                      SIGNOFF PASS, 28 passed  SIGNOFF PASS, 29 passed
Setup slack, func SS                  +13.6 ps                 +13.6 ps
Hold slack, func FF                   +6.3 ps                  +6.3 ps
Workload power, typical corner        139.33 mW                139.23 mW
Standard cell leakage, TT / SS        0.17 / 1.36 mW           0.166 / 1.359 mW
core_clk insertion, SS / FF           303.8 / 181.8 ps         303.8 / 181.8 ps
core_clk skew, SS / FF                36.0 / 21.9 ps           35.4 / 21.9 ps
Flops behind the regional gates       95.2%                    95.1%
Static drop, worse rail               1.39%                    1.39%
Placed cells                          83,405                   83,405
Cells added, removed, resized, moved  n/a                      0, 0, 0, 0
Nets routed again                     n/a                      193
Flops of chains 10, 11, 14, 15        813, 813, 1,927, 96      805, 805, 1,923, 88
Throughput                            737.31 Msc/s             737.31 Msc/s
====================================  =======================  =======================

The worst setup path is a lane product path of lane 0 at +10.3 ps in the
layout tool's own report and +13.6 ps in the sign-off command, the same paths
as in release 1.2. No path of the change is among the ten worst of either mode.

4. Not checked
==============

The mutant draw held no mutant of the new logic (record r20). The
equivalence bad case is caught as not proved, not as a difference. The record
check could not apply, since this run writes the record; run r22 applies it.
