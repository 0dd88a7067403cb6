.. ============================================================================
.. specification.rst
.. Structure, clocking, floorplan and sign-off targets of smap
.. ============================================================================

==========================
delphos-smap specification
==========================

1. Design
=========

``smap`` maps the four downlink layers of two 400 MHz carriers onto the four RF
chains of the radio unit. Every subcarrier is multiplied by the 4x4 complex
precoder of its subband. The block also tracks the analog beam of each chain and
zeroes the samples that fall inside a beam switch window. What is seen at the
ports and registers is given in the delphos-smap interface specification. This
document gives the structure behind it and the physical plan, for ``LANES = 8``.
It is built flat in ASAP7 and signed off at 1597.44 MHz at the SS corner
(0.63 V, 100 C), the speed grade of releases 2.1 to 2.3. The same netlist serves the
1474.56 MHz grade of release 2.0 (section 13).

1.1 Data flow
-------------

Data flows from the west edge to the east edge through the following steps.

#. ``ingress_unpack`` (fh_clk) takes one 256-bit beat per cycle against a
   credit, holds it in one of the two staging slots of its class, and expands a
   layer beat into six 64-bit words for the layer buffer of its stream. Set
   headers, precoder beats and closing headers go to the precoder FIFO.
#. Eight layer buffers, one per (carrier, layer) stream, carry the samples from
   fh_clk to core_clk.
#. ``precoder_loader`` takes the class 8 beats in order on core_clk, keeps the set
   tokens and the free list, and writes each precoder row into the SRAM of the
   lane that uses it.
#. ``slot_sequencer`` starts at most one slot every 4 core_clk cycles. In a slot
   ``layer_reader`` broadcasts subcarrier n of both carriers, layer 0 to layer 3
   on successive cycles. Lane 4k + c (carrier k, chain c) multiplies each layer
   sample by W[c][l] of the current subband and accumulates the four products.
#. ``beam_tracker`` computes the switch mask of the slot. Each ``chain_egress``
   packs the two carriers' results of its chain into one 64-bit word (carrier 0
   in the low half), writes it to its output FIFO, and sends carrier 0 and
   carrier 1 on consecutive cycles.

``ring_node`` holds the registers on ring_clk and copies them to core_clk.
``clock_regions`` drives the six regional clock gates.

1.2 Throughput
--------------

At 120 kHz subcarrier spacing a carrier sends 112,000 symbols per second, so a
symbol lasts 8.93 us, or 14,262.9 core_clk cycles. One slot every 4 cycles takes
3,168 x 4 = 12,672 cycles per symbol. The remaining 1,591 cycles (11.2%) absorb
the stalls at symbol boundaries, so the lanes are busy 89% of the time at full
load. The block maps at most 2 x 1597.44 / 4 = 798.72 million subcarriers per
second against the 2 x 3,168 x 112,000 = 709.6 million needed, a headroom of
12%. At 1474.56 MHz the same figures are 13,165.7 cycles, 96% and 737.28
million. The sustained workload run
reports the measured rate in subcarriers per microsecond as
``FIGURE msc_per_s``.

1.3 Units
---------

The units are listed below with their clock and size. The plan's estimates are
given beside the cell counts of the first synthesis (run record r01), which
replace them as the planned sizes of this specification.

======================================  ===================  =====================  =====  ===========  ==============
Unit                                    Module               Clock                  Count  Estimate     First synthesis
======================================  ===================  =====================  =====  ===========  ==============
Ingress unpack, staging, expansion      ``ingress_unpack``   fh_clk                 1      8,000        17,892
Layer buffer and pointer crossing       ``layer_buffer``     fh_clk, R5             8      2,400 total  2,055 total
Layer reader and broadcast              ``layer_reader``     R5                     1      2,500        2,222
Precoder loader, tokens, free list      ``precoder_loader``  fh_clk, ungated, R5    1      5,500        5,033
Slot sequencer                          ``slot_sequencer``   ungated                1      800          471
MAC lane with address generator         ``mac_lane``         R0 to R3               8      6,500 each   4,278 each
Beam tracker and mask                   ``beam_tracker``     R4                     1      2,500        1,126
Chain egress and output FIFO            ``chain_egress``     R4                     4      1,500 each   565 each
Register ring node                      ``ring_node``        ring_clk, ungated      1      1,100        415
Regional clock control                  ``clock_regions``    ungated                1      100          120
======================================  ===================  =====================  =====  ===========  ==============

The first synthesis gave 65,884 cells, and placement with taps, scan flops and
repair buffers gave 76,251 instances, against the 78,000 of the plan. ``LANES``
stays at 8, which comes nearest. The ingress unpack is twice its estimate
because its 18 staging slots hold 4,400 bits in flip-flops, each with a hold
multiplexer, and the lanes are a third smaller than estimated. The sign-off
limits set a ceiling of 156,000 cells, twice the estimate, because synthesis
settings alone move the count by half. The planned size is this table.

1.4 Memories
------------

All 20 memories are macros of the kit behind the project's wrappers
(``coef_ram`` and ``dual_clock_ram``).

====================  =====  ========================  =================  ==============
Use                   Count  Macro                     Clocks             Size (um)
====================  =====  ========================  =================  ==============
Precoder sets         8      ``fakeram_256x64``        R0 to R3           16.72 x 42.0
Layer buffers         8      ``fakeregfile_128x64``    fh_clk and R5      8.36 x 33.6
Chain output FIFOs    4      ``fakeregfile_128x64``    R4 on both ports   8.36 x 33.6
====================  =====  ========================  =================  ==============

Each macro clock pin is passed through a clock gate of its own inside the
wrapper, which opens only in cycles that access that port (section 7.6).

The macros have typical-only timing views. Their timing is derated by 10% at
sign-off, and every figure below that rests on them (the SRAM access time of
about 240 ps of the 626 ps period, and the paths through it) is an
estimate. The pins of each macro lie
on one long edge on M4, and M1 to M4 are blocked over the macro.

2. Clocks, modes and resets
===========================

2.1 Clock domains
-----------------

The three clocks are asynchronous to each other. The table gives what each
clock drives and its period in both modes.

=============  =====================================================  ==========  ========
Clock          Drives                                                 func        shift
=============  =====================================================  ==========  ========
``core_clk``   sequencer, loader core side, reader, lanes, tracker,   626.00 ps   10 ns
               egress, read side of the layer buffers, core side of
               the ring node
``fh_clk``     ingress unpack, write side of the layer buffers, fh    2.56 ns     10 ns
               side of the precoder FIFO
``ring_clk``   ring side of the ring node                             10 ns       10 ns
=============  =====================================================  ==========  ========

2.2 Modes
---------

The block has two modes. In ``func`` ``test_mode`` and ``scan_en`` are 0. In
``shift`` ``test_mode`` is 1, all three clocks run at 100 MHz, and ``scan_en``
selects shift or capture. Constraints are written for each mode.

2.3 Reset scheme
----------------

Each reset pin is asserted asynchronously and released through ``reset_sync`` in
its own domain, on the second rising edge after the pin rises. All other flops
use the synchronized reset synchronously, or no reset where they hold only data,
because ASAP7 has no scan flop with an asynchronous reset. With ``test_mode`` high
the reset synchronizers pass the pins directly.

Each domain sees the reset of the other fronthaul domain through a
``sync_cell`` whose reset value is 1. The core side runs on ``core_flush``, which
is the core reset or the fh reset seen in core_clk. The fh side runs on
``fh_clear``, which is the fh reset or the core reset seen in fh_clk. A reset of
either side therefore clears both sides of the layer buffers and of the
precoder FIFO. The ring node sees the core reset through a third ``sync_cell``
and sends every register to the core side again after it.

Every regional enable register resets to 1. The edge that resets it is followed
by the gate's latch opening in the low phase, so every gated flop sees the next
edge with its reset asserted.

2.4 Minimum reset lengths
-------------------------

A reset must last until every clock, pipeline and handshake that it clears has
taken it. A synchronizer is counted at three edges of its clock, which is one
partial period before the first sampling edge, one edge that may resolve a
metastable sample to the old value, and one edge through the second stage.
The table derives what each reset needs and compares it with the length that the
interface specification requires.

==============  ================================================  ==============  ========================
Reset           What must take it                                 Needed          Specified
==============  ================================================  ==============  ========================
``core_rst_n``  core flops and enable registers (edge 1), gated   4 ring_clk      8 ring_clk cycles, 80 ns
                flops (edge 2), fh side through its synchronizer  cycles, 40 ns
                (3 fh_clk edges, then fh_clear on the 4th,
                10.2 ns), ring node through its synchronizer
                (3 ring_clk edges) and the abort of its
                handshake (1 more edge)
``fh_rst_n``    fh flops (1 fh_clk edge), core side through its   2 fh_clk        8 fh_clk cycles, 20.5 ns
                synchronizer (3 core_clk edges), core_flush on    cycles, 5.1 ns
                the ungated flops and enable registers (edge 4),
                gated flops (edge 5), 3.4 ns in all
``ring_rst_n``  ring flops (1 ring_clk edge), core side drops     2 ring_clk      8 ring_clk cycles, 80 ns
                its acknowledge after the request falls (3        cycles, 20 ns
                core_clk edges)
==============  ================================================  ==============  ========================

The core reset is set by the ring node, the slowest domain that must see it. If
the ring node missed a core reset, the core side would keep the register reset
values. The fh reset is set by the core flush, which must complete before the fh
side can write again. Every specified length is at least twice what is needed.
In ``shift`` the same cycle counts apply at 100 MHz.

