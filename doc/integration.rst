.. ============================================================================
.. integration.rst
.. Notes for placing smap in the radio unit chip
.. ============================================================================

==================================
delphos-smap integration notes
==================================

1. Block
========

``smap`` is one flat hard block in ASAP7. In releases 2.0 to 2.3 it has a
die of 207.09 x 138.78 um (28,740 um2) and a core of 204.93 x 136.62 um, 1.08
um inside the die on every side. The outline is fixed from release 2.0 on. Its ports,
beats and registers are given in the delphos-smap interface specification, and
its structure in the delphos-smap specification. The block leaves a 21.33 um
square keep-out at x = 103.14 to 124.47 um and y = 51.84 to 73.17 um (die
coordinates, origin at the south-west corner of the die) for the radio unit's
process monitor and thermal sensor. It is blocked for placement and for M1 to
M7, and the M8 and M9 straps cross it. The build hands off the GDS, a LEF
abstract, Liberty timing models, the netlist, SPEF, the SDC of both modes and
the routed trunk reports, which section 9 lists.

1.1 Footprint of releases 2.0 to 2.3
------------------------------------

The LEF abstract of release 2.0 has an outline of 207.09 x 138.78 um. Release
2.1 keeps that outline and every pin shape, layer and bump site, so it is a
drop-in for release 2.0. Release 2.2, a metal-only change of release 2.1, and
release 2.3, a full-mask revision, keep them too. Its floorplan places each signal pin at its release
2.0 shape, and ``make check-footprint`` compares the hand-off abstract and the
bump sites of each build with release 2.0's, item by item. The
table gives the signal pins of each edge in the final layout, with the first
and last pin centre along the edge. Every pin centre lies 0.042 um inside the
die edge.

======  ===========  ====  ================================================
Edge    Length (um)  Pins  Pin centres along the edge (um)
======  ===========  ====  ================================================
West    138.78       268   y = 2.028 to 136.716
East    138.78       180   y = 2.028 to 133.932
South   207.09       52    x = 103.212 to 124.428
North   207.09       2     x = 103.548 (``core_clk``) and 109.452
                           (``core_rst_n``)
======  ===========  ====  ================================================

``core_clk`` enters at x = 103.548 um on the north edge, 0.003 um from its
centre. Release 2.0 is not a drop-in replacement for the footprint of releases
1.0 to 1.3. Its outline, its pin positions and its bump sites (section 4) all
differ, so the chip floorplan must take the new LEF.

1.2 Speed grades
----------------

Release 2.1 is the 1597.44 MHz speed grade of release 2.0, for chips whose
PLL runs the mapper at 13 x 122.88 MHz. Its function, register map (``ID``
0x5302) and footprint are release 2.0's, so software cannot tell releases 2.0
and 2.1 apart by ``ID``. Apart from the speed grade they differ only in the
ring framing through a ring reset (section 7): release 2.1 drops a frame that
straddles the release of ``ring_rst_n`` to its end, where release 2.0 can read
it from its middle, and needs three idle bytes after power-up. A ring master
that keeps to section 7 serves both, and the chip's own records must tell
which release it holds. Every mask is new, since the lanes'
product pipeline is cut again in the RTL. One netlist serves both grades, so
a release 2.1 block can also run core_clk at 1474.56 MHz in place of release
2.0. The table gives both grades of release 2.1. The figures at 1597.44 MHz
are the sign-off command's (run r28). Those at 1474.56 MHz come from the
project's own timing and power scripts on the same layout (``make
grade-timing``, ``make grade-power``) and are no sign-off claim.

==================================  =====================  =====================
Figure                              1597.44 MHz (626.00    1474.56 MHz (678.17
                                    ps)                    ps)
==================================  =====================  =====================
Setup slack, func SS                +12.0 ps               +58.8 ps
Hold slack, func FF                 +6.4 ps                +6.9 ps
Workload power, typical             149.47 mW              143.67 mW
Throughput                          796.11 Msc/s           737.31 Msc/s
==================================  =====================  =====================

Hold does not depend on the period. The power at 1474.56 MHz is the own
script's figure calibrated by class against the sign-off run at 1597.44 MHz;
scaling the sign-off figure with the clock, with leakage and the macro
allowance held, gives 143.42 mW. The throughput at 1474.56 MHz is that of the
locked bench's workload run at 678.17 ps on release 2.1's RTL.

Release 2.2 keeps both grades. On its final layout (run r31) the same scripts
give +58.8 ps of setup at SS, +6.9 ps of hold at FF and 143.68 mW at 1474.56
MHz, the power calibrated against run r31's sign-off (run r34). The
throughput at 1474.56 MHz was not measured again on release 2.2's RTL.

Release 2.3 keeps both grades. On its final layout (run r40) the same scripts
give +67.4 ps of setup at SS, +6.5 ps of hold at FF and 143.59 mW at 1474.56
MHz, the power calibrated against run r40's sign-off, where the sign-off
command gives +19.5 ps, +6.5 ps and 149.38 mW at 1597.44 MHz. The throughput
at 1474.56 MHz was not measured again on release 2.3's RTL.

2. Ports by edge
================

Each port group sits on the edge that faces its neighbour. The table gives the
groups with their pin counts and layers.

======  ===============================================  =====  ===========  ==========
Edge    Ports                                            Pins   Clock        Layers
======  ===============================================  =====  ===========  ==========
West    ``ingress_data``, ``ingress_valid``,             268    fh_clk       M4
        ``ingress_credit``, ``fh_clk``, ``fh_rst_n``
