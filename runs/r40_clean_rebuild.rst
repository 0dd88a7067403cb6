.. ============================================================================
.. r40_clean_rebuild.rst
.. Release 2.3 signed off from a fresh clone, and its release run
.. ============================================================================

=================================================
r40: release 2.3 signed off from a fresh clone
=================================================

1. Run
======

Run r40 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit fe96ab2 with an empty build folder, beside the lock, alone on the
machine. It took 51 minutes. It ran the RTL benches with their planted
faults, built the layout from the RTL with its stage checks, the hand-off
views, the sign-off command, the power table, the slower grade and the
metal-only trial. All 48 own steps passed, and the sign-off command gave
SIGNOFF PASS with 28 checks passed, the lock compared:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  crossings    13 of 13 items passed, 191 s
    PASS  slack        39 of 39 items passed, 239 s
    PASS  mutants      2 of 2 items passed, 668 s
    SIGNOFF PASS smap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    grade-timing: 20 passed, 0 failed
    metal_eco: PASS, metal-only, 10 nets routed again in 19 s
    signoff: 48 passed, 0 failed

The placed and final DEF are those of run r39, byte for byte, and every
figure of ``runs/signoff.csv`` equals r39's. The fixes since r39 touch the
slower grade's sessions, the ECO stage's register-path report (written after
the layout is saved) and the metal-only trial, so the layout is unchanged.
Run r41, ``make full-signoff SIGNOFF_FLAGS=--release`` on the same build,
gave SIGNOFF PASS with 29 checks passed and all 18 recorded figures equal.

``runs/excerpts/signoff_r40.txt`` and ``signoff_r41.txt`` hold the verdict
lines, with r40's power table, and ``worst_paths_r40.txt`` and
``trunk_report_r40_ss.txt`` and ``_ff.txt`` the own reports.

2. Figures
==========

======================================  ==================  ==================
Figure                                  Release 2.2 (r31)   Release 2.3 (r40)
======================================  ==================  ==================
Setup slack, func SS                    +12.0 ps            +19.5 ps
Hold slack, func FF                     +6.4 ps             +6.5 ps
Workload power, typical                 149.48 mW           149.38 mW
Throughput                              796.11 Msc/s        796.11 Msc/s
core_clk insertion, SS / FF             311.9 / 182.4 ps    301.0 / 178.2 ps
core_clk skew, SS / FF                  32.7 / 17.0 ps      32.3 / 19.4 ps
Static drop, VDD / VSS                  2.00% / 1.54%       2.00% / 1.54%
Placed cells (sign-off)                 87,449              86,942
Excepted endpoints                      67,371              68,259
Spare groups, share, ring_clk flops     35, 0.88%, 4 left   37, 0.93%, 12
======================================  ==================  ==================

The slower grade on this layout: +67.4 ps of setup at SS and +6.5 ps of hold
at FF at 1474.56 MHz, and 143.59 mW of workload power calibrated by class
against this run (183.61 mW raw). The own sessions' register paths equal the
routed check's at all eight mode, corner and delay points.

The worst setup paths are the lane product's cycle 0 from the coefficient
and sample registers, +15.5 ps in OpenSTA with propagated clocks:

::

    slack cells  cell_ps  wire_ps   launch  arrival  startpoint -> endpoint
     15.5    15    490.2      4.2    351.2    845.5  g_lane[7].u_lane.coef_q[23]$_DFF_P_/QN -> g_lane[7].u_lane.u_product.qi_high_q[18]$_DFF_P_/D
     15.8    16    474.7      7.6    358.1    840.3  g_lane[7].u_lane.sample_q[17]$_DFF_P_/QN -> g_lane[7].u_lane.u_product.iq_mid_q[11]$_DFF_P_/D

3. Not run
==========

The whole sign-off of the metal-only trial (``make metal-signoff``) is not a
step of ``make signoff``; it ran on the same layout in run r43. The locked
bench's throughput at 678.17 ps was not measured.