After release, ``ingress_unpack`` leaves reset after the second fh_clk edge, so
the first credit pulses come from the third edge on. ``fh_core_down`` holds its
reset value for two more edges, so a beat sent in the cycle after its first
credit is sampled on the fifth edge and is taken.

3. Pipeline
===========

3.1 Slot timing
---------------

A slot starts in cycle S and carries one subcarrier n of both carriers. The table
gives where each step of the slot takes place.

============  ================  ======================================================
Cycle         Unit              Step
============  ================  ======================================================
S             sequencer         ``slot_start`` for one cycle, slot descriptor to the
                                tracker with ``slot_valid``
S+1, S+2      reader            output register, then flank pipeline register
S+3           lane, cycle 0     layer 0 in the lane input register, coefficient
                                register read, part products
S+3+l         lane              layer l in the input register (l = 0 to 3)
S+4 to S+10   lane, 1 to 7      product terms (1), accumulate (2 to 5), round
                                and saturate (6), transport register (7)
S+11          egress, cycle 8   ``y_data`` and the mask ``m_*`` are valid, mask and
                                carrier pairing
S+12          egress, cycle 9   output FIFO write
S+13          tracker           ``beam_strobe`` high for a switch whose window starts
                                at this slot
S+13 to S+15  egress            FIFO read, read data register, output register
S+16, S+17    egress            carrier 0, then carrier 1 on ``egress_data``
============  ================  ======================================================

3.2 Fixed latency
-----------------

The latency N is counted from the cycle in which a lane reads the coefficient of
layer 0 of a subcarrier (lane cycle 0, S+3) to the cycle in which the word of
that subcarrier drives the output FIFO write port (S+12). N = 12 - 3 = 9 cycles,
within the 10 allowed. The spare cycle is kept for a second transport register
from the far lane group if placement needs it. Each lane asserts that
``y_valid`` follows a layer 0 ``x_valid`` by exactly 8 cycles. Each egress
asserts that its FIFO write follows the word strobe of stage 8 by exactly 1
cycle. The testbench checks N at the ports through the strobe timing below.

3.3 Egress pacing and strobe timing
-----------------------------------

The word strobe of stage 8 is ``m_valid`` from the tracker, which sees every
slot. It is not ``y_valid`` of a lane, because the lanes of a disabled carrier
are not clocked for every slot (section 7.2). Both carriers' samples are zeroed
when ``m_zero`` is set or when their carrier is disabled.

Slots start at least 4 cycles apart, so words enter each output FIFO at least 4
cycles apart. A word is read as soon as it is present and at least 4 cycles have
passed since the previous pair started. It leaves the east port 4 cycles after
its FIFO write (carrier 0) and 5 cycles after it (carrier 1), so the FIFO never
holds more than 2 words. Each egress asserts
this bound. The FIFO depth of 128 words is set by the macro, not by the
traffic.

The strobe of a switch is set at the end of S+12 of the first slot of its
window, or of subcarrier 0 of the new symbol when the window is empty. The first
sample of that slot leaves in S+16, so the strobe leads it by 3 cycles. The
interface allows 2 to 8.

3.4 Pair gap counter
--------------------

The gap counter of each egress starts a read only when at least 4 cycles have
passed since the previous one, and no legal input makes it hold back a read.
Slots start at least 4 cycles apart, and each FIFO write follows its slot by a
fixed pipeline in R4, so writes come at least 4 cycles apart. The sequencer
keeps R4 awake from S to S+14 of every slot, and with the hold R4 stays open to
S+30 at least. The counter is 3 after reset. A word written in cycle W = S+12 is
read in W+1 with the counter at 3, the counter is back at 3 in W+5 while R4 is
still open, and the next word is present in W+5 at the earliest. Every read
therefore finds the counter at 3. The counter is kept as a guard of the pair
spacing at the east port, and a fault in it cannot be seen at the ports.

3.5 Lane stage budget
---------------------

At 626.00 ps each core_clk stage has 626 - 20 = 606 ps after the setup
uncertainty. The scan flop's clock-to-output (about 45 ps) and setup (about
40 ps), both with the 5% late derate, leave about 517 ps for the logic of a
stage with ideal clocks. Once the tree is built, the local skew and the
derate on the clock paths below their common point take another 20 to 35 ps,
so a routed stage has about 480 to 495 ps. Release 2.0's product had two
stages, 16x6 half products in cycle 0 and the complex sum of four halves in
cycle 1. Release 2.0's netlist, built for 678 ps, would miss 626 ps on both
by about 40 ps. Synthesized again at 626 ps, the same RTL places at +21.7 ps
with the product stages as the latest paths (run r26). In release 2.1 the
coefficient is split into three 4-bit parts, and the complex differences
move into the accumulator, so every stage sums at most three words. The
latency stays 9 cycles and the spare cycle stays free. The table gives the
logic and registers of each lane stage.

========  ===========================================  ==========================
Cycle     Logic                                        Registers per lane
========  ===========================================  ==========================
0         twelve 16x4 part products (two unsigned      twelve of 20 bits
          lower parts, one signed upper part) of
          both samples by both coefficient halves
1         each real product from its three parts        four of 28 bits
          (``ii``, ``qq``, ``iq``, ``qi``)
2 to 5    ``acc + ii - qq`` and ``acc + iq + qi``       two of 31 bits
6         round half up and saturate                   32 bits
========  ===========================================  ==========================

The cut adds 118 flops to each lane (64 in cycle 0, 54 in cycle 1), 944 in
all. The run records of release 2.1 give the placed and routed slack of each
stage.

4. Ingress and layer buffers
============================

4.1 Link load and credit loop
-----------------------------

At the minimum subband size of 6 resource blocks a symbol carries
8 x 264 = 2,112 layer beats, 2 x 44 x 2 = 176 precoder beats and one set header,
2,289 beats in all. A symbol lasts 3,487.7 fh_clk cycles, so the link is 66%
busy. Each layer class needs one beat every 3,487.7 / 264 = 13.2 cycles. The
write port of a layer buffer is busy 6 cycles per beat, or 45% of the time.

A staging slot is taken when its beat is sampled, the six words are written in
the next six cycles, and the credit pulse follows in the eighth, launched on
the 7th fh_clk edge after the one that samples the beat. The slot is free again
after 8 + L cycles, where L is the credit loop of the sender. Two slots carry
one beat every (8 + L) / 2 cycles. The required 13.2 cycles allow L = 18.4. The
block's own peak rate is one beat per stream every 48 core_clk cycles (11.7
fh_clk cycles at 626.00 ps, 12.7 at 678.17 ps), which allows L = 15.5 (17.4).
The interface states a loop of 16 cycles or less, at which two slots carry one
beat every 12 cycles. That leaves 2.4 cycles of loop for implementation
against the required rate, while the block's full rate at 1597.44 MHz needs a
loop of 15 cycles or less.

4.2 Buffer capacity
-------------------

Each layer buffer holds 128 words of two samples, or 21 resource blocks and 2
words. ``ingress_unpack`` starts a beat only when at least 6 words are free. With
two staging slots a stream can hold 23 resource blocks ahead of the reader. The
reader takes subcarrier n of all eight streams in one slot, so the streams must
be interleaved. A stream may lead another by at most 16 resource blocks. A
stream whose credits are all held has 23 blocks waiting. If the reader were
waiting for the data of another stream, that stream would lag by 23 blocks,
more than the lead rule allows. A full stream therefore never blocks the stream
that the reader waits for.

The hold at a symbol boundary (section 6.5) stops the reader at subcarrier
3,168 - PRE. With the largest PRE of 255, the rest of the symbol is 127 words
after the word held in the reader, and the last beat starts with 7 words free.
The whole tail of a symbol therefore fits in the buffer while the block waits for
the next set header.

5. Precoder memory map
======================

Lane (k, c) stores row c of every subband matrix of carrier k. A row is a 96-bit
record of four coefficients, W[c][l] at bits 24l + 23 to 24l (12-bit I above
12-bit Q). A set holds 44 records, one per subband at the minimum size of 6
resource blocks. Two records share three words, so a set takes 66 words. Three
sets lie at bases 0, 66 and 132 and fill 198 of the 256 words.

The addressing follows the index splitting of Mapping Array Communication onto
FIFO Communication, section 3. The base address of a set travels in its token,
and the lane's own address generator computes only the offset of record r within
the set.

===========  ===================  =====================  ======================
Record r     Start word           Full word              Shared word (half)
===========  ===================  =====================  ======================
even         b + r + r/2          b + r + r/2            b + r + r/2 + 1 (low)
odd          b + r + (r-1)/2      b + r + (r-1)/2 + 1    b + r + (r-1)/2 (high)
===========  ===================  =====================  ======================

In both cases the record starts at word b + r + (r >> 1). The macro has no write
mask, so the loader writes the full word and merges the shared half word by a
read-modify-write. A record can be used as soon as both writes are done. Lane
prefetch reads take priority over loader accesses, and a prefetch never reads a
record that is still being written, because it waits for the completion count
(section 6.3).

6. Set protocol
===============

6.1 Tokens and free list
------------------------

A set is handed from the loader to the lanes as a token, and its base returns
through a free list once the set is used. This is the token FIFO with recycling
of memory blocks of Mapping Array Communication onto FIFO Communication, section
3. The free list starts with the bases 0, 66 and 132 after every flush. The token
FIFO holds three tokens, one per base. A token holds the base, the symbol
number, the four beams, the effective carrier enables (header AND
``CARRIERS``), the effective subband size S (header field or ``SUBBAND``,
clamped to 6 to 264), the subband count ceil(264 / S), PRE, POST and a closed
flag. All are latched when the loader takes the set header. From release 1.3
the header's ``MUTE`` value is kept beside the token, one copy for each base
(sections 14.11 and 14.12). Three bases cover
the three open symbols that the interface allows. A base returns 4 cycles after
the last slot of its symbol starts, so a used set holds its base only briefly.

