.. ============================================================================
.. r19_spare_setup.rst
.. Release 1.2's netlist placed with and without the spare groups
.. ============================================================================

==============================================================
r19: the spare groups and the lane product paths at placement
==============================================================

1. Run
======

The routed setup slack of release 1.2 is 21.0 ps below that of release 1.1
(+13.6 against +34.6 ps, func mode at SS). The worst paths of both are the
lanes' coefficient products, with about 26 ps more cell delay in 1.2 (the run
record of r17, section 3). Run r19 compared one netlist placed with and
without the spare groups of the specification, section 14.3, to find the
groups' own share of that loss at placement.

The layout with spares is the placement of the release build
(``build/smap/place/smap.odb`` and ``smap.def``), made by the flow of commit
ce883ac. Its input stamp still matches the floorplan, the scripts and the
constraints, so it was read as it stands and not rebuilt. The layout without
spares was made in a scratch copy of the tree at the content of commit ce883ac.
The synthesized netlist and the floorplan of the release build were copied into
it, and the netlist, floorplan database, DEF and flags file were found equal
byte for byte. In the copy's placement script the line that sources the spare
script was left out, and nothing else was changed. Nothing later in the stage
depends on that script. The placement stage then ran alone in the copy with
the flow's command, 8 threads and ``SMAP_BUILD`` set, in 19 s and under 1 GB.

Both layouts were timed in the way the placement stage times itself. The
flow's library and view set-up was used with the functional constraints at SS,
wires estimated from the placement and ideal clocks. The ten worst paths, the
ten worst lane product endpoints and the ten endpoints that are worst after
routing in r17 were compared stage by stage, each cell with its size, Vt,
fanout, net length and location. The two DEFs were then compared cell by cell.

2. Findings
===========

At placement the spare groups cost the lane product paths nothing. The spare
script runs after the timing-driven placement and its repair. Every figure up
to it is therefore the same in both runs, the global placement, repair_design
and repair_timing included. No cell has another size or Vt in the layout with
spares, and no repair buffer was added or removed there. Legalization around
the fixed groups put 3,073 of the 77,167 common cells elsewhere, by 0.39 um on
average. The largest moves, up to 5.7 um, are in the bottom rows beside
groups g00 and g02, most of them of ingress flops. Twenty of the 41 groups lie
inside the lane regions (4 in R0, 5 in R1, 6 in R2 and 5 in R3). Even so, only
787 of the 34,768 lane cells moved, by at most 1.35 um, and 45 of the 1,872
product cells, by at most 1.03 um.

The worst slack is +4.0 ps and the TNS 0 in both layouts, over the same ten
worst endpoints. The worst lane product path (lane 7, ``ii_high_q[12]``) has
+22.9 ps with spares and +23.3 ps without. Of its 18 cells only one full adder
(``g_lane[7].u_lane._07336_``) moved, by one row and 0.33 um, some 4 um west
of group g05. The ten endpoints that are worst after routing in r17 (+10.3 to
+13.0 ps there) have +27.4 to +71.4 ps at placement with spares and +27.4 to
+71.5 ps without, and none of their path cells moved.

The loss is therefore made after placement. In the release build the tree
stage already ends at +13.45 ps by its log. Its repair started there from
-65.1 ps over 232 endpoints. Each group's four flops are clocked from the leaf
net of their area, so the lane trees R0 to R3 carry 16, 20, 24 and 20 spare
flops in release 1.2. This matches the registers counted per tree in the
routed trunk reports of r15 and r17 (1,624 each against 1,640, 1,644, 1,648
and 1,644). The flops are on those nets from placement on, but under ideal
clocks they change no figure until the tree is built. The spare flops' scan
links and the routing around the fixed groups also come in after placement.
The 1.2 netlist also differs from that of 1.1 by 353 cells (the run record of
r17, section 3). This run held the netlist fixed and cannot judge that
difference. The 21 ps lie in the scan, tree or route stages or in the netlist
change, and not in where the groups were placed.

Nothing at placement needs a remedy. A comparison of the tree stage might show
that the lane regions' spare flops cause the loss. The remedies would then be
to keep the groups out of the lane regions or to clock those flops from
outside the lane trees, which the specification, section 14.6, would have to
allow. Either moves or reconnects base cells. They belong to a later base
release and not to release 1.3.

3. Figures
==========

The placement figures of run r19 are given below, func mode at SS with ideal
clocks and estimated wires.

=================================  ==========================  ==========================
Figure                             With spares (r19, release   Without spares (r19, copy)
                                   placement)
