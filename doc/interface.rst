.. ============================================================================
.. interface.rst
.. Ports, beats, registers and timing of smap
.. ============================================================================

==========================================
delphos-smap interface specification
==========================================

1. Overview
===========

The stream mapper ``smap`` takes the four downlink layers of two 400 MHz carriers
(120 kHz subcarrier spacing, 264 resource blocks or 3,168 subcarriers each) from the
fronthaul link, multiplies every subcarrier by the 4x4 complex precoder of its
subband, and delivers one frequency-domain stream to each of the four RF chains. It
tracks the analog beam of each chain, issues beam commands, and zeroes the samples
that fall inside a beam switch window.

The block is built with ``LANES = 8``, which carries both carriers. With
``LANES = 4`` the block carries carrier 0 only, and every statement below about
carrier 1 does not apply. With ``LANES = 4``, bit 4 of ``ingress_credit`` is
class 8, ``CARRIERS`` keeps both bits and bit 1 has no effect, the sender sends
carrier 0's beats alone, and the block maps one subcarrier every 4 core_clk
cycles (368.64 million per second at 1474.56 MHz). This document describes
``LANES = 8`` unless it says otherwise.

This document gives everything that is visible at the ports and registers, and is
the reference for the testbench and the reference model.

2. Ports
========

2.1 Port list
-------------

The block has the following ports. Buses are little-endian. Chain ``c`` of a
per-chain bus occupies the bits given in the width column.

=======================  =====  ====================  ===========  =====
Port                     Dir    Width                 Clock        Edge
=======================  =====  ====================  ===========  =====
``core_clk``             in     1                                  north
``core_rst_n``           in     1                     async        north
``fh_clk``               in     1                                  west
``fh_rst_n``             in     1                     async        west
``ring_clk``             in     1                                  south
``ring_rst_n``           in     1                     async        south
``ingress_data``         in     256                   fh_clk       west
``ingress_valid``        in     1                     fh_clk       west
``ingress_credit``       out    9 (``LANES`` + 1)     fh_clk       west
``egress_data``          out    128, chain c 32c+31   core_clk     east
``egress_valid``         out    4                     core_clk     east
``egress_symbol_start``  out    4                     core_clk     east
``beam_command``         out    40, chain c 10c+9     core_clk     east
``beam_strobe``          out    4                     core_clk     east
``ring_in``              in     8                     ring_clk     south
``ring_out``             out    8                     ring_clk     south
``scan_en``              in     1                     shift        south
``test_mode``            in     1                     static       south
``scan_in``              in     16                    shift        south
``scan_out``             out    16                    shift        south
=======================  =====  ====================  ===========  =====

Every input is sampled and every output is launched on the rising edge of its
clock. All outputs come from registers.

2.2 Clocks
----------

The three clocks are asynchronous to each other. All three must run while any
reset is asserted.

==============  ===============  ==========  ================================
Clock           Functional       Shift       Source
==============  ===============  ==========  ================================
``core_clk``    1474.56 MHz      100 MHz     chip PLL, three times 491.52 MHz
``fh_clk``      390.625 MHz      100 MHz     fronthaul deframer
``ring_clk``    100 MHz          100 MHz     configuration domain
==============  ===============  ==========  ================================

2.3 Timing budgets
------------------

The budgets below count from the mean arrival of the port's clock at the block's
registers. The integration notes give that mean latency.

========================================  ================  ===============
Ports                                     Input delay max   Output delay max
========================================  ================  ===============
``ingress_data``, ``ingress_valid``       1,150 ps
``ingress_credit``                                          1,150 ps
``egress_*``                                                270 ps
``beam_*``                                                  340 ps
``ring_in``, ``ring_out``                 5 ns              5 ns
``scan_in``, ``scan_out``, ``scan_en``    2 ns (shift)      2 ns (shift)
========================================  ================  ===============

3. Resets
=========

3.1 Reset behaviour
-------------------

