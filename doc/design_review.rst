.. ============================================================================
.. design_review.rst
.. Faults found in the design and how each is covered
.. ============================================================================

===========================
delphos-smap design review
===========================

1. Scope
========

The architecture was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. A second pass
added six cases. The interface specification and the unit contracts were then
reviewed in the same way. Each row gives the failing case, its severity, the fix
or the reason for none, and the test or run that covers it. Section numbers refer
to the specification unless the interface specification is named. The power
plan of release 1.1 had a review of its own (section 5), and so did the
spare-cell plan of release 1.2 (section 6), the chain mute of release 1.3
(section 7) and the floorplan of release 2.0 (section 8).

2. Architecture
===============

Eleven faults were accepted and fixed, and one was rejected.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - A1
     - The enable registers clear at the first reset edge, so every gate closes
       during core reset and the gated flops never reset. ``egress_valid`` and
       ``beam_strobe`` stay unknown.
     - high
     - Enable registers reset to 1, configuration registers are ungated, and the
       core reset length covers the gate latch (2.3, 2.4).
     - ``make xcheck``, bench run ``core_reset``
   * - A2
     - A core reset at resource block 137 of one stream and 136 of another
       resumes in mid-symbol with the streams offset for good.
     - high
     - Both sides restart at a symbol boundary, and the outgoing Gray pointer of
       the reset side is held at 0 (6.7, 11).
     - bench runs ``core_reset``, ``fh_reset`` and ``reset_sweep``
   * - A3
     - Carrier 1 disabled at subcarrier 1,000 freezes its lanes with work in
       flight, so a base never returns. A subband size change in mid-symbol reads
       the wrong record.
     - high
     - Enables and subband size travel in the set header and token, and a
       disabled carrier's lanes still take every record (6.1, 6.4).
     - bench run ``config``
   * - A4
     - Whole layer sections sent one after another fill one buffer while the
       reader waits for the other seven streams.
     - high
     - The streams are interleaved with a lead of at most 16 resource blocks
       (4.2).
     - bench run ``lead``, the ingress monitor in every run
   * - A5
     - Credits for buffer space let 21 beats of one class arrive in 21 cycles
       against a write port that takes 6 cycles a beat.
     - high
     - A credit stands for one of two staging slots, and the longest credit loop
       is derived (4.1).
     - bench runs ``lead`` and ``credit_loop``
   * - A6
     - A whole-set token never completes, because subband 43 follows 2,064 layer
       beats and the buffers take 168.
     - high
     - Token at the set header, completion counts, per-subband start, shared
       half word merged by read-modify-write (5, 6.3).
     - ``make model``, bench run ``late``
   * - A7
     - The first record of symbol m+1 and its beams are needed before symbol m
       ends.
     - medium
     - Prefetch across the boundary and the hold on the last PRE slots (6.4,
       6.5).
     - bench run ``beams``
   * - A8
     - After reset the loader writes set 0 into closed lane regions and all 528
       writes are lost.
     - high
     - R0 to R3 also open for a loader write or prefetch of their group (7.2).
     - bench run ``bursts``
   * - A9
     - R4 closes after the last FIFO read, so the last carrier 1 sample is lost
       or ``egress_valid`` sticks high.
     - medium
     - R4 stays open while egress or tracker hold work (7.2).
     - bench run ``bursts``
   * - A10
     - Delay cells that balance a long trunk wire at SS are half as long at FF,
       so skew is lost at one corner.
     - medium
     - Branches matched in wire length and buffer stages from a central tap
       (7.1).
     - trunk report at SS and FF (run r03: skew 21.8 ps at SS, 17.6 ps at FF)
   * - A11
     - The keep-out leaves 66 um for carrier 0 and 57 um for carrier 1, 68%
       against 79% utilization.
     - medium
     - Band edges at 48, 111, 133 and 196 um, 71% in each group (8.3).
     - ``check-floorplan`` (lane group utilization)
   * - A12
     - East ports miss their budgets with a 300 ps leaf latency.
     - rejected
     - Port budgets count from the mean clock arrival at the registers, so the
       insertion delay does not enter them. Port registers sit within 30 ps of
       that mean.
     - sign-off port budgets and port register skew (run r05: port skew 12.0 ps)

3. Second review
================