6.2 Set header and closing header
---------------------------------

The loader takes a set header only when a base is free. Otherwise the header
waits at the head of the precoder FIFO. Its credit has already returned, since
a class 8 credit returns when its beat moves into the FIFO, and later class 8
beats wait behind it once the FIFO and the staging slots are full. A base returned in the same
cycle is seen one cycle later. The new token joins the tail of the token FIFO
and becomes the fill set. A closing header sets the closed flag of the tail
token, and is ignored when the token FIFO is empty.

After a core reset the loader takes no set header until the first configuration
transfer from the ring node has arrived. Without this rule the restart header
could latch the register reset values (section 14).

6.3 Completion counts
---------------------

Precoder beats are written into the fill set. The count of (fill set, carrier k)
becomes s + 1 once all writes of both beats of subband s are done. The beats of
a carrier arrive in subband order, so the count is the number of leading records
that are complete. The loader publishes the counts of the head token and of the
token after it. Those are the only sets that the lanes read.

6.4 Prefetch and slot start
---------------------------

Each lane holds an active record, used by every MAC, and one shadow record. A
prefetch reads the two words of a record into the shadow. The prefetch of record
r of a set is issued only when the published count of that set for the carrier
is greater than r. After the first slot of subband s of the head set, the next
record is record s + 1 of the head set. After the first slot of the last subband
it is record 0 of the next token, once that token exists and its count covers
it.

A slot of subband s starts when both carriers' lanes hold record s in the active
register and the layer data of its subcarrier is present. The first slot of a
subband moves the shadow into the active register. The next record is needed
only before the first slot of the next subband, so the sequencer never waits for
record s + 1 in order to start subband s. A subband may therefore be larger than
the layer buffers. The lanes of a disabled carrier take every record, so their
active record stays in step.

6.5 Hold at the symbol boundary
-------------------------------

A slot with n >= 3,168 - PRE of the head symbol does not start until the token
FIFO holds a token after the head, or the head is closed. The beams of the next
symbol are then known before any PRE part of a switch window starts. A closed
head has no successor in its burst, so its switch windows have no PRE part.

6.6 Token return
----------------

The head token is popped when the last slot of its symbol starts. Its base
returns to the free list 4 cycles later, when that slot has left the coefficient
stage. No lane reads the set after its last prefetch, so the return is safe.

6.7 Restart after a one-sided reset
-----------------------------------

A reset of either fronthaul domain clears the whole core side (free list back to
three bases, token FIFO empty, counts zero, records invalid, sequencer idle) and
the precoder FIFO. The fh side drops every beat until the first set header after
both sides are out of reset (the restart header). After it, each stream drops its
layer beats until resource block 0 of the restart header's symbol arrives on that
stream. Dropped beats return their credits. A beat of symbol m that arrives after
the restart header therefore never enters the buffers as a beat of the restart
symbol.

The beam tracker loses its beams on every flush, whether a core reset or an fh
reset caused it, as the interface specification states. The first symbol after
the restart therefore commands every chain, and ``beam_command`` reads 0 until
that strobe.

6.8 Sender rules the protocol relies on
---------------------------------------

The protocol relies on the ordering rules of the interface specification,
section 4.6, and on one rule that follows from the fill set being the tail
token. Every precoder beat of symbol m arrives before the set header of symbol
m + 1 and before any closing header that follows m. A beat of m that came later
would be written into the set of m + 1.

6.9 Properties
--------------

The set protocol is the main job of the loader and is model-checked at message
level before the loader's RTL is written. The model checks ownership (the loader
never writes a base held by a token or draining, and the free list never holds a
base in use), data (every slot uses the record written for its symbol, subband
and carrier), order (tokens are used in header order and records in subband
order) and freedom from deadlock with a sender that keeps the rules, including
subbands larger than the buffers and a pause after a closing header. The
results of the model are not yet recorded in this specification.

7. Clock plan
=============

7.1 Trunk
---------