East    ``egress_data``, ``egress_valid``,               180    core_clk     M4
        ``egress_symbol_start``, ``beam_command``,
        ``beam_strobe``
South   ``ring_in``, ``ring_out``, ``ring_clk``,         52     ring_clk,    M5
        ``ring_rst_n``, ``scan_en``, ``test_mode``,             shift
        ``scan_in``, ``scan_out``
North   ``core_clk`` (center), ``core_rst_n``            2                   M5
======  ===============================================  =====  ===========  ==========

The east outputs drive the modulators and beam controller that abut the block.
Every input is budgeted for a ``BUFx2_ASAP7_75t_L`` driver and every output for a
4 fF load. ``scan_en`` and ``test_mode`` are static 0 in functional operation.

3. Clocks and latency
=====================

The port budgets of the interface specification count from the mean arrival of
the port's clock at the block's registers. The chip should therefore launch and
capture the neighbouring registers at the block's mean latency. The table gives
the targets, and the measured values follow it.

=============  =================================  ===========================  ================
Clock          Source                             Mean latency target (SS)     Limit
=============  =================================  ===========================  ================
``core_clk``   chip PLL, 13 x 122.88 MHz          300 ps                       380 ps, SS and FF
``fh_clk``     fronthaul deframer                 no target, reported
``ring_clk``   configuration domain               no target, reported
=============  =================================  ===========================  ================

The three clocks are asynchronous to each other and need no phase relation at the
boundary. The block's port registers sit within 30 ps of the mean latency of
their clock.

The routed core_clk trunk gave the figures below in run r08, from the trunk
reports of the final layout at SS and FF. Latency, skew and insertion delay are
read without the derates, as the tree was built, and the enable slacks with them.
The insertion delay is the latest arrival at a register or memory clock pin, and
the skew is taken over all 9,783 core_clk registers.

=================================  =====================  ==============  ==============
Figure                             Target                 SS              FF
=================================  =====================  ==============  ==============
Mean latency, R0                   300 ps planned at SS   263.8 ps        152.8 ps
Mean latency, R1                                          248.4 ps        146.9 ps
Mean latency, R2                                          259.3 ps        152.5 ps
Mean latency, R3                                          263.3 ps        153.2 ps
Mean latency, R4                                          260.1 ps        154.5 ps
Mean latency, R5                                          259.0 ps        154.5 ps
Mean latency, ungated                                     248.7 ps        149.7 ps
Insertion delay                    380 ps or less         280.0 ps        163.6 ps
Skew, all regions                  60 ps or less          25.7 ps         18.6 ps
Flops behind the six gates         85% or more            95.2%           95.2%
Enable setup slack, worst region   0 or more              +248.6 ps (R1)  +439.2 ps (R5)
Enable hold slack, worst region    0 or more              +246.9 ps (R4)  +128.3 ps (R4)
=================================  =====================  ==============  ==============

For the chip's clock balancing, core_clk reaches the block's registers 244 to
270 ps after its pin at SS and 143 to 162 ps at FF, and its memory clock pins
by 280.0 and 163.6 ps at the latest (run r08). The timing models give the
latency of each clock inside the block as clock tree arcs, which for a sharp
clock edge span 206 to 257 ps for core_clk, 169 to 189 ps for fh_clk and 70 to
96 ps for ring_clk at SS.

From release 1.1 every memory clock pin stands behind a clock gate of its own,
hung in the tree so that the pin arrives with the registers that talk to it.
In run r15, the release 1.1 layout, the core_clk registers and memory pins lay
within 42.2 ps of each other at SS and 24.6 ps at FF, with the latest at 298.9
and 174.3 ps after the pin, and the memory pins within 21.3 and 12.1 ps of the
registers on their ports. The regions' mean register latency was 268.9 to
287.7 ps at SS and 159.6 to 167.8 ps at FF. The table above is that of
release 1.0.

In run r17, the release 1.2 layout with the spare flops among the sinks, the
core_clk registers and memory pins lay within 36.0 ps of each other at SS and
21.9 ps at FF, with the latest at 303.8 and 181.8 ps after the pin, and the
memory pins within 19.1 and 14.4 ps of the registers on their ports. The
regions' mean register latency was 279.9 to 291.7 ps at SS and 163.4 to
170.7 ps at FF.

In run r24, the release 2.0 layout, the core_clk registers and memory pins lay
within 35.3 ps of each other at SS and 23.1 ps at FF, with the latest at 297.3
and 176.9 ps after the pin, and the memory pins within 27.0 and 16.2 ps of the
registers on their ports. The regions' mean register latency was 269.0 to
284.5 ps at SS and 158.6 to 166.1 ps at FF.

In run r28, the release 2.1 layout, the core_clk registers and memory pins lay
within 32.7 ps of each other at SS and 17.1 ps at FF, with the latest at 311.8
and 182.5 ps after the pin, and the memory pins within 24.1 and 14.0 ps of the
registers on their ports. The regions' mean register latency was 282.2 to
304.2 ps at SS and 160.0 to 167.7 ps at FF. Release 2.0's chip clocking
therefore serves release 2.1 within about 20 ps at SS.