Each reset is active low, asserted asynchronously and released synchronously
inside the block. No port accepts a transfer while the logic behind it is in
reset. The reset of one domain has the following effect.

==============  ==============================================  ==================================================
Reset           Own domain                                      Other domains
==============  ==============================================  ==================================================
``core_rst_n``  Everything on core_clk returns to its reset     The fh side drops every beat it holds or receives
                state: configuration copies take their reset    (returning the credits) until restart (3.3). The
                values, all tokens, records and samples in      ring node resends every register to the core side
                flight are dropped, beams become unknown.       once the core side is out of reset.
``fh_rst_n``    Staging slots and credits are cleared. The      The core side drops the partial symbol and every
                sender must clear its own credit counts and     token, record and sample in flight, and waits for a
                send nothing while fh_rst_n is low. Two         new set header. Core configuration registers are
                credits per class are issued after release.     kept and the beams become unknown.
``ring_rst_n``  Registers take their reset values. ring_out     The core side configuration registers take the
                is 0 and ring_in is ignored.                    reset values through the ring handshake after
                                                                release, ``MUTE`` among them.
==============  ==============================================  ==================================================

During a core reset, ``egress_valid``, ``egress_symbol_start`` and
``beam_strobe`` are low from the third core_clk cycle after core_rst_n falls.
During the flush caused by an fh reset they are low from the fifth core_clk cycle
after fh_rst_n falls. Both counts take the core_clk cycle in which the pin falls
as the first. ``beam_command`` is 0 from the same cycle as the strobes until the
first strobe.

3.2 Minimum reset length
------------------------

Each reset must stay asserted for at least the length below, with all clocks
running. The length covers the reset tree, the regional clock gates (whose enable
registers reset to 1 so that every region is clocked during reset), and the
synchronizers through which the other domains see the reset.

==============  =========================  ===========================================
Reset           Minimum length             What it must clear
==============  =========================  ===========================================
``core_rst_n``  8 ring_clk cycles (80 ns)  core reset tree, six gates, fh and ring
                                           synchronizers of the core reset status
``fh_rst_n``    8 fh_clk cycles (20.5 ns)  fh reset tree, core synchronizer of the fh
                                           reset status (three core cycles)
``ring_rst_n``  8 ring_clk cycles (80 ns)  ring reset tree and configuration handshake
==============  =========================  ===========================================

3.3 Restart after a one-sided reset
-----------------------------------

After a reset of either ``core_rst_n`` or ``fh_rst_n``, both sides restart at a
symbol boundary. The fh side drops every beat until the restart header, which
is the first set header sampled on the 6th or a later fh_clk edge after both
resets are high again; after an fh reset alone, it is the first set header sent
against a credit. A set header sampled earlier may be dropped. After the restart
header, layer beats of each (carrier, layer) stream are dropped until a layer beat
of that stream arrives with resource block 0 and the restart header's symbol
number. Precoder beats that follow the restart header are used. Dropped beats
return their credits as usual. The first symbol after restart is the restart
header's symbol, and it leaves the east port complete and correct.

3.4 First access after a reset
------------------------------

The first transfer after each reset is served as follows.

==============  ================================================================
Reset released  First transfer
==============  ================================================================
``fh_rst_n``    The first credit pulses of every class start between the 3rd and
                the 8th fh_clk rising edge after fh_rst_n rises. The two pulses of
                each class come in consecutive fh_clk cycles. A beat may be sent
                in the cycle after its credit pulse.
``ring_rst_n``  A frame whose command byte is sampled while ring_rst_n is low,
                or on the 1st or 2nd ring_clk rising edge after ring_rst_n
                rises, is dropped and not forwarded. This holds for a frame
                that starts during the reset and ends after it. Its bytes after
                the release leave as 0. Every byte sampled before the 3rd edge
                leaves as 0. From the 3rd edge on, frames are served, the first
                frame after a dropped one among them.