Each of the six cases held against the architecture and is settled by a rule of
the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - How the specification settles it
     - Covered by
   * - B1
     - With 32 resource blocks per subband the sequencer waits for record 1
       before subband 0, while the link is full of subband 0 beats. The block
       hangs.
     - high
     - A slot needs only its own record in the active register. The next record
       is needed before the first slot of the next subband (6.4).
     - bench runs ``late`` (subband size 32) and ``config`` (264)
   * - B2
     - The last symbol before a pause waits at the hold for a set header that
       comes with the next burst.
     - high
     - A closing header closes the tail token and releases the hold (6.2, 6.5).
     - bench run ``bursts``
   * - B3
     - The prefetch of subband 0 of symbol m+1 reads a set whose beats have not
       arrived, and 72 or more subcarriers use stale coefficients.
     - high
     - Counts are published for the head and the next token, and a prefetch
       waits until the count of its set covers the record (6.3, 6.4).
     - bench run ``late``
   * - B4
     - An fh reset alone clears two staged beats whose credits never return, or
       issues credits to a sender that still holds its own.
     - high
     - The sender clears its counts and sends nothing while ``fh_rst_n`` is low.
       Two credits per class follow release from the third edge on (2.4).
     - bench run ``fh_reset``
   * - B5
     - R5 closes with a subcarrier still held in the reader, and R4 closes with
       a switch window running.
     - high
     - R4 also wakes on egress and tracker busy, R5 on loader busy and
       fh-side data, and the sequencer wakes R5 for every slot (7.2).
     - bench run ``beams`` (300-slot window before a pause)
   * - B6
     - After a core reset, blocks 260 to 263 of symbol m enter the buffers as
       blocks 0 to 3 of the restart symbol.
     - high
     - Each stream drops layer beats until resource block 0 of the restart
       header's symbol (6.7).
     - bench run ``core_reset``

4. Interface and unit contracts
===============================

The following cases were worked through and hold: the credit loop against the
13.2-cycle rate, the stream lead against the buffer size, the tail of a symbol
at the largest PRE against the buffer, three bases against three open symbols,
the region wake terms against the gated-region rule, the reset lengths against
the synchronizer latencies, egress pacing against the FIFO, and the strobe lead
against the window. The faults below remain.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - C1
     - The sender sends the set header of m, both beats of subband 0 of m, the
       set header of m+1, then subband 1 of m. Rule 2 of the interface
       specification, section 4.6, allows this. The loader writes subband 1 of m
       into the set of m+1, the count of m stops at 1, and the block hangs at
       the first slot of subband 1.
     - high
     - Rule 2 now requires every precoder beat of a symbol before the next set
       header or closing header (6.8).
     - the ingress monitor in every run, ``make model``
   * - C2
     - Carrier 0 disabled and carrier 1 enabled. Each egress takes ``y_valid`` of
       the carrier 0 lane, whose region is woken only for prefetches and the
       first slot of each subband. Either most carrier 1 words are never
       written, or the assertion that the FIFO write follows ``y_valid`` fails.
     - high
     - Stage 8 uses ``m_valid`` as the word strobe, and the lane latency check
       is made only for an enabled carrier (3.3).
     - bench run ``config`` (each carrier disabled alone)
   * - C3
     - Beams B on every chain, ``fh_rst_n`` pulsed alone, restart header with
       beams B. The interface specification, section 3.1, keeps the beams, so no
       strobe is due. The tracker is reset by the flush, so it strobes all four
       chains.
     - medium
     - The interface specification now makes the beams unknown after an fh
       reset as well, so every chain is commanded on the restart symbol and
       ``beam_command`` reads 0 until then (6.7).
     - bench run ``fh_reset`` (every chain strobed after the restart)
   * - C4
     - ``SUBBAND`` = 12, header field 0, core reset alone in mid-traffic. The
       restart header is taken within 16 ring_clk cycles of release, before the
       ring node has resent the registers. The token gets 44 subbands of 6
       blocks against a sender that sends 22 of 12, so records are misused and
       the block hangs at subband 22. ``CARRIERS``, ``PRE`` and ``POST`` are
       also wrong for that symbol.
     - high
     - The ring node's core side raises ``cfg_valid`` with the first
       configuration transfer after a core reset, and the loader takes no set
       header before it (6.2). Section 3.4 of the interface specification says
       that the restart header waits for it.
     - bench run ``core_reset`` with the subband size from the register
   * - C5
     - The bench sends a set header in the second fh_clk cycle after
       ``core_rst_n`` rises. The fh side still sees the core reset for up to 4
       edges and drops it, so that symbol never leaves. Section 3.4 of the
       interface specification says the header is taken at any time after
       release.
     - medium
     - Section 3.3 of the interface specification now states that the restart
       header is the first set header sampled on the 8th or a later fh_clk edge
       after both resets are high, and an earlier one may be dropped.
     - bench runs ``core_reset`` and ``random_start`` (restart header on the 8th edge)
   * - C6
     - ``fh_rst_n`` falls in mid-traffic. The core sees it 2 or 3 edges later
       and resets egress on the next edge, so ``egress_valid`` can be high in
       cycles 3 and 4. Section 3.1 of the interface specification requires it
       low from the third cycle.
     - low
     - Section 3.1 of the interface specification now gives the fifth core_clk
       cycle after ``fh_rst_n`` falls for an fh reset, and the third for a core
       reset.
     - bench run ``fh_reset`` (quiet outputs from the fifth cycle)
   * - C7
     - A burst ends without a closing header and PRE = 64. Rule 7 of the
       interface specification, section 4.6, makes the closing header optional,
       so the last 64 subcarriers wait for the next burst.
     - low
     - Rule 7 now requires a closing header after the last symbol of a burst,
       and states that without it the tail waits for the next set header.
     - bench run ``bursts``, the ingress monitor
   * - C8
     - ``beam_command`` holds data-only flops and the interface specification
       gives no reset value, so the four-state simulation shows it unknown
       until the first strobe.
     - low
     - ``beam_command`` resets to 0 on a flush, and sections 3.1 and 5.3 of the
       interface specification state it.
     - ``make xcheck``, bench runs ``core_reset`` and ``fh_reset``
   * - C9
     - The egress pair gap counter of each chain holds a read until 4 cycles
       have passed since the previous one. FIFO writes already come at least
       4 cycles apart, so every read finds the counter at 3, and a mutant with
       its reset inverted survives every test.
     - low
     - No function is lost. The proof stands in section 3.4 of the
       specification. The counter stays in the frozen RTL as a guard of the
       pair spacing at the east port, because removing it would change the
       netlist of the signed-off layout for no gain at the ports.
     - proof in section 3.4 of the specification; mutant listed in the
       verification report