In run r40, the release 2.3 layout, the core_clk registers and memory pins lay
within 32.3 ps of each other at SS and 19.4 ps at FF, with the latest at 301.0
and 178.2 ps after the pin, and the memory pins within 22.5 and 13.8 ps of the
registers on their ports. The regions' mean register latency was 280.5 to
288.9 ps at SS and 164.7 to 168.2 ps at FF.

4. Power pins and bump sites
============================

VDD and VSS leave the block as vertical M9 straps 1.6 um wide over the full
height. In release 2.0's die coordinates, VDD straps lie at x = 8.48 + 10.8 k um
and VSS straps at x = 3.08 + 10.8 k um (k = 0 to 18). They are stitched to the
horizontal M8 straps below at the same 10.8 um pitch, VDD at y = 8.48 + 10.8 k
um (k = 0 to 11) and VSS at y = 3.08 + 10.8 k um (k = 0 to 12). M8 and M9 carry
no signals.

The chip grid should feed the M9 straps through 16 um pads in a regular array
with a pitch of 32.4 um in both directions, which is every third strap pair.
Each VDD pad has its VSS pad 5.4 um to the west on the neighbouring strap. The
two pads that would lie over the keep-out, VDD (105.68, 51.68) and VSS
(100.28, 51.68), are left out, which gives 27 sites per net. The table gives
the sites.

============  ==================================================================
Net           Sites (x, y) in um, die coordinates, i = 0 to 6, j = 0 to 3
============  ==================================================================
VDD           (8.48 + 32.4 i, 19.28 + 32.4 j), without (105.68, 51.68)
VSS           (3.08 + 32.4 i, 19.28 + 32.4 j), without (100.28, 51.68)
============  ==================================================================

The drop analysis takes each site as three points 5 um apart along its strap,
and at least one of them stands on an M8 strap of the site's net. The sites are
drawn from the floorplan's straps and keep-out by ``flow/bump_sites.py``, and
``make check-bumps`` holds the sources of the sign-off settings to them. The
sites of releases 1.0 to 1.3 fail that check on this die, since their VSS
sites at x = 208.28 um lie beyond the 207.09 um die and the points of their top
row reach above it.

In releases 1.x, with one point a bump at a 43.2 um pitch, the drop read 3.9%
on VDD and 3.8% on VSS once the VSS points stood as close to their M8 straps as
the VDD points did (runs r04 and r07), so the pitch of the pads is part of the
block's power plan.

These sites are the sources of the block's static drop analysis. Most of the
core lies within 23 um of a site of each net, and no part of it is more than
about 32 um from one, beside the keep-out where a site is left out. The block
holds its own drop to 3% of the supply on each rail, counted from the sites,
with 4 mW for each 256x64 macro and 3 mW for each 128x64 macro added to its
Liberty power. In release 1.0, run r08 read 2.64% (18.5 mV) on VDD and 2.58%
(18.1 mV) on VSS at the typical corner's 0.7 V, on a workload power of
226.4 mW. Release 1.1 draws 140.05 mW in the same workload, and run r15 read
1.39% (9.75 mV) on the worse rail. Release 2.0 draws 139.19 mW, and run r24
read 1.94% (13.6 mV) on VDD and 1.49% (10.5 mV) on VSS from its 27 sites per
net, worst at a supply pin of the chain 0 output FIFO at x = 184.2 um, between
two site columns and 13.7 um from the nearer. Release 2.1 draws 149.47 mW at
1597.44 MHz from the same sites, and run r28 read 2.00% (14.0 mV) on VDD and
1.54% (10.8 mV) on VSS, worst at the same macro. Release 2.3 draws 149.38 mW,
and run r40 read the same 2.00% and 1.54%, again at that macro. The drop of the
chip grid up
to the sites adds to the block's own, so the chip must budget its share
separately.

5. Reset sequencing
===================

The block follows these rules for its resets.

#. All three clocks must run while any reset is asserted.
#. At power-up all three resets are asserted together and each is held for its
   minimum length (interface specification, section 3.2). They can be released
   in any order.
#. The first set header after power-up should be sent no earlier than 16
   ring_clk cycles after the later of ``core_rst_n`` and ``ring_rst_n`` rises, so
   that the register values have reached the core side.
#. ``fh_rst_n`` is asserted together with the reset of the deframer's transmit
   side (section 6).
#. ``core_rst_n`` can be pulsed alone in traffic. The deframer needs to take no
   action, because the block drops beats and returns their credits until the
   restart header, which is the first set header sampled on the 6th or a later
   fh_clk edge after both resets are high again; after an fh reset alone, the
   first set header sent against a credit. An earlier set header can be
   dropped, so the restart symbol is the first one whose header comes later.
#. ``ring_rst_n`` returns every register to its reset value. The ring master must
   write the registers again after it.
#. For scan, ``test_mode`` is set high before shift starts and held through
   shift and capture. The reset pins then reach the flops directly. They are
   held high in every shift cycle, because the reset synchronizers are on the
   chains and their clear overrides the scan multiplexer, and each capture
   cycle pulses the clock of one domain only.

6. Sender obligations
=====================

The deframer that feeds the west port must keep the following rules.

#. It keeps the ordering rules of the interface specification, section 4.6. The
   eight streams are interleaved with a lead of at most 16 resource blocks, and
   the precoder beats of each subband come before its layer beats.
#. Every precoder beat of a symbol is sent before the next set header or closing
   header.
#. It sends a closing header after the last symbol of every burst, so that the
   end of that symbol leaves without waiting for the next burst.