``core_rst_n``  The restart header (3.3) waits in the precoder FIFO until the
                ring register values have reached the core side, which happens
                within 16 ring_clk cycles after both core_rst_n and ring_rst_n
                are high. It is then taken.
==============  ================================================================

3.5 Immediate chain mute across resets
--------------------------------------

The immediate bits of ``MUTE`` (5.5) are held in the ring register and in a
core copy on the free-running core_clk, which every word of the mask stage
reads. The table gives what each reset does to them.

==============  ======================  ==================================  ==========================================
Reset           Ring register (7:4)     Core copy                           A chain muted when the reset comes
==============  ======================  ==================================  ==========================================
``core_rst_n``  kept                    cleared to 0 in the reset, loaded   stays muted: no pair leaves until the
                                        again with the other registers      restart header is taken, and that waits
                                        after release (3.4)                 for the same transfer (3.4)
``fh_rst_n``    kept                    kept                                stays muted through the flush and the
                                                                            restart
``ring_rst_n``  cleared to 0            kept during the reset, 0 with the   muted until the transfer after release,
                                        first transfer after release        then unmuted from the first word whose
                                                                            mask stage begins at that copy
==============  ======================  ==================================  ==========================================

After a ring reset the copy takes 0 within 16 ring_clk cycles after ring_rst_n
rises (3.4), and the chain's first true word follows by the rule of 5.5. A
regional clock gate that is closed does not stop the copy, because the copy is
clocked ahead of every gate.


4. Ingress
==========

4.1 Beats and credits
---------------------

A beat is one 256-bit word on ``ingress_data`` qualified by ``ingress_valid``.
Every beat belongs to a credit class. Classes 0 to 7 are the (carrier, layer)
streams, class ``4k + l`` for carrier ``k`` and layer ``l``. Class 8 carries set
headers, precoder beats and closing headers.

The block has two staging slots per class. A credit stands for one slot. A pulse of
``ingress_credit[i]`` (high for one fh_clk cycle) returns one credit of class
``i``; a class can be pulsed in consecutive cycles. A credit returns when its beat
has moved from staging into the layer buffer (layer beats) or into the precoder
FIFO (class 8), or when its beat is dropped. The sender starts with zero credits
after fh_rst_n, receives two per class after release (3.4), and sends a beat only
against a credit. The block accepts every beat that is sent against a credit, at
full rate, one per fh_clk cycle.

The credit loop is the time from a credit pulse to the ``ingress_valid`` cycle of
the beat that uses it. The block carries one beat of each class every 13.2 fh_clk
cycles when the credit loop is 16 fh_clk cycles or less. A longer loop is legal
and lowers the throughput.

4.2 Beat header
---------------

Every beat carries its header in bits 255 to 234. Bits 233 to 220 are zero.

===========  ==========  ====================================================
Bits         Field       Meaning
===========  ==========  ====================================================
255:254      type        0 layer, 1 precoder, 2 set header, 3 closing header
253          carrier     carrier k (0 or 1)
252:251      layer       layer l of a layer beat
251          pair        row pair p of a precoder beat (rows 2p and 2p+1)
250:243      symbol      symbol number, modulo 256
242:234      index       resource block (layer beat) or subband (precoder)
===========  ==========  ====================================================

4.3 Layer beat
--------------

A layer beat holds the 12 subcarriers of one resource block of one layer in block
floating point. Sample ``j`` (0 to 11, subcarrier ``12 rb + j``) occupies bits
``18j+17 : 18j``, with the 9-bit signed mantissa of I in the upper 9 bits and
that of Q in the lower 9 bits. The unsigned 4-bit exponent ``e`` of the resource
block occupies bits 219 to 216.

Each mantissa ``m`` is expanded to the 16-bit sample ``sat16(m * 2^e)``, where
``sat16`` clamps to the range -32,768 to 32,767.

4.4 Precoder beat
-----------------