core_clk enters at the center of the north edge. A root buffer at the pin drives
a trunk to a central tap just north of the keep-out. From the tap the trunk
branches to the six regional gates, each at a fixed site in its region, and to
the ungated tree. The two lane groups stand at equal distances from the
keep-out center (38.4 um to each group's center), so the branches to R0 and R2,
and to R1 and R3, are mirror images. All branches are matched in wire length and
buffer stages from the tap. Delay cells take only the residual, because ASAP7 has
one RC corner and a delay cell that balances a wire at SS is about half as long
at FF. The tree builder then runs on each gated net and on the ungated net with
one latency target. fh_clk and ring_clk get ordinary trees.

The targets are an insertion delay of 380 ps or less and a skew of 60 ps or less
over every core_clk register in every region, at SS and FF. The planning value
of the mean latency at the leaves is 300 ps at SS, of which about 120 ps is the
trunk up to the gates.

7.2 Regions
-----------

The table lists the six regions and the terms that open their gates.

======  ==================================================  ================================================
Region  Contents                                            Wake terms
======  ==================================================  ================================================
R0      lanes 0 and 1 (carrier 0, chains 0 and 1), SRAMs    ``seq_wake[0]``, ``rec_valid`` of lanes 0 and 1
R1      lanes 2 and 3, SRAMs                                ``seq_wake[1]``, ``rec_valid`` of lanes 2 and 3
R2      lanes 4 and 5 (carrier 1), SRAMs                    ``seq_wake[2]``, ``rec_valid`` of lanes 4 and 5
R3      lanes 6 and 7, SRAMs                                ``seq_wake[3]``, ``rec_valid`` of lanes 6 and 7
R4      beam tracker, chain egress, output FIFOs            ``seq_wake[4]``, ``egress_busy``,
                                                            ``tracker_busy``
R5      layer reader, read side of the layer buffers,       ``seq_wake[5]``, ``loader_busy``,
        core datapath of the loader                         ``fh_pending`` synchronized to core_clk
======  ==================================================  ================================================

``region_open[i]`` is the enable register of region i. It is set while its wake
term is high and for 15 cycles after it falls, and it resets to 1. Because the
register follows its wake term by one cycle, a region opens in the cycle after a
wake term rises and stays open up to the 16th cycle after the last cycle in
which the term is high. At 626.00 ps R5 closes at most 29 core_clk cycles after
the fh side last holds data, which allows two fh_clk periods (9 cycles, rounded
up) for ``fh_pending`` to fall, two synchronizer stages, 17 cycles for the
enable register and its hold, and one cycle of sampling phase. The terms added
for R4 keep it open while an egress holds a word in its FIFO or output stage or
a stage 8 word, and while the tracker has a descriptor in its pipeline, a
pending strobe or a running window. The terms added for R5 keep it open while
the loader processes a beat or its FIFO holds one, and while any staging slot,
layer buffer or precoder FIFO holds data as seen from fh_clk. Samples held in
the reader are served because the sequencer wakes R5 for every slot that it
starts.

The sequencer raises the wake of a region at least one cycle before it needs it
and holds it while a slot is in flight there. A slot needs R5 from S to its layer
3 broadcast, its lane groups from S to S+12 and R4 from S to S+14. The lane
groups of a disabled carrier are woken only for prefetches and for the first slot
of each subband.

7.3 Gated-region rule
---------------------

The edge at the end of cycle t reaches the flops of region i only if
``region_open[i]`` is 1 during cycle t. A request from the ungated domain into a
gated region (a valid with its ready, or a pulse) therefore counts only in a
cycle in which that region is open. The requester keeps its wake term up and
waits otherwise. A signal from a gated region read elsewhere is a register
output and holds while its region is closed. Every busy output stays high while
its unit holds work that it has not finished.

7.4 Enable path
---------------

Each enable is computed one cycle ahead from ungated registers and launched from
``enable_r<i>_q`` beside its gate. The register sees the leaf latency while the
gate sees the trunk latency. The path keeps 626 - (300 - 120) - 20 - 40 = 386 ps
at SS after the latency offset, the 20 ps setup uncertainty and 40 ps for the
ICG setup (438 ps at 678 ps). Placement beside the gate meets it. At FF the same
offset helps hold.

7.5 Gated share
---------------

The ungated part of core_clk holds only the enable registers and their hold
counters, the sequencer, the token FIFO and free list, the busy trackers, the
core side configuration registers and the synchronizers. At least 85% of the
core_clk flops are behind the six gates. The measured share is recorded in the
run records.

7.6 Memory clock gates
----------------------

The kit's macro views charge 1.345 pJ on every rising and every falling edge
of a macro clock pin, whatever its enables do. A pin that sees every edge
takes 3.97 mW on core_clk and 1.05 mW on fh_clk, 103.6 mW for the 32 pins. The
regional gates held that to 100.9 mW in the workload run of release 1.0.
Each memory clock pin therefore stands behind its own ``clock_gate`` inside
the memory wrapper, below the regional gate of its region. The gate is opened
by a register that is loaded one cycle ahead with the port's enable for the
next cycle. ``scan_en`` opens every memory gate, as it opens the regional and
staging slot gates, so the macros see every clock edge in shift. In capture
the memory gates follow their enable registers. ``test_mode`` is not used
there, because the shift constraints hold it at 1 by case analysis and the
timer passes no edge through a gate whose test enable is constant, which left
1,024 endpoints behind the macros unclocked in shift.

The table lists the enable register of each port kind.

==================  ===========  ==========================================  =================================
Port                Clock        Enable register                             Open in a cycle with
==================  ===========  ==========================================  =================================
Precoder set RAM    R0 to R3     ``ram_open_q`` in ``mac_lane``              a prefetch read, or the full
                                                                             write, read or merge step of a
                                                                             record write
Layer buffer write  fh_clk       ``write_valid_q`` of ``ingress_unpack``     a word written
                                 (``wr_valid``)
Layer buffer read   R5           ``read_q`` of ``layer_reader`` (``rd_en``)  a word read
FIFO write          R4           ``s8_valid`` in ``chain_egress``            a word written
FIFO read           R4           ``read_open_q`` in ``chain_egress``         a word read
==================  ===========  ==========================================  =================================

``ram_open_q`` and ``read_open_q`` are loaded from the same registers that
form the port enable, and they live in the same region, so both load on the
same edges. A closed region therefore holds the register and the enable
together, and an assertion in each unit requires them to be equal in every
cycle out of reset. The other three ports are enabled by a register output
already, which opens the gate directly. The layer buffer gates follow
``wr_valid`` and ``rd_en``, which can be 1 in the first cycle of their
domain's reset while the port enable is already masked, so such a cycle gives
the macro an edge without an access. An access on the edge that takes a reset
can write a stale word, which no later read returns before it is written
again. Before the first reset edge of a gated region the enable registers
hold no defined value.

Because the gated clock stops between accesses, the read data of a macro holds
from one read to the next, as it does with its enables low. The logic behind
the macros reads the data only in the cycle after a read, so no cycle table of
section 3 changes.

A memory clock pin takes 25 fF, on which the smallest ICG adds about 150 ps at
SS. The memory gates are the kit's strongest ICG (about 40 ps), placed beside
the macro's clock pin and driven from the net above the nearest leaf buffer
of the port's own clock. The buffer stage that this skips makes up most of
the gate's delay. A gate moves further up the tree where that brings its pin
nearer the registers of its leaf, but never to a driver more than 30 um away.
The enable register sits at leaf latency and the gate about one stage
earlier, so the enable path keeps about 626 - 25 - 20 - 40 = 541 ps at SS,
less its logic, with 40 ps for the ICG setup as in section 7.4. Hold at the
macro inputs is at most about 10 ps worse than with the pin at leaf latency.

7.7 Staging slot gates
----------------------

The 18 staging slots of ``ingress_unpack`` hold 3,968 bits in flip-flops on fh_clk,
each slot loaded once per beat of its class. Each slot stands behind a
``clock_gate`` whose enable is its own push, formed in the same cycle from
register outputs. ``scan_en`` opens these gates, so that the chains shift
through the slots. Each slot gate drives a small tree of its own and hangs
below the fh tree like a memory gate. fh_clk has no skew target, and its
2.56 ns period leaves the slots' later clock to hold repair.

The four rarely loaded register banks of each lane (``record_q``,
``shadow_q``, ``active_q`` and ``read_q``, 2,816 flip-flops in all) are not
gated. A bank gate and its tree take about 120 ps, nearly the 130 ps of a
region's tree, and no place in the region's tree let the bank registers
arrive within the core_clk skew target. Run r11 gives the figures.

8. Floorplan
============

8.1 Core size
-------------

Release 2.0 has an outline of its own, smaller than that of releases 1.0 to
1.3. It is set by the die area goal of 28,800 um2, which is 7.5% below the
first outline's limit of 31,135 um2. The core is a 1.5:1 rectangle of 506 rows
of 3,795 sites, 204.93 x 136.62 um. The die adds the 1.08 um margin on each
side and measures 207.09 x 138.78 um (28,740 um2). The outline is fixed for
release 2.0 as the contract with the chip floorplan. The floorplan settings
hold these figures, so a later netlist change of the release moves no macro,
pin or bump site.

The starting utilization is the area of the synthesized cells and macros over
the core less the keep-out, which leaves 27,542.6 um2. Release 2.0's figure
for this outline was 68.4% (68.64% measured, 66,547 cells and macros in
18,906.5 um2), and the 63% of the first outline belongs to releases 1.0 to
1.3. Release 2.1 keeps the outline, and its figure of 70.7% comes from the
first synthesis of the cut lane product (70.66%, 70,176 cells and macros). The
floorplan check reports the starting utilization of the current netlist and
fails where it moves more than half a point from 70.7%.

8.2 Keep-out
------------

The keep-out for the radio unit's process monitor and thermal sensor is a fixed
square of 21.33 um, 79 rows high and 395 sites wide. It does not scale with the
core, since the monitor and sensor do not shrink with the die. It is centred at
55% of the core width and 45% of the core height, and in die coordinates it
spans x = 103.14 to 124.47 um and y = 51.84 to 73.17 um. It is blocked for
placement and for M1 to M7. The M8 and M9 power straps pass over it.

8.3 Bands
---------

The data flow runs west to east in three bands, with a lane group over the full
height on either side of the keep-out. The lane groups end at the keep-out's
flanks and have the same width. Since the keep-out is centred at 55% of the
width, the west band is as wide as the east band plus a tenth of the core width.
The east band is set at 26.0 um and snapped to 481 sites, 25.974 um, which
makes the west band 46.494 um wide. Each lane group is then 55.566 um wide, and
the two lane regions of each group cover 7,591.4 um2. The east band holds one
column of output FIFOs and the egress logic.

The floorplan check reads the lane regions of the floorplan and holds the
keep-out size, the equal area of the two groups' lane regions and the band
rule. Three bad floorplans among the test cases fail it, one with a keep-out of
a tenth of the core width, one with the band rule of the first outline and one
far below the starting utilization.

A wider east band of 27.486 um was also placed and routed in run r23. It routed
clean as well, but gave 9.9 ps of routed setup slack against 17.5 ps with the
26.0 um band, so the east band stays at 26.0 um.

The table gives the band edges of release 2.0, which later releases keep,
in die coordinates. The contents are those of the final layout of run r31
(release 2.2, whose cells stand where release 2.1 placed them), counted by
``make cell-extent``.

================  =================  ==============================================
Band              x (um)             Contents
================  =================  ==============================================
West              1.08 to 47.574     ingress pins, ``ingress_unpack``, the eight
                                     layer buffers, fh side of the loader, layer
                                     reader
Carrier 0 group   47.574 to 103.14   lanes 0 to 3, R0 north, R1 south
Center strip      103.14 to 124.47   north of the keep-out the ungated control
                                     strip under the trunk tap, south of it part
                                     of ``ingress_unpack`` and of the precoder
                                     loader
Carrier 1 group   124.47 to          lanes 4 to 7, R2 north, R3 south
                  180.036
East              180.036 to         output FIFOs, ``chain_egress``,
                  206.01             ``beam_tracker``, most of the precoder
                                     loader, egress and beam pins, and in the
                                     south-east corner the ring node with spare
                                     groups g04 to g07
================  =================  ==============================================

The ring node has 457 cells. On that layout 445 of them stand in the east
band south of the keep-out, nine tenths within x = 196.5 to 205.1 um and
y = 2.0 to 15.0 um, some 75 um east of the ring pins, which lie on the south
edge below the keep-out (section 8.5). Its request synchronizer and six gates
stand at the north edge of the center strip, and four further cells, among
them the register of cfg_valid, in the east band north of the keep-out.

The ingress unpack is twice the plan's estimate, so the west band is overfull
and part of its logic lies in the center strip and the east band.

The layer broadcast and the coefficient write bus pass the keep-out on both
flanks, each with its own pipeline registers.

8.4 Macro placement
-------------------

Every macro stands with its long edge vertical and its pin edge facing the logic
that it serves, with the orientations and data flow of releases 1.0 to 1.3.
Rows keep a halo of 1.08 um beside a macro and 0.54 um above and below it. The
placement script finds the macros by their instance path and computes their
sites from these rules.

* The eight layer buffers stand in two columns of four in the west band. The
  carrier 0 column stands at the west core edge with its pins facing east, and
  the carrier 1 column against the west band's east edge with its pins facing
  west. The write logic and the read pointer logic sit in the channel between
  the columns.
* Each lane's SRAM stands at the north (R0, R2) or south (R1, R3) core edge of
  its group, flush with the edge, two per half group, with its pins facing its
  lane. The north and south SRAMs of a group leave 52.62 um of the height
  between them, 52.51 um as placed on their pin tracks.
* The four output FIFOs stand in one column on the west edge of the east band
  with their pins facing east, toward ``chain_egress``.

A column of four 128x64 macros of 33.6 um, with a halo pair of twice 0.54 um at
both ends and between each two macros, would need 139.8 um, more than the
136.62 um core. The three columns therefore stand flush with the north and
south core edges, and the rest of the height is shared out as equal gaps. Once
the macros sit on their pin tracks, the gaps in every column are 0.672, 0.720
and 0.672 um. No row fits in a gap and no pin faces one, as with the halo pairs
of the first outline. The floorplan stage reads the placed macros back and
stops on a gap below the 0.54 um halo.

Rows beside a macro are kept at 14 um or more so that they get taps, and every
cell lies within 30 um of a tap.

8.5 Pins and layers
-------------------

Ports are placed on the edge of the unit that serves them, on the sides of
releases 1.0 to 1.3. The ingress ports lie on the west edge, the egress and beam
ports on the east edge, the ring and scan ports on the south edge below the
keep-out, and ``core_clk`` at the centre of the north edge with ``core_rst_n``
beside it. The west and east edges are 138.78 um long, and the north and south
edges 207.09 um. The table gives the pins of each edge in the final layout of
release 2.0, with the first and last pin centre along the edge.

=====  ====  =====  ===================================  =============
Edge   Pins  Layer  Pin centres along the edge (um)      Span (um)
=====  ====  =====  ===================================  =============
West   268   M4     y = 2.028 to 136.716                 134.7
East   180   M4     y = 2.028 to 133.932                 131.9
South  52    M5     x = 103.212 to 124.428               21.2
North  2     M5     x = 103.548 (``core_clk``) and       5.9
                    109.452 (``core_rst_n``)
=====  ====  =====  ===================================  =============

Release 2.1 keeps every pin of release 2.0 in place. The floorplan stage puts
each signal pin at its shape in the footprint of release 2.0, which the flow
keeps as a generated table, and no later stage moves it. The project's
footprint check compares the hand-off abstract and the bump sites with the
same table.

Signals route on M2 to M7, since M1 carries the row rails. M8 and M9 carry only
power.

9. Power
========

The power grid has the following layers.

=======  ==========  ==========  ==========  ===========================================
Layer    Direction   Width (um)  Pitch (um)  Use
=======  ==========  ==========  ==========  ===========================================
M1, M2   horizontal  0.018       0.54        rails along the rows
M5       vertical    0.12        5.4         straps, stitched to M2, and to the macros'
                                             M4 pins
M6       horizontal  0.288       5.4         straps
M7       vertical    0.544       10.8        straps joining M6 to M8, which both run
                                             horizontally
M8       horizontal  1.6         10.8        straps, VSS 5.4 um from VDD
M9       vertical    1.6         10.8        straps and supply pins, VSS 5.4 um from VDD
=======  ==========  ==========  ==========  ===========================================

Each layer is stitched to the next one, with a cut pitch of 0.078 um between
M6 and M7 and 0.114 um between M8 and M9 to keep the via spacing rules. The M9
straps are the block's supply pins. In release 2.0 the chip grid feeds them at
the 27 bump sites per net of the new array given in the integration notes,
section 4, which are the sources of the static drop analysis. That analysis
counts each macro at its Liberty power plus 4 mW for a 256x64 macro and 3 mW
for a 128x64 macro, 68 mW in all for the 20 macros. Static drop is held to 3%
of the supply on each rail. The power and drop analysis runs at the typical
corner's 0.7 V, where 3% is 21 mV. SLVT cells are limited to 25% of the
instances, and LVT is the main threshold.

9.1 Workload power
------------------

Power is judged on the sign-off command's workload run (``test=workload``)
at the typical corner, with the activity of the final netlist, and must be
160 mW or less. Release 1.0 measured 226.4 mW. The table below gives that
power by unit and class, in mW, as ``make power-table`` sums the command's
``power/instances.tsv``. It is from a sign-off run of the release 1.0 layout in
its own build, 226.2 mW (run r08 read 226.4 mW on the same layout). The macro
column holds each macro's Liberty power plus the 4 or 3 mW of this section.

===============  =========  ======  ==========  =====  =============  ======  =======
Unit             Instances  Macro   Sequential  Clock  Combinational  Total   Leakage
===============  =========  ======  ==========  =====  =============  ======  =======
Lanes            33,893     63.81   15.81       0.00   13.13          92.75   1.110
Layer buffers    2,544      64.58   0.56        0.00   0.07           65.21   1.035
Chain egress     2,549      43.15   1.62        0.00   0.37           45.15   0.520
Ingress unpack   17,789     0.00    2.39        0.00   0.43           2.82    0.020
Layer reader     2,207      0.00    2.46        0.00   0.47           2.94    0.005
Precoder loader  5,020      0.00    1.42        0.00   0.03           1.45    0.015
Other units      2,081      0.00    1.00        0.02   0.05           1.09    0.006
Top level        269,830    0.00    0.00        10.61  4.17           14.78   0.045
All              335,913    171.54  25.28       10.63  18.73          226.18  2.756
===============  =========  ======  ==========  =====  =============  ======  =======

The top level holds the clock tree, the trunk, and the hold, repair and port
buffers, and the fill and tap cells counted among its instances. Of the
103.5 mW that the macro views give, 100.9 mW is clock pin energy (section 7.6).

The measures below are ordered by their expected saving.

#. Memory clock gates (section 7.6). The interface's rates give the pins'
   duty. An output FIFO writes and reads one word every 4 core_clk cycles
   (section 3.3), a layer buffer is read once every 8 cycles and its write
   port is 45% busy (section 4.1), and a precoder set RAM is accessed about 5
   times per subband for its prefetch and record writes, 2% of the cycles at
   the smallest subband. The expected saving is 23 mW at the FIFOs, 32 mW at
   the layer buffers and 30 mW at the set RAMs, 85 mW in all, less about
   0.5 mW for the 32 gates.
#. Register bank gates. The lanes' four rarely loaded banks hold 2,816
   flip-flops whose clock pins take 4.7 mW, but they could not be gated within
   the skew target (section 7.7). The ingress staging slots (2.4 mW of
   sequential power) are gated instead, for an expected 1.5 to 2 mW.
#. Threshold recovery. Standard cells leak 0.22 mW at the typical corner and
   1.65 mW at SS (``make leakage``), so a swap of SLVT cells with setup slack
   to LVT can save at most about 0.1 mW of the workload figure. It was not
   done.

Measured, the memory gates saved 85.1 mW of macro power (run r10, 140.6 mW),
and with the staging slot gates the workload power is 138.5 mW (run r13),
against 160 mW. The memory duty measured by ``make gates`` in the workload
run is 1.7% at the set RAMs, 45.2% at the layer buffer writes, 12.0% at their
reads and 24.0% at each FIFO port. Most of the saving is clock pin energy of
the kit's macro views, which charge every edge. A compiled SRAM whose clock
energy follows its enables would save less from the memory gates.

Release 1.1 is the layout of run r15 (a fresh clone of commit 3591df0, SIGNOFF
PASS), which reads 140.05 mW. Its table, made the same way, follows. Against
release 1.0 the macros save 85.06 mW and the ingress staging slots 1.69 mW of
sequential power; the lanes' sequential and combinational power rose by
2.05 mW, with 882 more cells.

===============  =========  =====  ==========  =====  =============  ======  =======
Unit             Instances  Macro  Sequential  Clock  Combinational  Total   Leakage
===============  =========  =====  ==========  =====  =============  ======  =======
Lanes            34,775     33.57  16.90       0.01   14.09          64.57   1.155
Layer buffers    2,627      32.70  0.58        0.06   0.07           33.42   1.035
Chain egress     2,574      20.21  1.64        0.06   0.37           22.28   0.518
Ingress unpack   17,784     0.00   0.70        0.00   0.43           1.14    0.022
Layer reader     2,195      0.00   2.46        0.00   0.39           2.86    0.005
Precoder loader  5,008      0.00   1.41        0.00   0.02           1.43    0.010
Other units      2,102      0.00   1.01        0.02   0.06           1.09    0.004
Top level        259,732    0.00   0.00        9.30   3.96           13.26   0.037
All              326,797    86.48  24.71       9.46   19.39          140.05  2.785
===============  =========  =====  ==========  =====  =============  ======  =======

Release 1.2 is the layout of run r17 (a fresh clone of commit ce883ac, SIGNOFF
PASS), which reads 139.33 mW with the spare cells of section 14. Its table,
made the same way, follows. The spares take 0.21 mW, the clock pins of the
164 spare flops, and 0.001 mW of leakage.

===============  =========  =====  ==========  =====  =============  ======  =======
Unit             Instances  Macro  Sequential  Clock  Combinational  Total   Leakage
===============  =========  =====  ==========  =====  =============  ======  =======
Lanes            34,506     33.57  16.14       0.01   13.19          62.91   1.113
Layer buffers    2,566      32.71  0.63        0.07   0.07           33.48   1.037
Chain egress     2,590      20.21  1.63        0.06   0.37           22.28   0.518
Ingress unpack   17,817     0.00   0.70        0.01   0.42           1.12    0.022
Layer reader     2,215      0.00   2.49        0.00   0.47           2.96    0.005
Precoder loader  4,860      0.00   1.41        0.00   0.02           1.43    0.008
Other units      2,133      0.00   1.02        0.02   0.05           1.09    0.004
Spare cells      992        0.00   0.21        0.00   0.00           0.21    0.001
Top level        255,903    0.00   0.00        9.49   4.36           13.85   0.039
All              323,582    86.49  24.23       9.66   18.95          139.33  2.746
===============  =========  =====  ==========  =====  =============  ======  =======

Release 2.1 runs core_clk at 1597.44 MHz and reads 149.47 mW in run r28 (a
fresh clone of commit 4c6b775, SIGNOFF PASS). Its table, made the same way,
follows. The macro allowance of 68 mW and the 2.8 mW of leakage do not scale
with the clock. Against release 2.0's RTL at the same clock (145.19 mW, run
r26) the cut lane product adds 4.3 mW, mostly in the lanes' sequential power
for their 944 more registers. At 1474.56 MHz the same layout draws about 143.7
mW by the project's own script (``make grade-power``).