#. It sends a beat only against a credit of its class. The credit loop runs
   from a credit pulse to the ``ingress_valid`` cycle of the beat that uses it.
   A credit loop of 16 fh_clk cycles or less carries the rate of the interface
   specification, section 4.1; the block's full rate needs 15 or less at
   1597.44 MHz and 17 or less at 1474.56 MHz.
#. While ``fh_rst_n`` is low it clears its credit counts and sends nothing. After
   release it waits for the two credit pulses of each class, which start between
   the 3rd and the 8th fh_clk rising edge.
#. It sends layer and precoder beats for a disabled carrier as for an enabled
   one.

7. Register ring
================

The block is one node of the configuration ring, with node id 1. The frame
format and the registers are given in the interface specification, section 7.
The node adds one ring_clk cycle of latency to every byte that passes it. A
written value applies to every set header that the block takes more than 16
ring_clk cycles after the last byte of the write frame. Frames whose command
byte arrives while ``ring_rst_n`` is low or on the 1st or 2nd ring_clk edge
after it rises are dropped, and from release 2.1 a frame that starts before the
release and ends after it is dropped to its end. The node finds the frame
boundaries after power-up once three consecutive bytes with bit 7 clear have
passed, so the ring master must send three idle bytes before its first frame.
Release 2.0 could read a frame that straddled the release from its middle and
write a register with shifted data. The ring master should send no frame
across the release of ``ring_rst_n`` to a release 2.0 block.

Release 1.3 adds the ``MUTE`` register at address 0x05, which silences a
chain's samples for whole symbols, and reads ``ID`` as 0x5302 (interface
specification, sections 5.4 and 7.2). A ring master that writes 0x05 to a
release 1.2 block is ignored, and a read returns 0.

Release 2.2 adds bits 7:4 of ``MUTE``, which mute chain ``c`` (bit 4 + c)
from the first word after the write reaches the core side, for the power
amplifier's protection, and reads ``ID`` as 0x5303 (interface specification,
sections 3.5 and 5.5). The last sample with the old value leaves the east
port at most 87 ns after byte 3 of the write at 1597.44 MHz and 88 ns at
1474.56 MHz, and a clear brings the true samples back within the same time. Bits 7:4 are cleared by a ring reset and
kept through a core or fh reset. Releases 2.0 and 2.1 ignore a write to bits
7:4 and read them as 0, so software can check ``ID`` for 0x5303 before it
relies on them.

While ``ring_rst_n`` is low the node drives ``ring_out`` to 0 and ignores
``ring_in``, so the ring is broken downstream of the block. The ring should
therefore be reset as a whole. A core reset alone needs no action from the ring
master, because the node sends every register to the core side again after it.

8. Port timing at the boundary
==============================

Every port budget counts from a reference pin, the clock pin of the register
whose arrival lies nearest the mean arrival of its clock at SS and FF on the
routed layout. The hand-off SDC names these pins, which were the following in
run r08.

========  ====================================================================
Clock     Reference pin
========  ====================================================================
core_clk  ``g_lane[5].u_lane.u_product.iq_high_q[11]$_DFF_P_/CLK``
fh_clk    ``u_precoder_loader.u_fifo.entry_q[2][17]$_DFFE_PP_/CLK``
ring_clk  ``u_ring_node.ring_out_q[3]$_SDFF_PP0_/CLK``
========  ====================================================================

The functional budgets and the worst slack of each port group in run r08 are
given below, as OpenSTA times the hand-off SDC with the final netlist and SPEF.
Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output loads 4 fF.
Each reset is bounded to one period of its own clock and has no hold check.
In the functional mode a reset pin reaches the logic only through the
asynchronous clear of its synchronizer, since ``test_mode`` low closes the test
bypass. The bypass is built glitch-free, with a consensus term that case
analysis cannot close, so the functional SDC gives the paths from the reset
pins to the registers' data pins a false path, and ``make reset-bypass`` proves
on the final netlist that no register pin depends on a reset pin in that mode.
The slack in the reset row below is from run r08, before that exception.

========================================  ========  =============  ===============  ============
Ports                                     Clock     Budget, max /  Setup slack,     Hold slack,
                                                    min (ps)       SS / FF (ps)     SS / FF (ps)
========================================  ========  =============  ===============  ============
``ingress_data``, ``ingress_valid`` (in)  fh_clk    1150 / 0       1140.2 / 1235.0  36.1 / 12.1
``ingress_credit`` (out)                  fh_clk    1150 / 0       1185.1 / 1261.5  106.7 / 50.8
``egress_*`` (out)                        core_clk  270 / 0        255.5 / 320.3    88.6 / 43.1
``beam_*`` (out)                          core_clk  340 / 0        189.7 / 251.0    91.7 / 45.2
``ring_in`` (in)                          ring_clk  5000 / 0       4502.8 / 4582.5  28.4 / 14.3
``ring_out`` (out)                        ring_clk  5000 / 0       4586.0 / 4632.0  77.7 / 42.5
``*_rst_n`` (in)                          own       one period     31.9 / 278.5     none
``scan_*``, ``test_mode``                 none      false path or  none             none
                                                    constant
========================================  ========  =============  ===============  ============

In scan shift all three clocks run at 100 MHz, ``test_mode`` is high and
``scan_en`` is timed against every clock. The table gives that mode's budgets
and slack in the same run.

========================================  =========  =============  ===============  ============
Ports                                     Clock      Budget, max /  Setup slack,     Hold slack,
                                                     min (ps)       SS / FF (ps)     SS / FF (ps)
