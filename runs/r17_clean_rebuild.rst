.. ============================================================================
.. r17_clean_rebuild.rst
.. Clean rebuild and sign-off of release 1.2, with the metal-only trial
.. ============================================================================

==========================================================
r17: clean rebuild and sign-off of release 1.2
==========================================================

1. Run
======

One ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
ce883ac with an empty build folder and an empty environment (``env -i`` with
``PATH``, a new ``HOME``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``),
80 minutes, beside a ``make ci`` of the same commit in another clone. The
sign-off command gave SIGNOFF PASS on the block (28 passed; record not
applicable, since this run writes it), and 22 of 22 own steps passed, among them the
whole sign-off of the metal-only trial and the trial's bad case.
``signoff.csv`` holds its figures. ``excerpts/signoff_r17.txt`` holds the
verdict lines of the block and of the trial, ``excerpts/trunk_report_r17_ss.txt``
and ``excerpts/trunk_report_r17_ff.txt`` the routed trunk reports,
``excerpts/worst_paths_r17.txt`` the ten worst paths of each mode and
``excerpts/metal_trial_r17.txt`` the trial stage's report. ``smap_final.png``
and ``smap_spares.png`` are this run's pictures.

A slip during the run: while its last step was due, a ``make spare-table``
run from the working checkout against this run's build folder, given by its
absolute path, rewrote the stage stamps, which record their input files by
path. The last step (``metal-eco-cases``) therefore saw changed stamps and
rebuilt the layout from the floorplan on, about seven minutes of the 80. The
whole sign-off of the block and of the trial had finished before. The rebuilt
final DEF, netlist, flags file and parasitics are byte for byte those of a
working build of the same commit's flow made before this run, so the build
that run r18 judges is the one signed off here. The stamps' paths are listed
as a limitation: a make run that names a build folder by another path
rebuilds it.

2. Changes since run r15
========================

=========================  ==========================================  ============================
Change                     Why                                         Commits
=========================  ==========================================  ============================
spare-cell plan            a fix after the base layers are made needs  a5d53c0 (specification 14,
                           spares and a metal-settable revision        design review 6)
revision field             synthesis folded the ID constant into the   1ab33ad
                           read logic; each bit is now a kept tie
                           cell
spare groups, revision     inserted fixed at placement, checked by     b233789, d3ecb1d (tools)
tie pairs                  ``make check-spares``
flags in the stage stamps  a change of a kept flag alone did not       e1534a7, 8f6f362
                           rerun the next stage (record r14)
metal-only ECO stage,      the release must take a metal-only change   f0f7ffd, ce883ac
trial and bad case
=========================  ==========================================  ============================

3. Figures
==========

All timing and power rest on the typical-only SRAM views, so they are
estimates.

============================================  =========================  ==========================
Figure                                        Release 1.1 (r15)          Release 1.2 (r17)
============================================  =========================  ==========================
Setup slack, func SS (sign-off command)       +34.6 ps                   +13.6 ps
Hold slack, func FF (sign-off command)        +5.9 ps                    +6.3 ps
Routed setup / hold, router's extraction      +27.8 / +6.0 ps            +10.3 / +6.3 ps
Workload power, typical corner                140.05 mW                  139.33 mW
Macro / sequential / combinational / clock    86.48 / 24.71 / 19.39 /    86.49 / 24.23 / 18.95 /
                                              9.46 mW                    9.66 mW
Spare cells in the workload figure            none                       0.21 mW (spare flops'
                                                                         clock pins)
Leakage in the workload figure                2.79 mW                    2.75 mW
Standard cell leakage, TT / SS                0.206 / 1.590 mW           0.166 / 1.359 mW
Spare cell leakage, TT / SS                   none                       0.0011 / 0.0101 mW
Insertion delay, SS / FF, memory pins in      298.9 / 174.3 ps           303.8 / 181.8 ps
Skew, SS / FF, memory pins in                 42.2 / 24.6 ps             36.0 / 21.9 ps
Memory pins against their port registers      21.3 / 12.1 ps             19.1 / 14.4 ps
Flops behind the six regional gates           95.2%                      95.2%
Static drop, worse rail                       1.39% (9.75 mV)            1.39% (9.75 mV)
Cells after synthesis                         66,714                     66,361
Placed cells, taps, fill and macros aside     82,809                     83,405 (992 spares)
Standard cell and macro area                  21,654 um2                 21,763 um2
SLVT share after placement                    11.3%                      11.7%
Die area                                      31,131 um2                 31,131 um2
Throughput                                    737.31 Msc/s               737.31 Msc/s
Router and DRC violations                     0 and 0                    0 and 0
============================================  =========================  ==========================