A precoder beat holds rows ``2p`` and ``2p+1`` of the precoder matrix of subband
``s`` (the index field) of carrier ``k``, for symbol ``symbol``. Row ``r`` is the
record of chain ``r``: four coefficients ``W[r][l]`` for layers 0 to 3. The
coefficient ``W[2p+i][l]`` occupies bits ``96i + 24l + 23 : 96i + 24l``, with the
12-bit signed I part in the upper 12 bits and the Q part in the lower 12 bits.
Bits 219 to 192 are zero.

4.5 Set header and closing header
---------------------------------

A set header opens symbol ``symbol`` and carries its parameters in the payload.

===========  ===============  ================================================
Bits         Field            Meaning
===========  ===============  ================================================
10c+9:10c    beam[c]          analog beam identifier of chain c (c = 0 to 3)
41:40        enable           bit k enables carrier k
50:42        subband size     resource blocks per subband, 0 = register value
219:51       zero
===========  ===============  ================================================

The effective carrier enables of the symbol are ``enable`` AND the ``CARRIERS``
register. The effective subband size ``S`` is the header field, or the ``SUBBAND``
register when the field is 0. Values of ``S`` from 1 to 5 are taken as 6, and
values above 264 as 264. The symbol has ``ceil(264 / S)`` subbands, and resource
block ``rb`` lies in subband ``floor(rb / S)``.

A closing header (type 3, payload zero) follows the last symbol of a burst. It
tells the block that no symbol follows, so that the end of the last symbol leaves
the east port without waiting for another set header (5.3). Its carrier, symbol
and index fields are ignored.

4.6 Ordering rules
------------------

The sender must keep to the following rules. The block's behaviour is undefined if
they are broken.

#. Each symbol starts with its set header, on class 8.
#. For each carrier, the precoder beats of a symbol follow its set header in the
   order (subband 0, pair 0), (0, 1), (1, 0), (1, 1) and so on, for every subband
   of the symbol. Precoder beats are sent for both carriers, enabled or not.
   Every precoder beat of a symbol comes before the next set header or closing
   header.
#. For each carrier ``k``, both precoder beats of subband ``s`` arrive before any
   layer beat of carrier ``k`` whose resource block lies in subband ``s``.
#. Each of the eight streams sends resource blocks 0 to 263 of every symbol in
   order, for enabled and disabled carriers alike.
#. No stream leads another by more than 16 resource blocks, counted over all
   symbols sent.
#. The set header of symbol ``m+1`` and its precoder beats may be sent while layer
   beats of symbol ``m`` are still being sent. At most three symbols are open at a
   time (a symbol is open from its set header until its last layer beat). Open
   symbols carry different symbol numbers.
#. The last symbol of a burst must be followed by a closing header, after its
   last beat of class 8. Without it, the last ``PRE`` subcarriers of that symbol
   wait for the next set header. The next set header may follow a closing header
   at any time.

Sending whole layer sections one after another breaks rule 5 and stalls the link.

5. Processing
=============

5.1 Precoding
-------------

For subcarrier ``n`` of a symbol, with layer samples ``x[l]`` (16-bit I and Q)
and the coefficients ``W[c][l]`` of its subband and carrier, chain ``c`` receives

::

    accI = sum over l of ( xI[l] * WI[c][l] - xQ[l] * WQ[c][l] )
    accQ = sum over l of ( xI[l] * WQ[c][l] + xQ[l] * WI[c][l] )
    yI   = sat16( (accI + 1024) >> 11 )
    yQ   = sat16( (accQ + 1024) >> 11 )

where the sums are exact and ``>>`` is an arithmetic shift (rounding half up).
Coefficients are therefore in Q1.11 and samples keep their scale.

5.2 Carrier enables
-------------------

A disabled carrier's samples leave the east port with ``egress_valid`` low and
``egress_data`` zero in their cycle. Its layer and precoder beats are still sent
and consumed.

5.3 Beam tracking and switch windows
------------------------------------