========================================  =========  =============  ===============  ============
``ingress_data``, ``ingress_valid`` (in)  fh_clk     1150 / 0       8580.2 / 8675.0  36.1 / 12.1
``ingress_credit`` (out)                  fh_clk     1150 / 0       8625.1 / 8701.5  106.7 / 50.8
``egress_*`` (out)                        core_clk   270 / 0        9577.4 / 9642.1  88.6 / 43.1
``beam_*`` (out)                          core_clk   340 / 0        9511.6 / 9572.8  91.7 / 45.2
``ring_in`` (in)                          ring_clk   5000 / 0       4502.8 / 4582.5  28.4 / 14.3
``ring_out`` (out)                        ring_clk   5000 / 0       4586.0 / 4632.0  77.7 / 42.5
``scan_in`` (in)                          own chain  2000 / 0       7579.0 / 7634.8  37.6 / 16.7
``scan_out`` (out)                        own chain  2000 / 0       7531.0 / 7610.5  119.0 / 56.3
``scan_en`` (in)                          all three  2000 / 0       7127.7 / 7391.6  112.5 / 52.6
``*_rst_n`` (in)                          own        one period     8662.3 / 9245.4  none
========================================  =========  =============  ===============  ============

Timers differ in the arrival that they take at a reference pin. OpenSTA, which
the sign-off command also runs, gives the figures above. The layout tool takes
the early arrival and credits the common part of the tree, and reads the beam
command outputs 30.5 ps tighter at SS and 16.5 ps at FF. A chip timer of that
kind sees correspondingly less slack on the port paths.

9. Hand-off views
=================

``make views`` writes the views below to ``build/smap/views/`` from the final
layout, and ``make check-views`` reads them back. The table gives each view
with the target that builds it and the check that reads it.

=======================  ========================  ================  ===========================  ========================
File                     Content                   Mode, corner      Built by                     Read back by
=======================  ========================  ================  ===========================  ========================
``smap.gds``             layout, cells and         both, all         ``make final``               the sign-off command
                         macros merged                                                            (DRC, LVS)
``smap.lef``             abstract, pins and        both, all         ``make views``               ``check-views``, against
                         closed layers M1 to M9                                                   the final DEF
``smap_ss.lib``          timing model              func, SS          ``make views``               ``check-views``, ports,
                                                                                                  arcs and values
``smap_ff.lib``          timing model              func, FF          ``make views``               ``check-views``, ports,
                                                                                                  arcs and values
``smap_tt.lib``          timing model              func, TT          ``make views``               ``check-views``, ports
                                                                                                  and arcs
``smap.v``               final netlist, with fill  both, all         ``make eco``                 ``make equiv``,
                         and tap cells                                                            ``check-views``
``smap.spef``            parasitics, one           both, all         ``make eco``                 ``check-views``
                         extraction
``smap_func.sdc``        constraints               func, SS and FF   ``make views``               ``check-views``, fresh
                                                                                                  session
``smap_shift.sdc``       constraints               shift, SS and FF  ``make views``               ``check-views``, fresh
                                                                                                  session
``trunk_report_ss.txt``  core_clk trunk figures    func, SS          ``make final-trunk-report``  its own 16 checks
``trunk_report_ff.txt``  core_clk trunk figures    func, FF          ``make final-trunk-report``  its own 16 checks
=======================  ========================  ================  ===========================  ========================

9.1 Constraints
---------------

The SDC of each mode sources no file. It sets the propagated clocks, the
uncertainties and derates, the mode's case analysis, the drivers and loads, the
budgets against their reference pins and every exception with its reason. The
SPEF should be read after the SDC, because OpenSTA times a load that is set
after the SPEF wrongly until the SPEF is read again.

In a fresh OpenSTA session with only the Liberty of the cells and macros, the
final netlist and its SPEF, both SDCs gave exactly the routed block's worst
slack in run r08, as the table shows.

=====  ======  =============  ==========
Mode   Corner  Setup slack    Hold slack
=====  ======  =============  ==========
func   SS      +8.994 ps      +17.618 ps
func   FF      +251.008 ps    +6.191 ps
shift  SS      +4,502.822 ps  +17.618 ps
shift  FF      +4,582.482 ps  +6.191 ps
=====  ======  =============  ==========

In run r17 (release 1.2) the same sessions gave +10.304 and +244.785 ps of
setup and +17.032 and +6.326 ps of hold in the functional mode at SS and FF,
and +4,463.953 and +4,565.792 ps of setup and +14.650 and +6.326 ps of hold in
scan shift, each equal to the routed block's.

Release 2.1's functional SDC sets core_clk to 626.00 ps, and its timing views
are written at that period. In run r28 the same sessions gave +7.232 and
+203.824 ps of setup and +21.647 and +6.931 ps of hold in the functional mode
at SS and FF, and +4,482.332 and +4,578.406 ps of setup and +21.647 and
+6.931 ps of hold in scan shift, each equal to the routed block's. A chip that
runs release 2.1 at 1474.56 MHz sets ``core_clk_period`` to 678.17 in that
SDC. The crossing bounds follow it, and the port budgets are absolute.

In run r40 (release 2.3) the same sessions gave +15.537 and +191.871 ps of
setup and +20.094 and +6.464 ps of hold in the functional mode at SS and FF,
and +4,488.397 and +4,582.200 ps of setup and +20.094 and +6.464 ps of hold in
scan shift, each equal to the routed block's.