5. Power plan
=============

The power plan of release 1.1 (sections 7.6, 7.7 and 9.1 of the
specification) adds clock gates below the regional gates and was reviewed in
the same way, from the requirements and the specification alone. Three faults
were reported. Two were accepted and changed the plan, and one was rejected.
The text faults were corrected.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - P1
     - Enable timing of each new gate kind at SS and FF, with the enable
       register at leaf latency and the gate up to one stage earlier.
     - none
     - No fault. About 593 ps remain at SS less the enable logic, and the
       earlier gate clock helps hold at FF. Section 7.6 now uses the 40 ps ICG
       setup of section 7.4.
     - trunk report, ``gate_<kind>_setup`` and ``_hold`` at SS and FF
   * - P2
     - A region reopens after a closed stretch in which the loader's count
       changed. The reviewer took ``ram_open_q`` to be stale, so that the
       first prefetch read after the reopening loses its clock edge.
     - high, rejected
     - The port enable is formed from the lane's own registers only
       (``fetch_step_q``, ``write_state_q``), and ``ram_open_q`` loads their
       next value on the same edges. A closed region holds both, so they stay
       equal. A request from outside counts only in an open cycle (7.3).
     - assertion ``a_port_clock`` in every bench run, and the lost-access
       check of ``make gates`` in all twelve runs
   * - P3
     - The plan said no port is accessed during a reset. ``wr_valid`` and
       ``rd_en`` can be 1 in the first cycle of a reset, and an access on the
       reset edge can write a stale word.
     - low
     - Accepted. Section 7.6 states both cases, and that the stale word is
       never read before it is written again. No legal input gives a memory
       access in the first two cycles after a reset ends, so that case is
       counted but never met.
     - ``make gates`` (reset-cycle edges allowed at the layer buffer ports
       only, first-cycle accesses counted), bench runs ``core_reset``,
       ``fh_reset`` and ``reset_sweep``
   * - P4
     - ``test_mode`` keeps the memory gates open in scan capture, so a fault
       on a memory gate's enable pin cannot be seen by scan.
     - low
     - Accepted. The memory gates take ``scan_en``, as the other gates do,
       which also gives them a timed edge in the shift constraints (7.6).
     - ``make scan-sim``, ``make check-views`` (shift constraints), the
       faults of ``make gates-faults``
   * - P5
     - Hold at the macro inputs when the memory clock pin comes after the
       registers that drive it.
     - none
     - No fault. The pin lands within about 10 ps of its leaf registers, and
       hold is repaired against the routed clock.
     - sign-off hold at FF, trunk report ``memory_skew``
   * - P6
     - Insertion delay and skew with one more gate level at the macros.
     - none
     - No fault. The memory pins are counted into both figures.
     - trunk report ``insertion_delay`` and ``skew`` at SS and FF
   * - P7
     - A lane bank gate and its tree take about 120 ps. Hung as a leaf, the
       bank's registers arrive about 95 ps after the earliest registers of
       the region, against the 60 ps skew target.
     - medium
     - Accepted. Run r11 confirmed it for every place in the region's tree
       (78.2 ps at best), so the lane banks are not gated. The staging slots
       on fh_clk, which has no skew target, are gated instead (7.7).
     - run r11, trunk report ``skew`` at SS and FF
   * - P8
     - The two ports of a layer buffer are on fh_clk and R5, each with its
       own gate.
     - none
     - No fault. Each gate's enable is in its own port's domain, and no new
       crossing is added.
     - sign-off crossings check, ``make gates``
   * - P9
     - The expected saving, recomputed from the rates and 1.345 pJ per edge,
       and the 100.9 mW given as a full-load figure.
     - low
     - The result stands (about 138 mW). Section 7.6 now gives 103.6 mW for
       pins that see every edge and 100.9 mW as the measured figure.
     - sign-off power figure of runs r10 and r14
   * - P10
     - The leaf buffer nearest to a FIFO pin can belong to the lanes of
       carrier 1, whose region closes when carrier 1 is disabled.
     - low
     - No fault in the flow. The nearest leaf buffer is taken from the port's
       own clock net only.
     - trunk report (memory pins by region), ``make gates`` (a pin edge while
       its region is closed is an error)

