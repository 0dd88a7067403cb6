.. ============================================================================
.. integration.rst
.. Notes for placing smap in the radio unit chip
.. ============================================================================

==================================
delphos-smap integration notes
==================================

1. Block
========

``smap`` is one flat hard block with a core of 222 x 148 um in ASAP7. Its
ports, beats and registers are given in the delphos-smap interface
specification, and its structure in the delphos-smap specification. The block
leaves a 22 um square keep-out at x = 111 to 133 um and y = 56 to 78 um (block
coordinates, origin at the south-west corner of the core) for the radio unit's
process monitor and thermal sensor. The build hands off the GDS, a LEF abstract,
Liberty timing models, the netlist, SPEF and the SDC of both modes.

2. Ports by edge
================

Each port group sits on the edge that faces its neighbour. The table gives the
groups with their pin counts and layers.

======  ===============================================  =====  ===========  ==========
Edge    Ports                                            Pins   Clock        Layers
======  ===============================================  =====  ===========  ==========
West    ``ingress_data``, ``ingress_valid``,             268    fh_clk       M4, M6
        ``ingress_credit``, ``fh_clk``, ``fh_rst_n``
East    ``egress_data``, ``egress_valid``,               180    core_clk     M4, M6
        ``egress_symbol_start``, ``beam_command``,
        ``beam_strobe``
South   ``ring_in``, ``ring_out``, ``ring_clk``,         52     ring_clk,    M5, M7
        ``ring_rst_n``, ``scan_en``, ``test_mode``,             shift
        ``scan_in``, ``scan_out``
North   ``core_clk`` (center), ``core_rst_n``            2                   M5, M7
======  ===============================================  =====  ===========  ==========

The east outputs drive the modulators and beam controller that abut the block.
Every input is budgeted for a ``BUFx2_ASAP7_75t_L`` driver and every output for a
4 fF load. ``scan_en`` and ``test_mode`` are static 0 in functional operation.

3. Clocks and latency
=====================

The port budgets of the interface specification count from the mean arrival of
the port's clock at the block's registers. The chip should therefore launch and
capture the neighbouring registers at the block's mean latency. The table gives
the targets. The measured values at SS and FF will come from the clock tree
report of the final layout.

=============  =================================  ===========================  ================
Clock          Source                             Mean latency target (SS)     Limit
=============  =================================  ===========================  ================
``core_clk``   chip PLL, three times 491.52 MHz   300 ps                       380 ps, SS and FF
``fh_clk``     fronthaul deframer                 no target, reported
``ring_clk``   configuration domain               no target, reported
=============  =================================  ===========================  ================

The three clocks are asynchronous to each other and need no phase relation at the
boundary. The block's port registers sit within 30 ps of the mean latency of
their clock.

4. Power pins and bump sites
============================

VDD and VSS leave the block as vertical M9 straps 1.6 um wide over the full
height. In die coordinates, VSS straps lie at x = 3.08 + 10.8 k um and VDD straps
at x = 8.48 + 10.8 k um (k = 0 to 19). They are stitched to the horizontal M8
straps below at the same 10.8 um pitch. M8 and M9 carry no signals.

The chip grid should feed the M9 straps through 16 um pads in a regular array
with a pitch of 32.4 um in both directions, which is every third strap pair.
Each VDD pad has its VSS pad 5.4 um to the east on the neighbouring strap. Pads
that would lie over the keep-out are left out, which gives 34 sites per net.

============  ==================================================================
Net           Sites (x, y) in um, die coordinates, i = 0 to 6, j = 0 to 4
============  ==================================================================
VDD           (8.48 + 32.4 i, 8.0 + 32.4 j), without (105.68, 72.8)
VSS           (13.88 + 32.4 i, 8.0 + 32.4 j), without (111.08, 72.8)
============  ==================================================================

The drop analysis takes each pad as three points 5 um apart along its strap,
and at least one of them stands on an M8 strap of the pad's net. With one point
a bump at a 43.2 um pitch, the drop read 3.9% on VDD and 3.8% on VSS once the
VSS points stood as close to their M8 straps as the VDD points did (runs r04
and r06b), so the pitch of the pads is part of the block's power plan.

These sites are the sources of the block's static drop analysis. Most cells lie
within 23 um of a site, and none is more than about 31 um from one, beside the
keep-out where a site is left out. The block holds its own drop to 3% of the
supply on each rail, counted from the sites, with 4 mW for each 256x64 macro and 3 mW for
each 128x64 macro. The drop of the chip grid up to the sites adds to it, so the
chip must budget its own share separately.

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
   restart header. A set header sampled before the 6th fh_clk rising edge after
   ``core_rst_n`` rises can be dropped, so the restart symbol is the first one
   whose header comes later.
#. ``ring_rst_n`` returns every register to its reset value. The ring master must
   write the registers again after it.
#. For scan, ``test_mode`` is set high before shift starts and held through
   shift and capture. The reset pins then reach the flops directly.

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
#. It sends a beat only against a credit of its class. Full rate needs a credit
   loop of 16 fh_clk cycles or less, from a credit pulse to the
   ``ingress_valid`` cycle of the beat that uses it.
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
byte arrives on the 1st or 2nd ring_clk edge after ``ring_rst_n`` rises are
dropped.

While ``ring_rst_n`` is low the node drives ``ring_out`` to 0 and ignores
``ring_in``, so the ring is broken downstream of the block. The ring should
therefore be reset as a whole. A core reset alone needs no action from the ring
master, because the node sends every register to the core side again after it.
