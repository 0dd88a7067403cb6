.. ============================================================================
.. README.rst
.. Table of the implementation runs of smap
.. ============================================================================

===========
Run records
===========

Each run below decided something. Its record gives the reports' lines, the
cause, the fix that followed and the figures before and after. Timing is at the
SS corner in the functional mode for setup and at the FF corner for hold.
Placement figures use ideal clocks and estimated wires. All timing rests on the
typical-only SRAM views, so every slack here is an estimate.

The table lists every run of the flow at full size. Runs r05, r08, r15, r17,
r21, r24, r28, r31, r36, r39 and r40 gave SIGNOFF PASS, all but r05 from a
fresh clone in one ``make signoff``, and r09, r16, r18, r22, r25, r29, r32 and
r41 are the release runs on the builds of r08, r15, r17, r21, r24, r28, r31
and r40. Run r40 is release 2.3, and its figures are recorded in
``signoff.csv``; those of r08, r15, r17, r21, r24, r28 and r31 are in its
history at commits cbae337, 3591df0, ce883ac, 52a4c7d, 29f29ac, d5b000c and
73d88ad. ``excerpts/`` holds the verdict lines of the sign-off runs r03, r05,
r08, r09, r15, r16, r17 (with the metal-only trial), r18, r20, r21, r22, r24
and r28 (each with the metal-only trial), r25, r29, r31, r32, r36, r40 (with
its power table), r41 and r43 (the metal-only trial), the routed trunk reports of r03, r08, r15, r17, r21,
r24, r28, r31 and r40, the ten worst paths of each mode in r08, r15, r17, r21,
r24, r28, r31 and r40, the slower grade's timing and power of r28 and r34
(release 2.2), the excepted endpoints by exception of r34, the CI reports of
r33, r35 and r42, and the metal-only stage's reports of the trial (r17, r24 and
r28) and of the changes of release 1.3 (r20) and release 2.2 (r31, with the
new nets and the rewired layers). ``smap_final.png`` is the picture of
``make final-picture`` of release 2.3's layout in r40, and ``smap_spares.png``
the same layout with the spare groups marked, both scaled to 800 pixels wide
with ImageMagick; ``smap_congestion.png`` is the congestion map of ``make
congestion`` of release 2.3's clocked placement (the working build of r38's
build C, whose clocked placement r40 repeats byte for byte).
``smap_change.png`` is release 2.2's layout of r31 with the groups that its
change uses in green (``make immediate-picture`` at commit 73d88ad), and
``smap_place.png`` that of ``make picture`` in r01.