The block holds the current beam of each chain. After a core reset or an fh
reset the beams are unknown. At the boundary from symbol ``m`` to ``m+1`` of one burst, chain ``c``
switches when ``beam[c]`` of ``m+1`` differs from its current beam. The first
symbol after a core reset, an fh reset or a closing header switches every chain
whose beam differs from the current one, and every chain when the beams are
unknown.

The switch window of a switching chain covers the last ``PRE`` subcarriers of
symbol ``m`` (``n >= 3168 - PRE``) and the first ``POST`` subcarriers of symbol
``m+1`` (``n < POST``). ``PRE`` is latched with symbol ``m``'s set header and
``POST`` with symbol ``m+1``'s (7.2). The window has no ``PRE`` part for the
first symbol after a reset or a closing header. Inside the window the chain's
samples of both carriers are zero; ``egress_valid`` still follows the carrier
enables.

For each switch, ``beam_command`` of the chain takes the new beam and
``beam_strobe`` of the chain is high for one core_clk cycle. The strobe comes
before the first sample of its window leaves the east port, by 2 to 8 core_clk
cycles; with an empty window (``PRE`` and ``POST`` zero) it comes 2 to 8 cycles
before subcarrier 0 of symbol ``m+1``. Commands of one chain come in symbol order.
``beam_command`` holds its value between strobes, except that a core or fh reset
clears it to 0.

5.4 Chain mute
--------------

A chain whose ``MUTE`` bit is set for a symbol sends zero samples of both
carriers for the whole symbol, subcarriers 0 to 3,167, as inside a switch window.
``egress_valid`` still follows the carrier enables, and ``egress_symbol_start``,
the pacing, the latency and the beam commands and strobes are those of an unmuted
symbol. A symbol's ``MUTE`` value is the one latched with its set header (7.2).

5.5 Immediate chain mute
------------------------

Bit ``4 + c`` of ``MUTE`` mutes chain ``c`` from the first word after the
write reaches the core side, without waiting for a set header, for the power
amplifier's protection. A word is one subcarrier of both carriers of a chain.
While the bit is set, the chain's samples of both carriers are zero.
``egress_valid``, ``egress_symbol_start``, the pacing, the latency and the beam
commands and strobes are unchanged. A sample is zero when the immediate bit, the
symbol's ``MUTE`` bit or a switch window applies to it. Clearing the bit gives
the chain its true samples again, in the same way.

The value travels with the other registers over the configuration handshake
and is copied on the core side at a core_clk rising edge ``C``. Every word
passes one core_clk cycle in the mask stage (S+11). The first word that takes
the new value is the first whose mask stage begins at ``C`` or later. A word
whose mask stage began before ``C`` leaves with the old value. Words leave the
east port in order, each pair starting 4 to 6 core_clk cycles after its mask
stage began.

``C`` is bounded as follows, counted from the ring_clk rising edge ``E`` that
samples byte 3 of the write frame. ``Tr`` and ``Tc`` are the ring_clk and
core_clk periods.

================================  ==========================  ==========================
Case                              Earliest ``C``              Latest ``C``
================================  ==========================  ==========================
No transfer in progress at ``E``  after ``E + Tr + 2 Tc``     ``E + Tr + 4 Tc``
A transfer in progress at ``E``   after ``E + Tr + 2 Tc``     ``E + 8 Tr + 4 Tc``
================================  ==========================  ==========================

A transfer starts on the ring_clk edge after byte 3 of any write to addresses
0x01 to 0x05 when none is in progress, otherwise on the edge after the one in
progress ends, and within 6 ring_clk cycles after ``ring_rst_n`` or
``core_rst_n`` rises with the other pin high. It is in progress from that edge
until the node has seen its acknowledge fall, 5 ring_clk cycles after the
start, or 7 when the synchronizers sample a changing acknowledge late. At
1597.44 MHz the latest ``C`` is 82.5 ns after ``E`` and the last sample with
the old value leaves the east port at most 7 core_clk cycles later, 87 ns in
all. At 1474.56 MHz the figures are 82.7 ns and 88 ns. Both are within the 1 us
that the radio unit's protection allows. A write of the same value changes
nothing. Two writes in close succession end with the later value, and a word
takes either value only between them.