In the functional mode the first flop of each of the 16 scan chains is left
unconstrained, because only ``scan_in``, which is a false path there, reaches
its scan input.

9.2 Timing models
-----------------

The models cover the functional mode at SS, TT and FF, each written in a
session of its own from the functional SDC without its drivers. They carry the
block's derates, so the chip must not derate the ``smap`` instance again. The
layout tool writes the input checks with these derates but the clock-to-output
arcs without them, so those arcs are scaled by the late derate of 1.05, and
their early times by 0.95, when the model is written. Scan shift has no model,
and is timed from the netlist and the shift SDC.

Every figure of the models rests on the typical-only views of the SRAM
macros, derated by 10%, and is an estimate.

At SS and FF each model was timed in a wrapper and compared with the routed
block under the same conditions (zero budgets, ideal input edges, 4 fF loads).
A figure passes within 2 ps or 2% of the block's, whichever is larger. The table
gives the largest difference of each port group in run r08. The 14 inputs
``ingress_data[233:220]`` drive nothing and have no arcs in either.

============================  ========================  =====  ===================
Ports                         Figure                    Ports  Largest difference,
                                                        timed  SS / FF (ps)
============================  ========================  =====  ===================
West inputs                   setup                     243    -0.16 / +0.11
                              hold                      243    +0.07 / -0.09
South inputs (``ring_in``)    setup                     8      +1.68 / +0.19
                              hold                      8      +0.48 / +0.11
East outputs                  latest clock-to-output    180    +0.13 / +0.23
                              earliest clock-to-output  180    -0.15 / -0.08
South outputs (``ring_out``)  latest clock-to-output    8      +0.08 / +0.07
                              earliest clock-to-output  8      +0.08 / -0.08
============================  ========================  =====  ===================

With a ``BUFx2_ASAP7_75t_L`` at every input, as the budgets assume
(``make check-model MODEL_DRIVER=BUFx2_ASAP7_75t_L``, run once on the layout of
run r05 and not part of ``check-views``), the model's hold at the
west inputs reads up to 2.4 ps below the block's at SS and 2.1 ps at FF, where
two ports exceed the limit. The chip should therefore keep 4 ps of hold margin
on the west and south inputs. From release 1.1 ``check-views`` runs this case at
SS and FF on every layout and fails beyond 4 ps. In run r13 the model's input
hold read at most 2.75 ps below the block's in this case. In the CI build of
commit a4e160a it read 6.04 ps below at ``ring_in[2]``. In a working build of
the same flow the placement had buffered seven ``ring_in`` nets 72 to 78 um
from their pins, which gave the pins up to 20 fF of wire, and the same check
missed by 6.32 ps. From commit aa79018 each input's buffer stands
beside its pin, and in run r15 every model figure but the two below lay
within 1.06 ps of the block's with the driver (0.43 ps without it).

The model writer's timer and OpenSTA differ on one cell on the paths of
``ring_in[0]`` and ``ring_in[1]``, so the models ask up to 8.50 ps (SS) and
5.79 ps (FF) more hold at those two ports than OpenSTA's timing of the block
in run r15. The difference is conservative, and ``check-views`` passes such a
figure only where it equals the writer's own timing of the block. In run r17 (release
1.2) every model figure lay within 0.53 ps of the block's (1.07 ps with the
budgets' driver), and no port needed that rule.

9.3 Parasitics
--------------

``smap.spef`` is one extraction with the only rule set of the ASAP7 platform
(``rcx_patterns.rules``), which has a single corner. The sign-off command takes
maximum RC at SS and minimum RC at FF where a kit gives both, and for ASAP7 it
uses this one set at every corner, so the one SPEF stands for SS, TT and FF. A
kit with rules by corner would give one SPEF each.

10. Spare cells and metal-only changes
======================================

From release 1.2 the block carries spare-cell groups and a metal-settable
revision field in its base layers (specification, section 14). They are in
the hand-off netlist (``smap.v``) as fixed instances named ``spare_gNN_*``
and ``spare_revision_<i>_hi`` or ``_lo``, with their tie nets. The LEF
abstract covers them, as it covers all cells, under its closed layers M1 to
M9. The groups are listed by location in the delphos-smap spare cell groups
document, generated from the release's final layout. The chip's own flow must
keep them: they are fixed and kept (dont_touch), and a flow that reads the
netlist flat should not remove cells with open outputs.

10.1 Procedure
--------------

A metal-only change to a released block is made in this repository, as
follows.

#. **Start database.** The final routed database of the release
   (``build/smap/eco/smap.odb``) and its parasitics
   (``build/smap/final/smap.spef``) from that release's sign-off run, rebuilt
   if need be with ``make eco`` at the release's commit; ``METAL_BASE`` names
   its build folder.
#. **Edits.** A committed list of edits (``flow/metal_edits/NAME.txt``):
   ``net NAME`` makes a net; ``connect INST/PIN NET`` takes a pin off its net
   and onto another (a spare's tied input is lifted so, and a load is moved
   so); ``disconnect INST/PIN`` leaves a pin open. The new logic is drawn from
   the nearest groups; the ECO clocking of a spare flop is section 14.7 of the
   specification, and a revision change section 14.8.