===============  =========  =====  ==========  =====  =============  ======  =======
Unit             Instances  Macro  Sequential  Clock  Combinational  Total   Leakage
===============  =========  =====  ==========  =====  =============  ======  =======
Lanes            38,609     33.61  20.31       0.01   15.83          69.77   1.139
Layer buffers    2,545      33.27  0.61        0.07   0.08           34.03   1.034
Chain egress     2,593      20.79  1.76        0.07   0.41           23.02   0.519
Ingress unpack   17,822     0.00   0.73        0.00   0.47           1.20    0.022
Layer reader     2,206      0.00   2.68        0.00   0.50           3.19    0.005
Precoder loader  4,929      0.00   1.52        0.00   0.02           1.54    0.008
Other units      2,212      0.00   1.11        0.02   0.06           1.19    0.004
Spare cells      848        0.00   0.19        0.00   0.00           0.19    0.001
Top level        159,422    0.00   0.00        10.67  4.66           15.33   0.039
All              231,186    87.67  28.92       10.84  22.04          149.47  2.771
===============  =========  =====  ==========  =====  =============  ======  =======

10. Test
========

The block is full scan with 16 chains, and every flop is on a chain. Each chain
lies within one clock domain, so no lockup latch is needed. Chains 0 to 11 are
on core_clk, 12 to 14 on fh_clk and 15 on ring_clk, each domain balanced by
flop count. They shift at 100 MHz. The chains are stitched by location in the
layout, and ``scan_out`` is driven low in the RTL.