6. Egress
=========

6.1 Output stream
-----------------

Each chain's output is a sequence of pairs. A pair carries subcarrier ``n`` of
carrier 0 in one cycle and subcarrier ``n`` of carrier 1 in the next cycle (with
``LANES = 4``, a pair is one cycle). ``egress_data`` of chain ``c`` is
``{yI[15:0], yQ[15:0]}`` and ``egress_valid[c]`` is the carrier's enable.
``egress_symbol_start[c]`` is high in the first cycle of the pair of subcarrier
0. Consecutive pairs start at least 4 cycles apart. Outside pairs,
``egress_valid`` and ``egress_symbol_start`` are low and ``egress_data`` is zero.
Pairs leave every chain in the same cycles. Subcarriers leave in order 0 to
3,167, symbol after symbol.

6.2 Throughput and latency
--------------------------

At full load the block maps one subcarrier of both carriers every 4 core_clk
cycles, 737.28 million subcarriers per second, against the 709.6 million needed.
From the cycle in which a lane reads the coefficient of layer 0 of a subcarrier
to the cycle in which its word is written to the output FIFO, the latency is
fixed at 9 core_clk cycles. The word leaves the east port 3 to 5 cycles later.
When its precoder records are loaded and nothing waits before it, the first
cycle of a subcarrier's pair at the east port comes at most 8 fh_clk cycles and
26 core_clk cycles after the fh_clk edge that samples the last layer beat that
the subcarrier needs: 36.8 ns at 1597.44 MHz and 38.1 ns at 1474.56 MHz.

7. Register ring
================

7.1 Frames
----------

The ring carries bytes on ``ring_in`` and ``ring_out``. The node forwards every
byte to ``ring_out`` one ring_clk cycle after it arrives on ``ring_in``, except
as stated here. A byte with bit 7 set, outside a frame, starts a frame of four
consecutive bytes.

======  ==========  =========================================================
Byte    Field       Meaning
======  ==========  =========================================================
0       command     bit 7 = 1, bit 6 = 1 write or 0 read, bits 5:0 node id
1       address     register address
2       data high   data bits 15:8
3       data low    data bits 7:0
======  ==========  =========================================================

The node keeps count of the frame position in every cycle, in a ring reset
too. Three consecutive bytes with bit 7 clear contain no command byte, so the
byte after them is outside a frame. After power-up the node therefore finds
the framing once three such bytes have passed, and the ring master must send
them before its first frame.

The node id of ``smap`` is 1. A write frame addressed to the node updates the
register after byte 3 and is forwarded unchanged. A read frame addressed to the
node is forwarded with bytes 2 and 3 replaced by the register's value. Frames for
other ids pass unchanged. A write to a read-only or unused address is ignored,
and a read of an unused address returns 0.

7.2 Registers
-------------

The registers are 16 bits wide. Unused bits read 0.

=======  ============  ======  ========  ==========================================
Address  Name          Access  Reset     Meaning
=======  ============  ======  ========  ==========================================
0x00     ``ID``        R       0x5303    block identifier: bits 15:8, block
                                         code 0x53; bits 7:0, ``REVISION``,
                                         0x03, settable by a metal-only change
0x01     ``CARRIERS``  RW      0x0003    bits 1:0, carrier enable mask
0x02     ``SUBBAND``   RW      0x0006    bits 8:0, subband size when the header
                                         field is 0
0x03     ``PRE``       RW      0x0000    bits 7:0, switch window slots before the
                                         boundary
0x04     ``POST``      RW      0x0000    bits 9:0, switch window slots after the
                                         boundary
0x05     ``MUTE``      RW      0x0000    bit c mutes chain c for the symbols of
                                         later set headers (c = 0 to 3); bit
                                         4 + c mutes chain c at once (5.5);
                                         bits 15:8 read 0