===  =======  =============  ==========  ========  =========  ========  ===  ==========  ===============================
Run  Commit   Stage          WNS (ps)    TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)  Record
===  =======  =============  ==========  ========  =========  ========  ===  ==========  ===============================
r01  b233de0  placement      +33.9       0         -7 [#]_    n/a       n/a  20,689      ``r01_trial_placement.rst``
r02  205e5e2  sign-off       +7.7 [#]_   0         +6.1       none      0    21,241      ``r02_first_route_signoff.rst``
r03  72eefc0  sign-off       +14.6       0         +5.4       none      0    21,241      ``r03_rebuild_signoff.rst``
r04  37031fd  partial check  n/a         n/a       n/a        n/a       n/a  21,241      ``r04_crossings_drop.rst``
r05  cdb9713  sign-off       +14.6       0         +5.4       none      0    21,241      ``r05_signoff_pass.rst``
r06  22f94f4  ECO            +8.2 [#]_   0         +5.5       n/a       0    21,241      ``r06_eco_stage.rst``
r07  7a93f7b  partial check  n/a         n/a       n/a        n/a       n/a  21,241      ``r07_west_column_drop.rst``
r08  cbae337  sign-off       +15.6       0         +6.3       none      0    21,267      ``r08_clean_signoff.rst``
r09  cbae337  release        +15.6       0         +6.3       none      0    21,267      ``r09_release.rst``
r10  743d8ca  partial check  +5.2        0         +6.5       none      0    n/a         ``r10_memory_gates.rst``
r11  d83ab73  clock tree     -74.5       -14,389   n/a        n/a       n/a  n/a         ``r11_lane_bank_gates.rst``
r12  ae3e9a4  own checks     +8.6 [#]_   0         +5.0       none      0    n/a         ``r12_slot_gates.rst``
r13  e5d2000  sign-off       +8.5        0         +6.4       none      0    21,558      ``r13_clean_rebuild.rst``
r14  4cc1f30  ECO            -22.7 [#]_  n/a       +5.4       none      0    n/a         ``r14_clean_rebuild.rst``
r15  3591df0  sign-off       +34.6       0         +5.9       none      0    21,654      ``r15_clean_rebuild.rst``
r16  3591df0  release        +34.6       0         +5.9       none      0    21,654      ``r16_release.rst``
r17  ce883ac  sign-off       +13.6       0         +6.3       none      0    21,763      ``r17_clean_rebuild.rst``
r18  ce883ac  release        +13.6       0         +6.3       none      0    21,763      ``r18_release.rst``
r19  ce883ac  tree           +13.2       0         +5.0       n/a       n/a  n/a         ``r19_spare_setup.rst``
r20  b6efa80  sign-off       +13.6       0         +6.3       none      0    21,763      ``r20_mute_metal.rst``
r21  52a4c7d  sign-off       +13.6       0         +6.3       none      0    21,763      ``r21_clean_rebuild.rst``
r22  52a4c7d  release        +13.6       0         +6.3       none      0    21,763      ``r22_release.rst``
r23  e9a15ff  routing        +10.8 [#]_  0         +5.6       none      0    n/a         ``r23_floorplan_attempts.rst``
r24  29f29ac  sign-off       +15.6       0         +5.6       none      0    21,822      ``r24_clean_rebuild.rst``
r25  29f29ac  release        +15.6       0         +5.6       none      0    21,822      ``r25_release.rst``
r26  41f3fa1  partial check  +15.7       0         +6.4       none      0    n/a         ``r26_first_look.rst``
r27  0923d87  partial check  +30.5       0         +5.9       none      0    n/a         ``r27_cut_attempt.rst``
r28  4c6b775  sign-off       +12.0       0         +6.4       none      0    22,314      ``r28_clean_rebuild.rst``
r29  4c6b775  release        +12.0       0         +6.4       none      0    22,314      ``r29_release.rst``
r30  b67fad6  metal ECO      +12.0       0         +6.4       none      0    22,314      ``r30_immediate_metal.rst``
r31  272fe63  sign-off       +12.0       0         +6.4       none      0    22,314      ``r31_clean_rebuild.rst``
r32  272fe63  release        +12.0       0         +6.4       none      0    22,314      ``r32_release.rst``
r33  d221639  CI             +6.6 [#]_   0         +6.9       none      0    22,314      ``r33_ci.rst``
r34  386f5c2  analysis       +6.6 [#]_   0         +6.9       none      0    22,314      ``r34_upkeep.rst``
r35  4ccf050  CI             +6.6 [#]_   0         +6.9       none      0    22,314      ``r34_upkeep.rst``
r36  43d312a  sign-off       +12.0       0         +6.4       none      0    22,314      ``r34_upkeep.rst``
r37  ce56b1f  CI             +6.6 [#]_   0         +6.9       none      0    22,314      ``r34_upkeep.rst``
r38  5856265  ECO            +15.2 [#]_  0         +5.3       none      0    n/a         ``r38_scan_sync_first_look.rst``
r39  bf8905f  sign-off       +19.5       0         +6.5       none      0    22,335      ``r39_clean_rebuild.rst``
r40  fe96ab2  sign-off       +19.5       0         +6.5       none      0    22,335      ``r40_clean_rebuild.rst``
r41  fe96ab2  release        +19.5       0         +6.5       none      0    22,335      ``r40_clean_rebuild.rst``
r42  194198e  CI             +15.2 [#]_  0         +5.3       none      0    22,335      ``r42_ci.rst``
r43  83a4270  metal ECO      +19.5       0         +6.5       none      0    22,335      ``r43_metal_trial.rst``
===  =======  =============  ==========  ========  =========  ========  ===  ==========  ===============================

.. [#] Before the clock tree; eight hold buffers were inserted at placement and
   hold is repaired after the tree.
.. [#] The router's own extracted timing; eight sign-off checks could not read
   the netlist in this run.
.. [#] The layout tool's own timing on its extraction of the met route, where
   the ECO stage changed no cell. The record also shows the stage on planted
   hold misses.
.. [#] The router's own timing on its extraction.
.. [#] The router's own timing on its extraction; the stage failed its check.
.. [#] Floorplan A' of the record, the router's own timing on its
   extraction; floorplans A and B read +17.5 and +9.9 ps.
.. [#] The router's own timing on its extraction, at the ECO stage of CI's
   base, as the change's stage reads it.
.. [#] The project's own grade sessions in the router's timer on r31's final
   layout at 626.00 ps; the run holds the grade, exception and band analyses
   of release 2.2.
.. [#] As r33, on CI's rebuilt base.
.. [#] As r33, on CI's rebuilt base.
.. [#] The router's own timing on its extraction at the ECO stage, build C of
   the record.
.. [#] The router's own timing on its extraction at CI's ECO stage, the same
   layout as r40's.

Area is the standard cell and macro area. The core is 213.354 x 142.290 um and
the die 215.514 x 144.450 um in runs r01 to r22, and 204.93 x 136.62 um and
207.09 x 138.78 um from run r23 on (releases 2.0 to 2.3). Runs r01 to r25
time core_clk at 678.17 ps, and runs r26 to r43 at 626.00 ps (releases 2.1
to 2.3).
Runs r26 and r27 ran the sign-off command's slack, power and clocks checks
alone.