The setup slack fell by 21 ps and still meets. The worst paths are the lanes'
coefficient products, as in r15, and their cell delay rose from 534.6 to
560.9 ps at about the same launch latency (357.0 against 347.8 ps;
``excerpts/worst_paths_r17.txt``). The cause was not isolated: the
synthesised netlist differs from r15's by 353 cells although only the ring
node's RTL changed, placement and repair follow from it, and the spare groups
add fixed cells among the logic. No repair step ran on paths that met. The
hold slack of every mode stayed above +6 ps.

Worst enable slack of each gate class, from the routed trunk reports, in ps:

==========================  ============  ============  ============  ============
Class                       setup, SS     hold, SS      setup, FF     hold, FF
==========================  ============  ============  ============  ============
Regional (six)              +233.7        +251.9        +421.7        +134.2
Memory (32)                 +283.3        +128.3        +472.2        +61.7
Staging slot (18)           +1,247.0      +361.5        +1,814.9      +183.7
==========================  ============  ============  ============  ============

Spare cells (``make check-spares``, all ten checks passed): 41 groups (30
k-means centres, 8 added at registers beyond 28 um, 3 for ring_clk's flops),
984 cells in 135.4 um2, 1.07% of the 12,602 um2 of standard cells (taps and
fill aside), and 8 spare tie cells beside the revision bits, whose field reads
0x01. Spare flops by domain: core_clk 104, fh_clk 48, ring_clk 12. The unit
with the fewest groups within 30 um, ``u_beam_tracker``, has 10 (170 gates, 40
flops). The farthest register lies 28.0 um from its nearest group. The bad
case (20 groups taken out) failed groups, flops by domain and distance.
``doc/spare_groups.rst`` lists the groups from this run.

``make equiv`` proved the final netlist, spares in, equal to the RTL with no
setting for the spares, ``make reset-bypass`` passed, the scan shift
simulation passed all 16 chains (5,816 cycles), ``stamp-flag-case`` is in CI
(section 5), and the view check passed with every model within its limits.
The sign-off command's RTL check rests 1,489 of 49,927 compare points on
20,000 random cycles, as its note says.

4. Metal-only trial
===================

The trial (``flow/metal_edits/trial.txt``, neutral, never released) took the
buffer of group g40 into ``u_beam_tracker.mask_q[0][8]``'s net (core_clk), the
inverter pair of group g12 into ``u_ingress_unpack.beat_q[148]``'s net (fh_clk)
and the buffer of group g08 into ``u_ring_node.address_q[3]``'s net (ring_clk),
in front of each net's functional loads, from this run's final routed
database. The stage ran in 21.4 s and routed 10 nets again: the three edited
nets, the four new ones and the three groups' gate tie nets. It left no router
violation and the block's worst slack as it was.

Slack through the touched load pins, before and after, in ps:

==============================  ================  ================
Load pin                        setup, SS         hold, FF
==============================  ================  ================
``u_beam_tracker._1644_/A``     +523.2 to +503.1  +25.6 to +35.7
``hold18150/A``                 +519.5 to +498.7  +21.6 to +31.7
``u_ingress_unpack._19664_/A``  +2,129.9 to       +54.1 to +61.1
                                +2,114.2
``hold18450/A``                 +2,343.1 to       +21.3 to +28.8
                                +2,324.2
``u_ring_node._416_/A``         +9,287.6 to       +63.6 to +79.4
                                +9,255.3
``u_ring_node._402_/A``         +9,565.6 to       +33.3 to +49.3
                                +9,531.0
==============================  ================  ================

The whole sign-off of the result (``make metal-signoff``, its own folder,
``signoff/smap_trial.toml`` against this run's final DEF) gave SIGNOFF PASS, 30 passed. Its
frozen check kept ports, pins, pin order, outline, placement and base layers:
cells added 0, removed 0, resized 0, moved 0, nets rerouted 10. Equivalence
with the synthesised netlist and the RTL check passed, the function being
unchanged.

Base not frozen: the bad case (``tests/cases/metal_edits_moved_cell.txt``, the
core edit and spare gate ``spare_g40_nand2_0`` moved by four sites) was refused
by the stage (``the base layers changed: ... 1 moved``), and the sign-off
command's frozen check on its result failed placement and base layers (4 of 6
items): ``FAIL  frozen 4 of 6 items passed``, with the moved cell named in both
failed items.

5. CI of the same commit
========================

``make ci`` in a second fresh clone of commit ce883ac, with an empty
environment, passed 31 of 31 steps in 37 minutes, beside this run. Its flag
case, spare case, reset bypass case, power table case, and the metal-only
stage's case in the stage and in the frozen check were each caught.