6. Spare-cell plan
==================

The spare-cell plan of release 1.2 (section 14 of the specification) was
reviewed in the same way, by working its cases through the plan and through
trial builds of the flow before the release's run. Eight faults were found;
seven changed the plan and one was rejected.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - Spare flops tied off, clock pin included, leave 176 register clock pins
       unclocked in a trial build, so the timer's setup check is not clean.
     - high
     - Each spare flop is clocked from the leaf net of its area and stitched
       into a chain of that clock (14.6).
     - ``check-spares`` (``spare_state``); sign-off ``constrained``
   * - S2
     - A spare flop kept from placement on stops the tree builder, which
       cannot connect a kept cell's clock pin.
     - high
     - Spare flops are kept from the tree stage on, the other spares from
       placement (14.5).
     - ``check-spares`` (``spare_kept``, from the final flags file)
   * - S3
     - Centres from the k-means alone leave a register 29.2 um from its nearest
       group in a trial build, so a change there needs long wires.
     - medium
     - Groups are added at the farthest register while any lies beyond 28 um;
       the bound is 30 um (14.3, 14.4).
     - ``check-spares`` (``spare_distance``)
   * - S4
     - The ring_clk registers lie among core_clk registers, so no group's flops
       are voted onto ring_clk and a ring change finds no flop of its domain.
     - medium
     - A domain that clocks fewer than three groups' flops gets groups at its
       registers' centroid (14.3, 14.6).
     - ``check-spares`` (``domain_flops``)
   * - S5
     - The ID value is a constant of the RTL. Synthesis folds it into the read
       logic, also across a kept module border, so no cell carries the
       revision and metal cannot change it.
     - high
     - Each revision bit is an instance of the kit's tie cell, which synthesis
       keeps (14.8).
     - ``check-spares`` (``revision_ties``); the netlist holds the eight cells
   * - S6
     - Setting a revision bit by swapping its tie cell for one of the other
       value changes the base layers.
     - high
     - Each bit's tie cell has a spare of the other value beside it, and the
       change moves the net in metal (14.8).
     - ``check-spares`` (``revision_ties``)
   * - S7
     - A stage that only changes a kept or fixed flag leaves the DEF as it was,
       so the next stage's stamp does not change and the stage is not run
       again (record r14).
     - medium
     - Each stage writes a flags file beside its DEF, which the next stage's
       stamp hashes.
     - ``make stamp-flag-case``
   * - S8
     - A metal-only change on the routed database lets the router move wires of
       nets that the edit did not touch.
     - rejected
     - Other nets' wires are not part of the base layers, and the frozen check
       holds ports, pins, outline, placement and base layers. The stage reports
       the nets that it routes again, and the frozen check its own figures.
     - metal-only ECO trial, run record of release 1.2


7. Chain mute in metal
======================