The two stages of every synchronizer are scanned, from release 2.3: 140
``sync_cell`` instances and 3 ``reset_sync`` instances, 286 flops. The
``sync_cell`` stages take the kit's scan flop like every other flop. The
``reset_sync`` stages clear asynchronously, and the kit has no scan flop with a
clear, so each keeps its flop and takes a 2:1 multiplexer on its data pin,
selected by ``scan_en``, with the chain on the other input. With the reset
pins high these flops shift like the others. The two stages of a synchronizer
form one unit of the location order, first stage then second stage, and the
chains are cut only between units, so no chain ends on a first stage and a
first stage drives only its second stage, in shift as in function. The
floorplan check holds the chain listing to this rule. Up to release 2.2 the
synchronizer flops were plain and on no chain.

In functional mode the scan multiplexer lies between the two stages. The scan
flop's setup is about 12 ps above the plain flop's at SS, which comes off the
first stage's resolution time. A ``sync_cell`` on core_clk keeps about 518 ps
of its 626.00 ps period for resolution, against about 531 ps with plain flops.
The core reset synchronizer keeps about 485 ps, since its multiplexer is an
AO22 gate of about 30 ps ahead of a flop with the larger clock-to-output of the
cleared flop. Both figures count the setup uncertainty and the 5% derate of
section 3.5. The fh_clk and ring_clk synchronizers have longer periods.

A capture cycle pulses the clocks of one domain only, with the other two held
low, because a crossing's first stage would race its source if both clocks
pulsed in one cycle. The reset pins are high in every shift cycle, since the
reset synchronizers' clear overrides their scan multiplexer.

With ``test_mode`` high the reset synchronizers pass the reset pins directly, so
every flop can be reset from the pin. The regional gates, the memory gates and
the staging slot gates take ``scan_en`` on their test enable, so every gate
passes the clock during shift. In capture the gates follow their functional
enables.

11. Crossings
=============

Every signal that crosses between clocks uses one of the schemes in the table. A
single bit goes through ``sync_cell``. A multi-bit value crosses as a Gray pointer
with one ``sync_cell`` per bit, or as data held stable under a synchronized
request and acknowledge.

============================  ===================  ======================================
Crossing                      Direction            Scheme
============================  ===================  ======================================
Layer buffer data             fh to core           two-clock SRAM, 8-bit Gray write
                                                   pointer into R5, 8-bit Gray read
                                                   pointer back into fh_clk
Precoder FIFO                 fh to core           4 flop entries of 224 bits, 3-bit Gray
                                                   pointers both ways
``fh_pending``                fh to core           ``sync_cell`` in ``clock_regions``
Configuration                 ring to core         four-phase request and acknowledge,
                                                   29 bits held stable (33 from
                                                   release 1.3, 37 from release 2.2)
Core reset status             core to fh, ring     ``sync_cell``, reset value 1
fh reset status               fh to core           ``sync_cell``, reset value 1
Reset pins                    pin to each domain   ``reset_sync``, bypassed by
                                                   ``test_mode``
============================  ===================  ======================================

A reset of one side clears that side of each crossing and holds its outgoing
pointer at 0. The other side learns of it through the reset status bit and
empties its own side. Traffic then restarts at a symbol boundary (section 6.7).
The configuration is sent after a ring reset, after a core reset and whenever a
register changes. A new value may wait for one transfer in progress, and each
transfer passes two synchronizers in each direction, so a value reaches the core
side within about 10 ring_clk cycles, inside the 16 that the interface allows.

Each crossing between fh_clk or ring_clk and core_clk is bounded to the
shorter of the two periods, 626.00 ps at core_clk's functional period, with no
hold requirement. The bound follows the period in the constraints.

12. Sign-off targets
====================

The block is signed off flat as level ``smap`` in both modes at SS and FF with
5% OCV. The table gives every target and what measures it.

========================================  ====================================  ==============================
Item                                      Target                                Measured by
========================================  ====================================  ==============================
Setup uncertainty                         core 20 ps, fh 75 ps, ring 300 ps     sign-off command
Hold uncertainty                          8 ps                                  sign-off command
Setup and hold slack, both modes          0 or more at SS and FF                sign-off command
Port budgets                              interface specification, 2.3          sign-off command
core_clk insertion delay                  380 ps or less at SS and FF           trunk report
core_clk skew, all regions                60 ps or less at SS and FF            trunk report
Regional gates on the trunk               six                                   trunk report
core_clk flops behind the gates           85% or more                           trunk report
Gate enable paths                         one cycle from a register, met at     trunk report
                                          SS and FF
Coefficient read to output FIFO write     9 cycles, fixed (10 at most)          lane and egress assertions,
                                                                                testbench
Sustained throughput                      790 subcarriers per us or more        workload run
SLVT share                                25% of instances or less              project script
Static IR drop                            3% per rail                           sign-off command
Starting utilization                      70.7%, within half a point            floorplan check
Die area                                  28,800 um2 or less (section 8.1)      sign-off command
Keep-out, pin sides, macro orientation    section 8                             floorplan check
Routing layers                            signal M2 to M7, power M8 and M9      floorplan check
Scan chains                               16, each in one domain                scan shift simulation
Cells                                     156,000 or fewer                      sign-off command
========================================  ====================================  ==============================

13. Status
==========

RTL freeze is declared after run r03, whose layout met every sign-off check
that reads the design (slack, clocks, equivalence, gate-level runs, coverage
and mutants) with no RTL change called for. After the freeze an RTL change
needs a reason from a report, a review or a failing test, written in its
commit.

The first outline was frozen with the RTL. Run r08, one ``make
signoff`` from a fresh clone of commit cbae337, gave SIGNOFF PASS with every
own script passing, and its layout is release 1.0. The release is described
in the delphos-smap release document. Release 1.2 adds the spare cells, the
metal-settable revision field and the metal-only ECO stage of section 14 to the
same function; run r17, one ``make signoff`` from a fresh clone of commit
ce883ac, gave SIGNOFF PASS. Its RTL change, the revision field's tie cells, has
its reason in the design review (section 6, case S5). Release 1.3 adds the
chain mute of section 14.11 in metal alone, on release 1.2's base layers; run
r21, one ``make signoff`` from a fresh clone of commit 52a4c7d, rebuilt the base
and made the change, and gave SIGNOFF PASS on the change's configuration. Its
RTL change stands as a patch, whose reason is the change itself.

Release 2.0 is a full-mask revision on the smaller outline of section 8, with
release 1.3's function written into the RTL (section 14.12). Its RTL change,
the chain mute as ordinary registers, has its reason in that revision. Two
floorplans were judged at placement and global route in run r23. Run r24, one
``make signoff`` from a fresh clone of commit 29f29ac with an empty build
folder, gave SIGNOFF PASS with every own step passing, and run r25 applied the
release bars to the same build.

Release 2.1 is the 1597.44 MHz speed grade of release 2.0 on the same outline
and pins (sections 2.1, 3.5 and 8.5). Its RTL changes have their reasons in
the reports and reviews that called for them: the cut lane product in runs
r26 and r27 and the design review (section 9), the beat register's load in
the placed paths of run r27, and the ring framing in a frame across the ring
reset that the interface specification now states. Run r28, one ``make
signoff`` from a fresh clone of commit 4c6b775 with an empty build folder,
gave SIGNOFF PASS with every own step passing, and run r29 applied the
release bars to the same build.

Release 2.2 adds the immediate chain mute of section 14.13 in metal alone, on
release 2.1's base layers. Run r31, one ``make signoff`` from a fresh clone of
commit 272fe63, rebuilt the base, held it to its recorded sums, made the
change and gave SIGNOFF PASS on the change's configuration. Its RTL change
stands as a patch, whose reason is the change itself.

Release 2.3 is a full-mask revision with release 2.2's function written into
the RTL and every synchronizer flop on the scan chains (sections 10 and
14.14). Its RTL change, the immediate mute as ordinary registers, has its
reason in that revision, and the scanned synchronizers theirs in the full
scan that the block must have. The plan was reviewed before the release's
layout (design review, section 11). Run r40, one ``make signoff`` from a fresh clone
of commit fe96ab2 with an empty build folder, gave SIGNOFF PASS with every own
step passing, and run r41 applied the release bars to the same build.

14. Spare cells and metal-only changes
======================================

From release 1.2 the base layers carry spare cells, so that a fix found after
they are made needs new metal masks only. This section is the plan; the
checks named below hold the layout to it.

14.1 ECO class
--------------