#. **Stage.** ``make metal-eco METAL_EDITS=flow/metal_edits/NAME.txt
   METAL_BASE=...`` applies the edits, routes again only the nets whose pins
   changed and writes database, DEF, netlist, parasitics and ``metal.rpt``
   (cells added, removed, resized and moved, nets routed again, slack through
   each touched pin before and after, run time) to
   ``build/smap/metal/NAME/``. It refuses a result that adds, removes, resizes
   or moves a cell, that leaves a router violation or that misses timing; it
   runs no repair, so a miss is mended by a further edit on spare cells.
#. **Frozen configuration.** ``signoff/smap_trial.toml`` takes the block's
   configuration with ``layout`` set to the stage's folder and a ``[frozen]``
   section that starts from the release's final DEF and keeps ports, pins, pin
   order, outline, placement and base layers.
#. **Checks.** ``make metal-signoff METAL_EDITS=...`` writes the GDS and runs
   the whole sign-off on the result in its own folder; only SIGNOFF PASS,
   equivalence with the synthesised netlist and the frozen check included,
   signs the change off. For a change of function, the RTL and the
   synthesised netlist change with it (``files.synth``), and the RTL check
   then compares the new RTL.

The neutral trial (``flow/metal_edits/trial.txt``) takes a spare buffer or
inverter pair into one net of each domain, and is never released. Its record,
and the bad case in which a moved cell must be refused by the stage and by the
frozen check, are in the run records of releases 1.2 and 2.0.

A change of function also keeps its RTL and test changes as patches applied
to a copy of the tree, and has its own sign-off configuration with the same
limits, the frozen base layers and goals of no cell added, removed, resized or
moved. Release 1.3 was built so, at commit 52a4c7d, and three points came out
of it:

- The equivalence checks pair registers by name, and a spare flop keeps the
  base layers' name. A map of each new register to its spare flop
  (``eco/mute/registers.txt``) gives the synthesized copy those names; the RTL
  check lists the new registers that random runs cannot pair under
  ``[[retimed]]``.
- The project's own equivalence proof of such a change runs in two jobs
  (``make equiv-eco``): the patched copy's synthesized netlist against the
  patched RTL, then the final netlist against that netlist, since the final
  netlist keeps the base's synthesis.
- A tie cell that loses its only connection, or a spare that gets its first,
  counts in the frozen check as a cell removed or added. A revision change
  that only swaps values between bits is therefore made by exchanging their
  tie nets; any other value needs the spare partner ties (specification,
  section 14.8), and the goals of the change must then allow the two cells of
  each such bit.

10.2 Release 1.3
----------------

Release 1.3 is release 1.2's base layers with the chain mute of the interface
specification (section 5.4) made in metal. ``make mute-layout`` runs the edit
list ``flow/metal_edits/mute.txt`` on release 1.2's final routed database and
lays the result out in ``build/mute/``; the hand-off views come from there.

The change uses 86 spare gates of 12 groups (g06 to g09, g17, g18, g22 to g24,
g27, g35 and g40) and 28 spare flops of seven of them (g06, g08, g09, g18,
g24, g35 and g40), and routes 193 nets again. Every cell stays
where it was: the frozen check found no change of ports, pins, pin order,
outline, placement or base layers (run r20). The masks that differ from release
1.2 are those of M1 to M7 and of the vias V1 to V6 between them, where the
193 nets were routed again. M8 and M9, the power grid, and every layer below M1
(the base layers) are release 1.2's. ``eco/changed_layers.py`` lists the
segments that changed on each layer.

The 28 new registers are not in the scan chains. Chains 10, 11, 14 and 15 are
8, 8, 4 and 8 flops shorter (805, 805, 1,923 and 88 flops), and the tester's
patterns must follow the new lengths, which the scan shift simulation of the
result confirms. Of the spares, 136 flops and 611 gates remain, but only 4 of
the flops are on ring_clk, so a later metal-only change in the ring node can
add at most 4 ring_clk registers.

Release 1.3 is built by ``make signoff`` at commit 52a4c7d (runs r21 and r22).
The main branch no longer holds its patches, its edit list or its sign-off
configuration, and the targets that used them (``make eco-copy``,
``make mute-layout``, ``make mute-checks`` and ``make equiv-eco``) are gone
with them. In release 2.0 the chain mute is in the RTL (specification, section
14.12).

10.3 Release 2.2
----------------

Release 2.2 is release 2.1's base layers with the immediate chain mute of the
interface specification (sections 3.5 and 5.5) made in metal, and ``ID``
0x5303. At commit 73d88ad, ``make immediate-layout`` runs the edit list
``flow/metal_edits/immediate.txt`` on release 2.1's final routed database and
lays the result out in ``build/immediate/``; the hand-off views come from
there. ``make base-check`` first holds the rebuilt base's synthesized netlist,
placed DEF and final DEF to their recorded sums (``eco/base_2.1.sha256``).