=================================  ==========================  ==========================
Worst setup slack                  +4.0 ps                     +4.0 ps
TNS                                0 ps                        0 ps
Worst lane product path, slack     +22.9 ps                    +23.3 ps
Same path, cell / wire delay       564.2 / 3.1 ps              563.9 / 3.1 ps
r17's ten routed worst endpoints   +27.4 to +71.4 ps           +27.4 to +71.5 ps
Instances                          78,159                      77,167
SLVT cells                         9,142 (11.7%)               9,142 (11.8%)
repair_design                      189 resized, 233 buffers    the same
                                   in 218 nets
repair_timing                      185 buffers removed, 459    the same
                                   inserted, 14,063 resized
Fixed area within the core         9,322.45 um2                9,186.65 um2
Utilization at legalization        68.9%                       68.4%
Displacement, total / mean / max   32,070.2 / 0.4 / 45.1 um    31,605.9 / 0.4 / 45.1 um
HPWL before / after legalization   464,613.0 / 476,623.2 um    463,844.5 / 475,747.4 um
Cells placed elsewhere             3,073, max 5.67 um          none (reference)
Lane cells placed elsewhere        787 of 34,768, max 1.35 um  none (reference)
Product cells placed elsewhere     45 of 1,872, max 1.03 um    none (reference)
Cells of another size or Vt        0                           none (reference)
=================================  ==========================  ==========================

The 768.5 um of HPWL between the two layouts before legalization belongs to
the spares' nets and pins. Legalization added 12,010.2 um with spares and
11,902.9 um without, 107.3 um more.

The endpoints that are worst after routing in r17 compare as follows, slack in
ps.

=====================  ==============  ================  ======================
Lane product endpoint  With spares     Without spares    Routed in r17
                       (r19)           (r19)
=====================  ==============  ================  ======================
lane 0 qi_low_q[12]    +49.4           +49.4             +10.3
lane 3 qq_high_q[19]   +71.4           +71.5             +11.8
lane 0 qq_low_q[21]    +27.4           +27.4             +11.9
lane 5 qq_low_q[21]    +37.8           +37.8             +12.3
lane 3 qq_high_q[20]   +69.7           +69.8             +12.6
lane 6 qq_low_q[21]    +61.1           +61.1             +12.6
lane 6 qq_low_q[20]    +61.1           +61.1             +12.7
lane 0 ii_high_q[18]   +60.5           +60.5             +12.8
lane 6 qi_low_q[21]    +45.9           +45.9             +12.8
lane 6 qi_low_q[20]    +51.1           +51.1             +13.0
=====================  ==============  ================  ======================

4. Report lines
===============

Both placement logs are the same up to the spare script. They end their repair
with these lines::

    [INFO RSZ-0040] Inserted 459 buffers.
    [INFO RSZ-0051] Resized 14063 instances: 3792 up, 0 up match, 2520 down, 7751 VT

The legalization of the layout with spares, and then that of the copy::

    [INFO DPL-0008] Fixed instances area within core: 9322.45 um^2
    total displacement      32070.2 u
    max displacement           45.1 u

    [INFO DPL-0008] Fixed instances area within core: 9186.65 um^2
    total displacement      31605.9 u
    max displacement           45.1 u

The one moved cell of the worst lane product path, with spares and then
without::

     2    2.6   92.4   59.2  329.2 ^ g_lane[7].u_lane._07336_/CON (FAx1_ASAP7_75t_L)
     2    2.7   94.6   60.4  330.3 ^ g_lane[7].u_lane._07336_/CON (FAx1_ASAP7_75t_L)

The tree stage of the release build, at the start of its repair and at its
end::

        0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -65.113 |    -5484.8 |    232 | u_precoder_loader.token_q\[1\]\[51\]$_DFFE_PP_/D
    worst slack max 13.45

5. The tree stage without spares
================================

Afterwards the scan and tree stages also ran in the copy without spares,
with the flow's scripts and 8 threads, on its placement. The tree stage ends at
the same slack as the release build's:

=====================================  ==================  ==================
Tree stage figure                      With spares         Without spares
=====================================  ==================  ==================
Setup, func SS, after repair           +13.45 ps           +13.21 ps
Hold, func FF, after repair            +5.22 ps            +5.04 ps
Hold buffers inserted                  7,080               7,477
=====================================  ==================  ==================

So neither the spare groups nor their flops on the lane trees cost the lane
product paths their setup slack. The loss against release 1.1 lies in the
netlist change between the two releases or in the flow runs since release 1.1,
and is not isolated.

6. Not checked
==============

The route stage was not run without spares. Which part of the netlist change
makes the 21 ps is still open. The 1.1 and 1.2 netlists were not placed against each
other. Hold, the FF corner and the shift mode were not compared. Because the
spare script was left out, the copy also skipped its closing global_connect.
The repair cells' supply pins are therefore not connected in the copy's
database, which touches neither placement nor timing. No picture was drawn.