The spares are sized for a change of up to about 40 gates and 12 flops in any
one unit, in any of the three clock domains, whose new paths meet core_clk at
SS. A unit has the gates and flops of every group whose centre lies within the
reach of 30 um (Manhattan) of its cells' bounds. With 17 gates and 4 flops a
group, three groups hold the class, and every unit must have at least three
within its reach. Each domain must also clock at least 12 of the spare flops
itself (14.6).

A new connection that spans the whole reach adds about 30 um of wire: 5.2 fF
and 2.6 ps of its own RC by the platform's signal wire values. The driver's
delay grows with that load: a BUFx2 at SS takes 23 ps into 0.6 fF and 36 ps
into 5.8 fF by the kit's Liberty tables, so such a connection costs about
15 ps. This is an estimate; the trial of 14.10 measures its own paths. Against the 626 ps
period, an ECO path of the depth of the unit's own paths plus two such
connections fits where the unit's paths have 30 ps or more to spare.

14.2 Group contents
-------------------

Every group holds the same LVT cells of the kit's library:

==================  =====  ===============================================
Cell                Count  Use
==================  =====  ===============================================
INVx2               2      inverter, or an inverter pair as a buffer
BUFx2               2      buffer
NAND2x1, NOR2x1     2, 2   simple gates
AND2x2, OR2x2       1, 1   simple gates
XOR2x1              1      parity and compare
NAND3x1             1      simple gate
AOI21x1, OAI21x1    1, 1   complex gates
AOI22x1, OAI22x1    1, 1   complex gates, a two-way choice
HB1xp67             1      hold-fix delay cell
SDFHx1              4      scan flops
TIELOx1             2      ties: one holds the flops' data pins, one the
                           gates' inputs
TIEHIx1             1      open, a source of 1 for an ECO
==================  =====  ===============================================

That is 24 cells, 17 gates and 4 flops, in 3.3 um2 a group.

14.3 Placement
--------------

The placement stage inserts the groups after the timing-driven placement and
its repair, before legalization, as fixed cells. Their centres come from a
weighted k-means over the placed cell area (30 centres in 5 um tiles), so that
they are denser where logic is denser, over the lane bands and the ingress
above all. Groups are then added:

- at the registers' centroid of any regional gate's area, fh_clk area or
  ring_clk area that holds no centre;
- at the farthest register, while any register lies more than 28 um (the reach
  less 2 um for legalization and the trees) from every centre;
- at the registers' centroid of a clock domain that clocks fewer than three
  groups' flops (14.6).

Each group is laid in two abutting rows at the free place nearest its centre,
with one free site between its cells. The run records give the count of each
build; the release's groups are listed by location in the delphos-smap spare
cell groups document, and the integration notes refer to it.

14.4 Distance
-------------

No register may lie more than 30 um (Manhattan) from the centre of its nearest
group. At that distance the wire of 14.1 adds about 2.6 ps of its own RC, and
about 15 ps with the driver's delay into it, at SS (estimates, 14.1).

14.5 Base state of a spare
--------------------------

Every input of a spare gate is tied to its group's gate tie cell, and its
output is open. A spare flop's data pin is tied to its group's flop tie cell.
All spares are fixed from placement on and kept (dont_touch) through scan, the
trees, repair, routing, the post-route ECO stage and fill; the flops are kept
from the tree stage on, since the tree builder cannot connect a kept cell. Their
tie nets are kept too.

14.6 Spare flops
----------------

Each spare flop is clocked and tested like any register. Its clock pin is on
the leaf net of the area around its group: the output of the regional gate, or
the ungated core_clk, fh_clk or ring_clk net, whichever clocks most of the 16
registers nearest the group's centre, or the area that the group was added
for. Its scan enable is on scan_en, and the scan stage stitches it into a
chain of its own clock by location, like the other flops. The tree stage
balances it as a sink of its area's tree. The functional flops keep full scan;
the spare flops add 164 flops to the chains (release 1.2).

14.7 ECO clocking
-----------------

Every spare flop that an ECO brings into use leaves its chain: the next
cell of the chain takes this flop's scan input net, and this flop's scan input
goes to its group's flop tie net. Its scan enable stays on scan_en. The flop
keeps its clock if the new register belongs to the flop's own area. Otherwise
the ECO, in metal alone, moves the flop's clock pin to the leaf net of the
right regional gate or domain nearest it (the output net of a tree buffer
behind that gate), and hold on the new leaf is timed at FF, mended if needed
with the group's delay cell or buffers. A register so built is not scanned;
the chain lengths and the scan shift simulation follow the change.

The data pin is lifted off its tie and onto the new logic; the flop's output
then feeds the new logic.

14.8 Revision field
-------------------

The ``ID`` register (interface specification, section 7.2) identifies the
block and its programming model. Bits 15:8 are the block code, 0x53, and bits
7:0 are the revision field, which was 0x01 in release 1.2 and became 0x02 in
release 1.3 with ``MUTE``. In release 2.0 ``ID`` reads 0x5302. The field stays
0x02, because the programming model of release 2.0 is that of release 1.3.

Each bit of the revision field comes from its own tie cell of the kit,
instanced in the RTL (``u_ring_node.g_revision[i].u_bit``) so that synthesis
keeps it and does not fold the constant into the read logic. The placement
stage fixes each of these eight cells and places beside it a spare tie cell of
the other value (``spare_revision_<i>_hi`` or ``_lo``). A metal-only change
sets bit i by moving the loads of its net to the other cell's output and
leaving the old cell open, so that any value of the field can be set in metal.

A later metal-only change on release 2.0's base layers sets ``REVISION`` to
the next value, 0x03, by this exchange on bit 0. The loads of bit 0 move to
``spare_revision_0_hi``, and bit 1 keeps its tie cell. The exchange of two
bits' tie nets that release 1.3 used (14.11) only moves a set bit and cannot
give 0x03. The partner tie brought into use and the instanced tie left open
count as a cell added and a cell removed in the sign-off command's frozen
figures, so the goals of that change must allow these two cells.

14.9 Cost
---------

About 1% of the standard-cell area. Release 1.2 has 41 groups: 984 cells in
135.4 um2, 1.07% of the 12,602 um2 of standard cells (taps and fill aside),
with the 16 revision tie cells 992 spare cells in all. Their leakage and their
share of the workload power, clock pins of the spare flops included, are given
in the run records of release 1.2 (typical-only SRAM views: estimates).

Release 2.0 has 33 groups: 800 cells in 109.1 um2, 0.86% of the 12,687.4 um2 of
standard cells (run r24), with the 8 revision tie spares 808 in all. On the
smaller die the placement script added one group for registers beyond the
reach and two for the ring_clk flops to its 30, fewer than in release 1.2, so
the share lies below release 1.2's 1.07%. Every register is within 27.5 um of
a group, and every clock domain keeps the ECO class of 14.1.

14.10 Metal-only changes
------------------------

A metal-only change is a list of edits on the final routed database of a named
release, made by the metal-only ECO stage: new nets, spare pins connected,
tied inputs lifted, pins left open. Only the nets whose pins change are routed
again; the stage adds, moves and resizes no cell and leaves the fill alone.
It runs no repair of its own: a path that misses fails the stage, and its mend
is a further edit on spare cells. The sign-off command's frozen check, with
ports, pins, pin order, outline, placement and base layers held against the
release's final layout, judges the result. The procedure is given in the
integration notes. The stage's neutral trial (one spare buffer or inverter
pair taken into one net in each domain, never released) and its bad case (a
cell moved) are recorded in the run records.

14.11 Release 1.3: chain mute in metal
--------------------------------------

Release 1.3 adds the ``MUTE`` register (interface specification, sections 5.4
and 7.2) and sets ``REVISION`` to 0x02, as a metal-only change on the base
layers of release 1.2. The RTL of the change stands as a patch on the release
1.2 RTL, and its registers are built from spare cells by the edit list of the
metal-only ECO stage. Every register of the change holds data only, so none
needs a reset pin. The table gives each register and where it is built.

=======================  =====  ===============  ===========================  ==========================
Register                 Bits   Clock            Loaded                       Spare flops
=======================  =====  ===============  ===========================  ==========================
``mute_q`` (ring node)   4      ring_clk         write frame to 0x05,         g08
                                                 cleared by the ring reset
``transfer_mute_q``      4      ring_clk         with the transfer register   g09
                                                 (``start``)
``cfg_mute``             4      core_clk, free   with the core copies         g06
                                                 (``capture``), outside a
                                                 core reset
base copies 0, 1, 2      12     core_clk, free   when a set header takes      g18, g24, g35 (clock
(loader)                                         that base                    moved, section 14.7)
``mute_q`` (tracker)     4      R4, as the mask  S+10 of a slot of            g40 (clock moved)
                                line             subcarrier 0
=======================  =====  ===============  ===========================  ==========================

The ring register is written by a write frame to 0x05 after byte 3, is cleared
by ``ring_rst`` in logic (a synchronous clear, like every other ring register),
reads back in bits 3:0, and sets ``pending`` like the other registers, so that
a write reaches the core side within the 16 ring_clk cycles of the interface
specification (section 11). The transfer register gains four bits, held stable
under the same request, and the core side takes them with the other values.

The loader keeps one copy of the core side's ``MUTE`` for each of the three
bases, and loads the copy of the base that a set header takes, in the cycle in
which it takes it. A transfer that arrives in the same cycle is seen one cycle
later, so the header latches the value from before the write (interface
specification, section 8). The copy of the head token's base is
``head_mute``. The beam tracker takes ``head_mute`` in S+10 of each slot of
subcarrier 0 (mask stage 7 valid with its symbol start), and ORs it into the
chain's zero mask in S+11 for every slot of that symbol. The head token in S+10
of subcarrier 0 is the symbol's own token, because the head is popped only when
the symbol's last slot starts (section 6.6), and its base returns in S+4 and
can be taken again from S+5. Holding the value in the tracker is what keeps the
symbol's last slots muted after its base has been returned.