The change uses 40 spare gates of six groups (g04 to g07, g21 and g34), 12
spare flops of three of them (g04, g05 and g06) and the partner tie of
revision bit 0. No flop is re-clocked. Every other cell stays where it was,
and the sign-off command counts only the partner tie brought into use, as
one cell added (run r31). The stage routed 89 nets again, and 95 nets differ in
their wiring from release 2.1, all on M1 to M7 and the vias V1 to V6 between
them (``make immediate-layers``). M8 and M9, the power grid and every layer
below M1 are release 2.1's. The footprint is release 2.0's, pin for pin and
site for site (``make check-footprint`` on the change's views).

The 12 new registers are not in the scan chains. Chain 11 is 4 flops shorter
(888) and chain 15 is 8 flops shorter (97), and the tester's patterns must
follow the new lengths, which the scan shift simulation of the result
confirms. The spare cell groups document of commit 73d88ad, generated from
release 2.2's layout, gives the cells that each group has in use and the
spare flops that each clock domain keeps: 84 on core_clk, 40 on fh_clk and 4 on ring_clk,
against the ECO class of 12. A later metal-only change in the ring node can
therefore add at most 4 ring_clk registers, and one that needs more must
re-clock core_clk spares near the ring node (specification, section 14.7) or
wait for a full-mask release.

10.4 Release 2.3
----------------

Release 2.3 is a full-mask revision with release 2.2's function and ``ID``
(0x5303), so software cannot tell releases 2.2 and 2.3 apart by ``ID``. The
immediate chain mute is written into the RTL as ordinary, scanned registers,
and the spare groups are placed afresh with the layout, every spare cell
free. The spare cell groups document gives release 2.3's groups. The build
makes the layout from the RTL, and ``make check-footprint`` holds it to
release 2.0's footprint.

Every flop of release 2.3 is on a scan chain, the 286 synchronizer flops
among them, which up to release 2.2 were plain (specification, section 10).
The chain lengths differ from release 2.2's, so the tester's patterns must be
generated again for release 2.3. The reset pins must be high in every shift
cycle, and a capture cycle pulses the clock of one domain only (section 5).

11. Known limitations
=====================

The hand-off carries the limitations below.

#. The kit gives the SRAM macros a typical view only. Every slack, latency,
   model arc and the drop rest on that view, with the macros' cell delays
   derated by 10% early and late at SS and FF, and are estimates. The rest of
   the block carries a 5% derate on cell and net delay.
#. The drop of 3% or less per rail holds only with the 32.4 um pad array of
   section 4. Single points at a 43.2 um pitch read 3.9% on VDD and 3.8% on VSS.
#. One SPEF stands for every corner (section 9.3).
#. Scan capture mode has no constraints and no timing, and region open and
   close timing is checked on the RTL by the region bench, not on the netlist.
   No run checks that a capture cycle pulses the clock of one domain only,
   which release 2.3's scanned synchronizers need (section 5).
#. In releases 1.0 to 2.2 the 286 flops of the synchronizers and reset
   synchronizers are on no scan chain. The logic behind them (the FIFO full,
   empty and read-available compares, ``core_flush``, ``fh_clear``, the
   configuration capture and start, the R5 wake) can then be set only by
   sequential patterns, and stuck-at coverage there is lower than full scan
   gives. Release 2.3 scans them.
#. Five mutants survive release 1.2's bench (verification report, section 2),
   and four of them release 1.3's patched bench, whose draws reached none of
   the new logic (section 5).
   Two of them cost power only and are caught by the region bench on the RTL,
   and one is in logic that no legal input reaches (specification, section 3.4).
#. Two reset crossings of scheme "other" are accepted by the sign-off command on
   their written reason and are not verified structurally.
#. The power figures rest on the kit's macro views, which charge every edge of
   a macro clock pin. Most of the saving of release 1.1 is that clock pin
   energy, which a compiled SRAM would not spend in the same way.
#. The lanes' rarely loaded register banks are not clock gated, because their
   gates could not be balanced within the skew target (specification, 7.7).
#. The revision field was changed in metal by exchanging the tie nets of two
   bits in release 1.3, and by bringing bit 0's spare partner tie into use
   in release 2.2, which the sign-off command counted as one cell added
   and none removed (run r31; section 10.1).
#. The spare flops sit in the scan chains and their clock pins load the
   trees. Every spare flop that a metal-only change uses leaves its chain
   (specification, 14.7).
#. The following hold for release 1.3 alone. Its 28 chain mute registers are
   not scanned, and its ring_clk domain has 4 spare flops left, below the ECO
   class of 12 (section 10.2). Its equivalence proof runs in two jobs and
   pairs the registers built in spare flops by a committed name map, and the
   sign-off command's RTL check rests what 20 of them feed on its random runs,
   as ``[[retimed]]`` lists them. Release 2.0 has the mute in the RTL and none
   of these limits.
#. Release 2.1's lane groups place at 79.6% and 79.5% of their rows, against
   the floorplan check's 80%, so a later change that adds cells to the lanes
   has little room there.
#. In release 2.1 five mutants of the sign-off command's draw survive: the
   four of release 2.0 and one in a lane's shadow record that the next
   cycle's load writes over before use (verification report, section 7).
#. Release 2.1's setup slack at 1597.44 MHz is +12.0 ps, and the four stages
   of the lane product stand within about 6 ps of each other (run r28). Its
   figures at 1474.56 MHz come from the project's own timing and power
   scripts, not from the sign-off command.
#. The following hold for release 2.2 alone. Its 12 immediate mute registers
   are not scanned, and its ring_clk domain has 4 spare flops left, below the
   ECO class of 12 (section 10.3). Its equivalence proof runs in two jobs and
   pairs the registers built in spare flops by a committed name map, which
   guides the proof and does not check the pairing itself. Release 2.3 has
   the immediate mute in the RTL and none of these limits.
#. The ECO class and the 15 ps of wire and load of a full-reach connection are
   estimates from the plan's distances and the kit's tables. Release 1.3's
   connections, up to about 113 um, were measured on its routed layout
   (run r20).
