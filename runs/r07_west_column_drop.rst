.. ============================================================================
.. r07_west_column_drop.rst
.. Cause of the VSS drop at the west column
.. ============================================================================

==============================================
r07: the VSS drop at the west macro column
==============================================

1. Run
======

Run r04 fed the grid at single points on a 43.2 um bump pitch and read 3.90% on
VDD but 7.03% on VSS, worst at ``g_stream[0]``'s layer buffer in the west
column, on a grid that is meant to be the same for both rails. The voltage and
current files of that run (``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv`` and
their ``current.csv``) were read around the west column, and the straps and
vias of the floorplan DEF near that column were listed in OpenROAD.

One check run followed on the unchanged layout of r03, with an uncommitted copy
of the configuration of commit 7a93f7b that held the 43.2 um points
(``signoff run ... --only grid,power,ir``, about 16 minutes). The layout and the
committed configuration did not change, so the 32.4 um pad array was not run
again.

2. Cause
========

The grid is the same for both rails at the west column. Both nets have six M5
straps, three M7 straps and three M9 straps west of x = 31 um, and every M6
and M8 strap runs across the macro column. The floorplan DEF counts the same via
arrays for both nets west of x = 30 um.

==============  ==========  ==========
Via arrays      VDD         VSS
==============  ==========  ==========
M1 to M2        264         264
M2 to M3        1060        1062
M3 to M4        1060        1062
M4 to M5        1412        1414
M5 to M6        162         162
M6 to M7        81          81
M7 to M8        39          39
M8 to M9        39          39
==============  ==========  ==========

The difference lies in the feed points. Every point of r04 stood at
y = 10.0 + 43.2 j. The VDD M8 straps lie at y = 8.48 + 10.8 k and the VSS M8
straps at y = 3.08 + 10.8 k (1.6 um wide), so each VDD point touched the edge
of a VDD M8 strap and its via array to M9, while each VSS point stood 2.3 um
short of the nearest VSS M8 strap (13.08 to 14.68 um). The whole current of a
VSS bump then ran 3 um along one M9 strap before it met a via. The current file
shows it at the bump nearest the west column, where a VDD point reaches its vias
within about 1 um::

    VSS  M9,24.6800,10.0000,M9,24.6800,11.0710,2.130e-02
    VSS  M9,24.6800,12.6710,M9,25.1930,13.1390,2.130e-02
    VSS  M9,25.1930,13.1390,M9,25.1930,13.5950,1.331e-02
    VDD  M9,18.5390,9.1070,M9,19.2800,9.4710,6.543e-03
    VDD  M9,19.2800,10.0000,M9,19.7930,9.1070,5.952e-03

That stretch put every VSS pin about 11 mV down before the grid itself counted.
The best VSS pin read 15.2 mV against 4.0 mV on VDD, and the west layer
buffers read 38.7 to 49.2 mV on VSS against 23.4 to 27.3 mV on VDD::

    VDD  FILLER_342_1909,VDD,M1,104.2200,93.6900,0.696004
    VSS  FILLER_41_1998,VSS,M1,109.0260,12.4200,0.015151
    VDD  g_stream\[0\].u_layer_buffer.u_ram.u_macro,VDD,M1,5.2600,125.2320,0.676558
    VSS  g_stream\[0\].u_layer_buffer.u_ram.u_macro,VSS,M1,5.2600,124.8480,0.049180

3. Fix
======

The grid needs no change. In the check run the VDD points stayed where they
were, and each VSS point moved 5.4 um south to (24.68 + 43.2 i, 4.6 + 43.2 j).
This puts it in the same place relative to a VSS M8 strap as a VDD point is
relative to a VDD M8 strap. VDD repeated the figure of r04, and VSS came within
0.1 points of it. Its worst pin is still at ``g_stream[0]``'s layer buffer, now
at 26.8 mV instead of 49.2 mV::

    fail drop/VDD: 3.902 % (at most 3), 27.3 mV at g_stream[7].u_layer_buffer.u_ram.u_macro (44.258, 19.68)
    fail drop/VSS: 3.8274 % (at most 3), 26.8 mV at g_stream[0].u_layer_buffer.u_ram.u_macro (5.26, 124.848)

A feed point must therefore reach an M8 strap of its own net. The committed
pads are taken as three points 5 um apart along each strap, and at least one of
them falls on an M8 strap of its net, which is why r05 read the two rails
within 0.06 points of each other. A 16 um pad spans more than one M8 strap
pair, so it always covers an M8 strap of its own net.

The table gives the worst drop on both rails for each set of feed points. The
layout is that of r03 in every column.

=====  ==========  ==============  =========================  ==============
Rail   Target      43.2 um points  43.2 um points, VSS        32.4 um pads
                   (r04)           5.4 um south (r07)         (r05)
=====  ==========  ==============  =========================  ==============
VDD    3% or less  3.90%           3.90%                      2.64%
VSS    3% or less  7.03%           3.83%                      2.58%
=====  ==========  ==============  =========================  ==============

4. Macro power
==============

The sign-off's ``power/instances.tsv`` gives each macro its Liberty power alone
(4.00 mW for a coefficient memory, 5.07 mW for a layer buffer and 7.79 mW for an
output FIFO). The drop analysis adds the specification's 4 mW for each 256x64
macro and 3 mW for each 128x64 macro, so its instance powers read 8.00, 8.07 and
10.79 mW. The 226.2 mW of the workload is the 158.2 mW of the instances plus
these 68 mW.

5. What was not checked
=======================

At single points on a 43.2 um pitch both rails still miss 3%, so the pad array
stays. The 32.4 um configuration was not run again on this layout. Current
density was not judged. The drop rests on the typical-only SRAM views, so it is
an estimate.