Only the ring register has a reset value. The core copy is read only by a set
header, and after a core reset no set header is taken until the first transfer
from the ring node has loaded it (section 6.2); after a ring reset the transfer
that follows the release brings 0. A base copy is read only while a token holds
that base, and taking the base loaded it. The tracker's register is loaded at
subcarrier 0 of every symbol before any word of that symbol reaches the egress.
So the reset behaviour of ``MUTE`` is that of ``CARRIERS`` (interface
specification, section 3.1), with no reset pin on the spare flops.

``REVISION`` 0x02 is set by exchanging the tie nets of revision bits 0 and 1:
bit 0's load moves to bit 1's tie cell, which gives 0, and bit 1's to bit 0's,
which gives 1. Every tie cell keeps a load, so the spare partner ties of 14.8
stay spares. A partner tie brought into use, and the instanced tie left open,
count as a cell added and a cell removed in the sign-off command's frozen
figures, which the change's goals do not allow.

The change needs 28 flops: 8 on ring_clk of the 12 that the ring node's three
ring_clk groups hold (g08, g09), and 20 from the five groups along the east
side. Those of g06 keep their ungated core_clk. Sixteen are re-clocked (14.7):
the base copies of g18 and g24 from R4 and those of g35 from fh_clk to the
ungated core_clk leaf nearest each group, and the tracker's register of g40
from the ungated core_clk to the R4 leaf of the mask line. The gates are 86 of
the groups' 697: 34 in the ring node (write decode, the four load
multiplexers with their clear, the transfer bits, ``pending`` and the read
back), 36 in the loader (the three load decodes, twelve load multiplexers and
the head token's select, whose four AND-OR gates come from the groups g17, g22,
g23 and g27 west of the loader), 8 in the tracker and 8 at the egress (each
chain's zero bit and mute into its two sample gates). So each unit stays within
the ECO class of 14.1: 34 gates and 12 flops in the ring node, 36 and 12 in the
loader, 16 and 4 in the tracker and egress.

The new connections are longer than the reach of 14.1 where the change joins
units along the east side: the core copy in g06 drives the base copies up to
93 um away, and the tracker's register in g40 drives chain 3's sample gates
over about 113 um. Their slack is measured on the routed result (run records).

Every flop that the change uses leaves its chain, so the 28 new registers are
not scanned, the spare flops in the chains fall from 164 to 136, and chains 10,
11, 14 and 15 are 8, 8, 4 and 8 flops shorter. After the change the ring_clk
domain has 4 spare flops left, below the 12 of the ECO class, so a later
metal-only change on ring_clk is limited to 4 flops.

14.12 Release 2.0: chain mute in the RTL
----------------------------------------

Release 2.0 is a full-mask revision, and the chain mute of release 1.3 is
written into its RTL as ordinary registers with their resets. They are in the
scan chains like every other register, and the change uses no spare cell. The
table gives each register of the mute, its clock and the reset that clears it.

===================================  =====  ===============  ===========================  ===========================
Register                             Bits   Clock            Loaded                       Cleared by
===================================  =====  ===============  ===========================  ===========================
``u_ring_node.mute_q`` (``MUTE``)    4      ring_clk         write frame to 0x05          the ring reset
``u_ring_node.transfer_q``,          4      ring_clk         with the transfer register   no reset, held under the
bits 32:29                                                   (``start``)                  request
``u_ring_node.cfg_mute``             4      core_clk, free   with the core copies         the core reset only
                                                             (``capture``)
``u_precoder_loader.base_mute_q``    3 x 4  core_clk, free   when a set header takes      the loader's reset, the
                                                             that base                    core flush
``u_beam_tracker.mute_q``            4      R4, as the mask  S+10 of a slot of            the tracker's reset, the
                                            line             subcarrier 0                 core flush
===================================  =====  ===============  ===========================  ===========================

The core copy is cleared by the core reset and not by a flush, so ``MUTE`` is
kept through an fh reset. The base copies and the tracker's register are
cleared with the rest of their unit, and a base copy is loaded again when the
restart header takes its base. After a core reset the ring node sends
``MUTE`` to the core side with the other registers (section 2.3), and after a
ring reset the transfer that follows the release brings 0. Loading and use are
those of 14.11.

The ring to core crossing of ``MUTE`` is that of the transfer register
(section 11). The equivalence checks pair these registers by their RTL names,
so release 2.0 needs no register map, no crossing bounds on spare-flop names
and no retimed entry. The limits that release 1.3's change left on the spare
cells, the 28 unscanned registers and the 4 spare ring_clk flops, do not apply
to release 2.0.

The project's own equivalence check proves release 2.0's final netlist
against the RTL directly, with no register map. A later metal-only change
that builds registers in spare flops would need such a map again, and a map
only guides the search for register pairs: in release 1.3 a map with two
registers swapped still passed the project's own check. Such a change must
then list this limit with its results.

14.13 Release 2.2: immediate chain mute in metal
------------------------------------------------

Release 2.2 adds the immediate chain mute, ``MUTE`` bits 7:4 (interface
specification, sections 3.5 and 5.5), and sets ``REVISION`` to 0x03, as a
metal-only change on the base layers of release 2.1. The RTL of the change
stands as a patch on release 2.1's RTL, and its registers are built from
spare cells by the edit list of the metal-only ECO stage. The table gives each
register and where it is built.

============================  =====  ===============  ===========================  ===========
Register                      Bits   Clock            Loaded                       Spare flops
============================  =====  ===============  ===========================  ===========
``immediate_q`` (ring node)   4      ring_clk         write frame to 0x05,         g05
                                                      cleared by the ring reset
``transfer_immediate_q``      4      ring_clk         with the transfer register   g06
                                                      (``start``)
``cfg_immediate``             4      core_clk, free   on ``capture``, cleared by   g04
                                                      the core reset
============================  =====  ===============  ===========================  ===========

The ring register uses the load and hold terms of ``MUTE`` bits 3:0, so a
write to 0x05 sets ``pending`` as before and reaches the core side by the same
handshake. The four transfer bits are held stable under the request like the
transfer register, and the core copy takes them on ``capture``. They form a
ring_clk to core_clk crossing of their own, which the change's sign-off
configuration lists as qualified. Unlike the per-symbol copy, the core copy is
read in every cycle, so its clear is built into its load multiplexer: with
both the load and the hold term low in a core reset, its data pin is 0. The
beam tracker's zero mask of each chain is ORed with the copy in the mask stage
(S+11), next to the two sample gates of the chain's egress, where the inverted
mask meets the copy in one AND gate (a NAND gate and an inverter for chain 1). The ID read-back is changed by the
exchange of 14.8 on bit 0.

The change takes 12 flops and 40 gates, all in the ring node except the six at
the egress. The ring node's part is 34 gates and 12 flops, within the ECO
class of 14.1: the load multiplexers of the three registers with the ring
register's write data (22 gates) and the read-back of bits 7:4 (12 gates).
The flops are the 8 of groups g05 and g06 on ring_clk and the 4 of g04 on the
free core_clk, so no flop is re-clocked. The gates come from g04 to g07 in the
south-east corner, and the egress gates from g04 (chain 3), g21 (chains 1 and
2 and a buffer on chain 0's copy) and g34 (chain 0). The copy runs from the
south-east corner to each chain's sample gates: about 12 um for chain 3,
about 60 um for chains 1 and 2, and about 110 um for chain 0, whose buffer at
g21 splits the wire. Their slack is measured on the routed result (run
records).

Every flop that the change uses leaves its chain (14.7), so chains 11 and 15
are 4 and 8 flops shorter. After the change the ring_clk domain has 4 spare
flops left, below the 12 of the ECO class, so a later metal-only change on
ring_clk is limited to 4 flops.

The new registers pair with no register of the layout by name, so equivalence
uses the map ``eco/immediate/registers.txt``, under which the patched copy's
synthesized netlist gives each register its spare flop's name, and the
sign-off command's retimed entry for the three registers. The proof is made
in the two jobs of release 1.3: the synthesized netlist against the patched
RTL, then the final netlist against the synthesized netlist. The map only
guides the second job's search for register pairs, so it proves the function
of the block and not the pairing: two of its registers swapped in the map
still give a proof.

14.14 Release 2.3: immediate chain mute in the RTL
--------------------------------------------------

Release 2.3 is a full-mask revision on release 2.1's outline, pins and bump
sites. It writes the immediate chain mute of release 2.2 into the RTL as
ordinary registers, as release 2.0 did for the chain mute of release 1.3, and
puts the synchronizer flops on the scan chains (section 10). Its function, its
programming model and ``ID`` (0x5303) are release 2.2's.

The three registers of 14.13 keep their RTL names and the loads and clears
given there, with the core copy's clear written as a synchronous reset. They
are in the scan chains like every other register and use no spare cell. The
transfer bits join the transfer register in its qualified crossing (section
11). The spare groups of 14.2 are placed afresh with the layout and every
spare cell is free. Equivalence proves the final netlist against the RTL
directly, with no register map.

The limits that release 2.2's change left do not apply to release 2.3: its 12
unscanned registers, the 4 spare ring_clk flops and the two-job equivalence
with its map. The patches, the edit list and the make rules of release 2.2
stay in the tree outside the build and CI, and run at commit 73d88ad.