The plan of release 1.3 (specification, section 14.11, with the interface
specification's sections 5.4, 7.2 and 8) was read before the edit list was
written, by working the cases below through it and through the release 1.2
RTL and layout. Six faults were found in the plan and five more in the first
builds of the change. The cases that found no fault are listed after the
table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - M1
     - The plan takes all 28 used spare flops out of their chains, while 12 of
       them keep their clock and 12 more move within core_clk. The 28 new
       registers are then not scanned, where every functional flop of the
       base is, but for the synchronizer flops, which are scanned from
       release 2.3 (section 11).
     - medium
     - None in this release. Every flop that a change uses leaves its chain
       (14.7), so that the chains follow from the edit list alone and no chain
       passes through a flop that a change has re-clocked, four of them across
       domains. The 28 unscanned registers are listed in the integration
       notes' limitations.
     - scan shift simulation on the result (new chain lengths)
   * - M2
     - g35's flops are on fh_clk, not core_clk, and the groups are assigned
       against their clocks: the tracker takes the ungated g40 and the base
       copies the R4 groups, so 16 flops are re-clocked where 8 would do.
     - low
     - 14.11 now says which flops move from which clock. The assignment
       stands: each moved clock pin was timed at FF on its new leaf, with hold
       of +41.9 ps or more (stage report, run r20).
     - metal stage report; sign-off ``slack``
   * - M3
     - The reach of 14.1 assumes new connections of 30 um or less. The core
       copy in g06 drives base copies 93 um away, and the tracker's register
       in g40 drives chain 3's sample gates over about 113 um, from a weak
       flop output.
     - medium
     - 14.11 states the long connections. Their slack was measured on the
       routed result: the worst setup slack through a touched pin is
       +94.7 ps at SS, on chain 3's head token select (run r20).
     - metal stage report; sign-off ``slack``
   * - M4
     - After the change the ring_clk domain keeps 4 spare flops, below the 12
       of the ECO class, and the plan did not say so.
     - low
     - Stated in 14.11 and the integration notes. The change needs 8 ring
       flops: the transfer bits cannot go without breaking the held-data
       crossing.
     - ``mute-spares`` (``domain_flops``, reported)
   * - M5
     - The plan claims the ECO class per unit from flop counts alone. A count
       of the ring node's gates comes to about 40, the class's bound.
     - low
     - 14.11 gives the gates per unit from the edit list: 34 in the ring
       node, 36 in the loader, 16 in the tracker and egress.
     - edit list; ``mute-spares`` (``spare_used``)
   * - M6
     - Section 11 gave 29 bits for the configuration transfer, section 6.1
       listed the token without ``MUTE``, and 14.11 said a base can be taken
       again 4 cycles after the pop, where it returns in S+4 and is taken
       from S+5.
     - low
     - Text corrected.
     - none
   * - M7
     - The equivalence check pairs registers by name or by their behaviour in
       random runs. The spare flops keep the base layers' names, and the 20
       core registers of the change have no reset and are loaded rarely, so
       the first sign-off of the result left them without partner and failed
       on 256 registers that they feed.
     - high
     - ``eco/mute/registers.txt`` maps each new register to its spare flop,
       and the synthesized copy takes those names. The RTL check lists the 20
       under ``[[retimed]]`` with that reason.
     - sign-off ``equiv`` and ``rtl`` (run r20)
   * - M8
     - With the names paired, equivalence showed the RTL's core copy loaded
       during a core reset, and the metal version, built on the existing
       capture-outside-reset net, not.
     - high
     - The RTL loads the copy only outside a core reset, which the
       specification's reset rule allows (14.11).
     - sign-off ``equiv`` (run r20)
   * - M9
     - Setting revision bits through their spare partner ties leaves the old
       ties with no connection and gives the partners their first, which the
       frozen check counts as 2 cells added and 2 removed.
     - high
     - Bits 0 and 1, which 0x01 to 0x02 swaps, exchange tie nets, so every
       tie keeps a load and the partners stay spares (14.8, 14.11).
     - sign-off ``goals`` (cells added and removed 0); ``mute-spares``
       (``revision_ties``, 0x02)

   * - M10
     - The project's own equivalence proof of the final netlist against the
       patched RTL follows the synthesis stages of the patched copy, but the
       final netlist keeps release 1.2's synthesis, so the proof had not ended
       after 30 minutes, against 15 s for release 1.2.
     - medium
     - ``make equiv-eco`` proves the patched copy's synthesized netlist
       against the RTL with its own stages, then the final netlist against
       that netlist gate for gate (under two minutes in all).
     - ``make equiv-eco``, ``make equiv-eco-cases``
   * - M11
     - The checks on the change's layout ran make in the patched copy with the
       base's stage databases named old (``-o``), which does not pass to inner
       makes: the view check's inner make rebuilt the whole flow from the
       patched RTL in the layout folder, over the change's final files.
     - high
     - ``FINAL_GIVEN=1`` takes the final files as given, and passes down.
     - ``make mute-checks`` (run r21)

These cases found no fault:

- a ring write to ``MUTE`` whose transfer reaches the core side in the same
  core_clk cycle as a set header, one cycle before and one after: the header
  takes the value from before the write, as for ``CARRIERS``;
- headers just before and just after the 16 ring_clk bound: a write reaches
  the core copy within about 6.2 ring_clk cycles, plus one per metastable
  sample;
- three symbols in flight with ``MUTE`` changed between their headers: a base
  copy is written again at S+5 of its symbol's last slot at the earliest, after
  the tracker has taken it at S+10 of subcarrier 0, so each symbol keeps its
  value to its last slot;
- the tracker's load at S+10 of subcarrier 0 with a closing header, a symbol
  after a restart, carrier 1 disabled, PRE holds and slots 4 cycles apart;
- each reset alone in mid-traffic and the core and ring resets together: no
  register of the change is read before it is loaded, and ``MUTE`` behaves as
  ``CARRIERS`` does;
- the crossing of the transfer bits: they load on the edge of the request and
  hold until the acknowledge falls;
- the four-state reset check: ``m_zero`` reaches only the data mask, whose
  output is cleared outside pairs;
- the re-clock targets, the revision change and the chains' inversion, which
  4 and 8 removed flops leave unchanged.

The patched testbench covers the mute cases of the interface specification in
the config, beams, core_reset, fh_reset and ring_reset runs (verification
report, section 5).


8. Release 2.0 floorplan
========================

The release 2.0 outline (specification, section 8) was reviewed twice. The
plan was read against the limits before any script was written, which gave
F1 to F3. The floorplan as drawn, with its scripts, checks and the floorplan
stage's result, was then read against the requirements and the budgets
before the first placement, apart from its drawing, which gave F4 to F8. That
reading found the flush macro columns sound: the macro pins lie
on the long edge toward the logic, so no pin faces a gap, no row fitted in the
halo pairs of the first outline either, every macro keeps M5 straps of both
nets, and the west ingress nets cross the carrier-0 column on M6 as they did
in release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - F1
     - The 2.0 outline cannot hold the first floorplan's 63% starting
       utilization. The synthesized cells and macros take about 18,833 um2
       and the core less the keep-out 27,543 um2, so the figure is 68.4%, and
       a check that held 63% within half a point would fail on every landing.
     - high
     - 68.4% is the 2.0 figure, a changed floorplan figure of this revision,
       and the check holds it within half a point. 63% stays the figure of
       releases 1.0 to 1.3.
     - ``check-floorplan`` (68.64% on the 2.0 netlist);
       ``floorplan_underfilled.def`` fails ``starting_utilization``
   * - F2
     - A keep-out of a tenth of the new width is 20.52 um, smaller than the
       monitor and sensor, and forcing 21.33 um would break the check's
       tenth-of-width rule.
     - medium
     - The keep-out is a fixed 21.33 um square at 55% and 45%, and the west
       band is the east band plus a tenth of the core width, so that both
       lane groups stay 55.566 um wide.
     - ``check-floorplan`` (``keepout_size``, ``lane_group_areas``,
       ``band_rule``); ``floorplan_keepout_tenth.def`` and
       ``floorplan_bands_keepout_side.def`` fail them
   * - F3
     - The 1.x bump sites do not fit the die. A VSS site at x = 208.28 um lies
       beyond the 207.09 um die, and the top row's points lie above it, out
       of reach of any M8 strap.
     - medium
     - A 2.0 array of 7 x 4 sites per net at 32.4 um, VSS 5.4 um west of VDD,
       27 sites per net without the pads over the keep-out, each on an M9
       strap of its net and reaching an M8 strap of its net. The integration
       notes give the sites.
     - ``check-bumps``; ``bump_sites_first_outline.toml`` fails it; drop per
       rail in the sign-off of the 2.0 layout
   * - F4
     - The lane cells stay in their regions, so all other logic shares the
       bands and the center strip. On release 1.3's final cells the west band
       would reach about 88% of its rows, where the legalizer must place the
       ingress buffers, the hold buffers of the layer buffer inputs and the
       spare groups.
     - high
     - Judged at placement and global route rather than adopted at once. A
       second floorplan with the east band at 27.486 um (both bands 1.5 um
       wider, lane groups 54.054 um) was built beside the first. Both
       routed with no global route overflow and no router violation. The
       26.0 um band gave +17.5 ps of routed setup slack against +9.9 ps and
       stays. No per-band density check was added.
     - run r23 (both floorplans at placement, global route and routing)
   * - F5
     - The column gaps were snapped to rows, and the macros then moved onto
       their pin tracks, which left gaps of 0.432 to 0.960 um, one below the
       0.54 um halo. The stage's guard checked the intended gaps only.
     - low
     - The slack is shared out as equal unsnapped gaps, which sit at 0.672,
       0.720 and 0.672 um once placed, and the floorplan stage reads the
       placed boxes back and stops on a gap below the halo.
     - ``floorplan-gap-case`` (a copy of the flow with a 0.70 um halo stops)
   * - F6
     - 27 sites per net replace 34, so each carries about 26% more current,
       and the output FIFO column at x = 180.036 um is crossed by one M5
       strap pair where release 1.3 had two.
     - low
     - None needed. The drop was analysed per rail from the 2.0 sites.
     - sign-off ``ir`` (run r24)
   * - F7
     - The specification's floorplan and power sections and the integration
       notes still gave the 1.x outline and its 34 sites per net, some outside
       the 2.0 die.
     - medium
     - Both documents give the 2.0 outline, bands, column gaps and the 27-site
       table, and say that 2.0 is not a drop-in for the 1.x footprint.
     - ``check-bumps`` holds the sign-off sources to the sites
   * - F8
     - The 2.0 netlist reads 68.64% against 68.4%, so about 72 um2 more of
       synthesized area fails the starting utilization check.
     - low
     - None. The tolerance is the specification's. A later netlist change of
       2.0 that grows the area has to be weighed against it.
     - ``check-floorplan``

9. Release 2.1 speed grade
==========================

Release 2.1 runs core_clk at 626.00 ps (specification, sections 2.1 and 3.5).
The plan was read against the limits at the new period before any change,
which gave G1 to G4. The cut, with the loader's beat load and the synthesis
margin, was then read from the specification and the classified placed paths
(runs r26 and r27) before its first tree and routing, which gave G5 to G14.
That reading worked the split by hand and ran 1,256,770 vectors of the new
product against exact products with no error. It found the signs of the
parts, the 28-bit terms, the 31-bit accumulator, the unchanged latency and
its dependants (beam tracker, wake counts, region trackers) sound, and every
reader of the beat register waiting for a valid beat.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - G1
     - Release 2.0's starting utilization window (68.4% +- 0.5) leaves about
       70 um2 of room, and a rank of flops inside the product needs several
       hundred.
     - high
     - Release 2.1 takes its own figure, 70.7%, from the first synthesis of
       the cut (70.66%), and the placement and global route of r23 are
       repeated on the 2.0 outline with the cut.
     - ``check-floorplan``; ``floorplan_underfilled.def`` fails
       ``starting_utilization``; congestion reading of run r27
   * - G2
     - A cut that serves one class of late lane paths alone leaves the
       others: cycle 0 from the coefficient register, cycle 0 from the
       sample register, and cycle 1.
     - high
     - The late endpoints are classed by unit and stage before the cut is
       chosen, and again for each attempt. The cut shortens all three
       classes.
     - ``make path-classes``; tables of runs r26 and r27
   * - G3
     - Cutting until the placed slack is about -5% of the period allows a
       routed miss, since release 2.0 lost 10 to 17 ps from placement to
       routing.
     - high
     - Cutting stops at about +20 ps placed, with scan, gates, OCV and
       uncertainty, timed by OpenSTA, the sign-off command's timer.
     - placed and routed slack of each attempt in its run record
   * - G4
     - The plan's power room was understated: the macro allowance and the
       leakage do not scale with the clock.
     - medium
     - The baseline is about 145 mW, confirmed by a workload power run of
       release 2.0's RTL at 626.00 ps.
     - run r26 (145.19 mW); power table of the sign-off run
   * - G5
     - The cut is not needed by the stop rule alone: release 2.0's RTL,
       synthesized at 626 ps, places at +21.7 ps and routes at +10.3 ps, and
       the first placement of the cut came after the synthesis margin too.
     - high
     - The cut is judged on routed results against a control run, release
       2.0's product with every other change of release 2.1, built alike.
       The specification no longer calls release 2.0's netlist at the new
       period the reason for the cut.
     - run r27 (cut and control, placed and routed slack per class)
   * - G6
     - The lane groups place at 79.7% and 79.6%, 0.3 of a point below the
       floorplan check's 80%, and no global route of the cut was read.
     - medium
     - The part products lose their redundant top bit (G10), and the
       congestion of the cut's placement is read before routing.
     - ``check-floorplan`` (``lane_group_utilization``); congestion map of
       run r27
   * - G7
     - The routing margin is thin, and two placements of the same RTL part
       by as much as the cut gains (the loader path moved from +24.0 to
       +10.5 ps), while two timers disagree by 11 ps on one path.
     - medium
     - Routed slack is given per class, and OpenSTA, the sign-off command's
       timer, judges the stop rule.
     - run r27; sign-off ``slack``
   * - G8
     - The stage budget left out the local skew and the derate on the clock
       paths after the tree.
     - medium
     - The specification gives about 517 ps with ideal clocks and 480 to 495
       ps once routed.
     - specification, section 3.5
   * - G9
     - The specification gave 126 added flops per lane where the RTL adds
       130.
     - low
     - With G10 the RTL adds 118 per lane, 944 in all, and the specification
       says so.
     - specification, section 3.5
   * - G10
     - Every part product fits 20 bits, so bit 20 of the twelve registers
       always equals bit 19: 96 redundant flops per block.
     - low
     - The part products are 20 bits wide.
     - ``make product-check`` and its planted faults; locked bench;
       ``make equiv``
   * - G11
     - During a flush the beat register now loads from the precoder FIFO
       outside the pointer protocol, and may take a word that is being
       written.
     - low
     - The value is never read. The loader asserts that records are issued
       only from a valid beat, and the crossing stays the FIFO's own: the
       beat register read its entries through the same multiplexer before.
     - ``a_records_from_valid_beat``; the locked bench's reset tests;
       ``make xcheck``; sign-off ``crossings``
   * - G12
     - The accumulator now sums three words in a loop that no register can
       cut without a latency change.
     - low
     - None now. A carry-save accumulator resolved in cycle 6 is the
       fallback, since the round stage has room.
     - routed slack of the accumulate and round classes (run r27)
   * - G13
     - The power of the cut was not measured.
     - low
     - Workload power at 1597.44 MHz by the sign-off command, and at 1474.56
       MHz by the project's own script.
     - sign-off ``power``; ``make grade-power``
   * - G14
     - Equivalence compares the netlist with release 2.1's RTL only, and the
       lanes of 2.0 and 2.1 do not pair register by register.
     - low
     - A unit bench compares the product terms with exact products over
       every coefficient value, and the locked bench compares the block's
       output with the model. Equivalence and the scan shift simulation run
       again on release 2.1's layout.
     - ``make product-check``; locked bench; ``make equiv``;
       ``make scan-sim``

10. Release 2.2 immediate chain mute
====================================

Release 2.2 builds the immediate chain mute from spare cells on release 2.1's
base layers (specification, section 14.13). The plan was read before any
work against the interface specification and the specification's sections on
crossings and spare cells, through writes, clears, each reset, a closed
region gate, scan, the ECO class and the timing. That reading found no fault
of high severity, and the four below were fixed in the plan. It found the
rest sound, and noted that the floorplan table places the ring node in the
centre strip while its revision ties, and so its spare groups, lie at the
south-east corner, and that ring_clk keeps 4 spare flops after the change.
The ring node's cells do stand in the south-east corner on release 2.1's
layout, and the floorplan table now says so (specification, section 8.3,
run r34). The table gives each fault and the test or run that covers its fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - I1
     - The four new transfer bits are spare flops that feed the core copy
       across ring_clk to core_clk, and the block's configuration lists only
       the transfer register as a qualified crossing.
     - medium
     - The change's sign-off configuration lists the four flops of g06 as a
       qualified crossing with its reason, and the core copy loads on
       ``capture``.
     - sign-off ``crossings`` of the change (``make immediate-signoff``)
   * - I2
     - A direct equivalence proof of registers built in spare flops did not
       end in release 1.3, since they pair with no RTL name.
     - medium
     - A register map, the sign-off command's retimed entry for the three
       registers, and the two-job proof of release 1.3. The records list
       the map's limit.
     - ``make equiv-eco`` and its bad case ``equiv_eco_wrong_bit.txt`` in
       ``make immediate-checks``; sign-off ``equivalence`` of the change
   * - I3
     - The copy in the south-east corner and the mask OR at the tracker are
       about 60 um apart, twice the reach, with about 60 ps of wire and
       driver.
     - low
     - The OR is built next to each chain's sample gates, so the long wire
       carries the copy alone, and chain 0's copy, about 110 um long, has a
       buffer midway.
     - slack and slew of the new paths in the change's run record
   * - I4
     - The first muted word was put one word early: a word already in the
       mask stage at the edge where the copy changes leaves unmuted.
     - low
     - The first word that takes a new value is the first whose mask stage
       begins at the copy edge or later (interface specification, section
       5.5), which gives the earliest and latest word.
     - immediate mute bench at every slot phase (``make immediate-mute``)
       and its planted designs

11. Release 2.3 scanned synchronizers
=====================================

Release 2.3 writes the immediate chain mute into the RTL and puts the 286
synchronizer flops on the scan chains (specification, sections 10 and 14.14).
The plan was read while the first layouts of run r38 were built and before the
release's layout, against the requirements and the sections on resets, test
and crossings, by working the chain order, shift and capture across the three
domains, the reset pins in shift, the resolution time at 626.00 ps and the
crossing declarations through it. The five faults below were fixed in the
plan. The reading found the counts (140 ``sync_cell`` and 3 ``reset_sync``
instances), the area of about 22 um2, the scan flop's setup cost, the shift
hold between stages, the shift constraints, the reset crossings by mode and
section 14.14 sound. The table gives each fault and the test or run that
covers its fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - T1
     - Chains stitched by location in stripes and cut by count put a first
       stage ahead of another flop's scan input, or at a chain's end, by
       chance; the sign-off command's crossings check fails such a layout.
       The stitcher and the floorplan check still required the synchronizer
       flops to stay plain.
     - high
     - The two stages of a synchronizer form one unit of the location order,
       and chains are cut only between units. The floorplan check requires
       every synchronizer flop on a chain, each second stage right after its
       own first stage, and no chain ending on a first stage.
     - ``make check-floorplan`` and its bad chain listings in
       ``make check-floorplan-cases``; sign-off ``crossings``
   * - T2
     - A capture that pulses ring_clk and core_clk together lets
       ``u_request_sync.meta_q`` take the new request, or race it, where a
       zero-delay pattern expects the old value; the same holds for the Gray
       pointers from fh_clk. The shift constraints check no hold across
       clocks.
     - medium
     - Each capture cycle pulses the clock of one domain only (specification,
       section 10; interface specification, section 9).
     - none: capture has no constraints or timing, as the integration notes'
       limitations state
   * - T3
     - A reset pin held low through shift clears a reset synchronizer's
       stages over its scan multiplexer, and every bit ahead of them in the
       chain is lost. The interface and the crossing reason said only that
       the pins are static.
     - medium
     - The reset pins are high in every shift cycle (interface specification,
       section 9; integration notes, section 5).
     - scan shift simulation, and its bad case with ``fh_rst_n`` low
   * - T4
     - The core reset synchronizer keeps its cleared flop behind an AO22
       multiplexer, so its resolution time is about 485 ps, below the plan's
       "above 500 ps".
     - low
     - The figure is given for each kind of synchronizer. The mean time
       between failures stays far above any need.
     - timer report of the stage-to-stage paths in the run record
   * - T5
     - The crossing table gave the configuration transfer as 33 bits, without
       the four immediate mute bits.
     - low
     - 37 bits from release 2.2.
     - sign-off ``crossings``