=======  ============  ======  ========  ==========================================

A written value applies to every set header that the block takes more than 16
ring_clk cycles after byte 3 of the write frame. The set header's parameters
(``CARRIERS``, ``SUBBAND``, ``PRE``, ``POST``, ``MUTE``) are latched when the
block takes the set header, and hold for that symbol. A set header taken within
16 ring_clk cycles after byte 3 latches either the old or the new value of the
written register. When a base is free, the configuration has reached the core
side (3.4) and no earlier class 8 beat waits, a set header is taken within 4
fh_clk cycles of the edge that samples it (at most 9.5 ns at 1597.44 MHz and
9.9 ns at 1474.56 MHz).

``SUBBAND`` is written only while no symbol whose set header has a subband field
of 0 is open, and the next such header is sent more than 16 ring_clk cycles
after byte 3. A header that took either size would leave the sender unable to
tell which precoder beats to send (4.6, rule 2).

Bits 7:4 of ``MUTE`` (5.5) do not pass through the set header latch. ``MUTE``
bits 3:0 are new in release 1.3, and bits 7:4 in release 2.2. In releases 1.3,
2.0 and 2.1 bits 15:4 read 0, writes to them are ignored, and ``ID`` reads
0x5302. In release 1.2 address 0x05 is unused and reads 0, and ``ID`` reads
0x5301.

8. Conflicts
============

Where two requests can meet on one resource in the same cycle, the outcome is as
follows.

========================================  ==============================================
Requests                                  Outcome
========================================  ==============================================
Loader write and lane prefetch read on    The prefetch read is served, the write waits for
one precoder SRAM                         the next free cycle. A prefetch never reads a
                                          record that is still being written.
Ring write and set header latch in the    The latch takes the value from before the write,
same core_clk cycle                       for ``MUTE`` as for the other registers (7.2).
Credit return and fh reset in the same    The reset wins and no pulse is sent. Two fresh
cycle                                     credits per class follow release.
Token return and set header in the same   The header waits one cycle if no base is free. The
cycle                                     order in which bases are reused is free.
Set header with no free base              It waits at the head of the precoder FIFO. Its
                                          credit has already returned (4.1), and later
                                          class 8 beats wait behind it once the FIFO and
                                          the staging slots are full.
Two beats of one class in staging         Moved on in arrival order.
Beam strobes of several chains            Independent; they can share a cycle.
Read frame and write frame to one         Each frame acts in arrival order on ring_in.
register
``MUTE`` bits 7:4 written in the core     The set header latches bits 3:0 as in the row
cycle of a set header                     above. Bits 7:4 are not latched, and act from
                                          their copy edge (5.5) whatever header comes.
``MUTE`` bits 7:4 written during a        The transfer in progress carries the old value.
transfer in progress                      The write is carried by the next transfer, which
                                          starts once the first has ended (5.5, latest
                                          ``C``).
``MUTE`` bits 7:4 written while the       The copy is clocked ahead of the gate and takes
egress region's clock gate is closed      the value at its edge. No word is in the mask
                                          stage while the gate is closed, so the first word
                                          after it opens carries the new value.
========================================  ==============================================

9. Test ports
=============

``test_mode`` is 0 in functional operation and 1 in scan shift and capture. With
``test_mode`` high, the reset synchronizers pass the reset pins directly.
``scan_en`` selects shift in the scan flops and in the multiplexers of the three
reset synchronizers, and opens every regional clock gate. ``core_rst_n``,
``fh_rst_n`` and ``ring_rst_n`` are high in every shift cycle, and each capture
cycle pulses the clock of one domain only.
``scan_in`` and ``scan_out`` are 16 chains, each within one clock domain:
chains 0 to 11 on core_clk, 12 to 14 on fh_clk and 15 on ring_clk. In the RTL
``scan_out`` is driven low; the chains are stitched in the layout.
