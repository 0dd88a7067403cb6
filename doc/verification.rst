.. ============================================================================
.. verification.rst
.. Testbench runs, coverage, mutants and own checks
.. ============================================================================

=========================
delphos-smap verification
=========================

1. Testbench
============

The self-checking testbench ``smap_tb`` was written from the interface
specification. It drives a fronthaul sender that keeps every ordering rule and
the credit protocol, with a configurable credit loop, stream lead and precoder
placement, and a ring master. A monitor holds the sender to the ordering rules,
and a checker compares every egress sample, valid, symbol start, beam command,
strobe and ring byte with the reference model ``smap_model_pkg``. Every symbol
has its full 264 resource blocks.

The bench has twelve runs. Each run is named by its plusargs in design.json.

==================  ==============================================================
Run                 What it covers
==================  ==============================================================
``workload``        four symbols of both carriers at full load, the figure
                    ``msc_per_s`` and the activity for power
``lead``            stream lead at 16 resource blocks, each class back to back at
                    full rate, a precoder burst
``credit_loop``     every credit used exactly at the 16-cycle loop, late precoders
``config``          each carrier enabled and disabled by header and by register,
                    subband sizes 6, 12, 3, 300, 32 and 17 between symbols
``beams``           a beam change on every symbol, a window across the boundary
                    (PRE 200, POST 300), late headers, a 300-slot window at the
                    end of a symbol followed by a pause
``bursts``          closing headers, the last symbol leaving before the next
                    header, set 0 loaded with the lanes idle, a set written
                    during an idle gap, the end of a burst
``late``            precoders at their latest place, subband size 32 with
                    precoders just before their subband, precoders of m+1 after
                    its header
``core_reset``      core reset in mid-symbol with carrier 1 disabled, the cut
                    symbol's tail sent after release, the restart header on the
                    8th fh_clk edge with the subband size from the register
``fh_reset``        fh reset with two beats staged and no credit left, exactly two
                    credits per class after release, a second fh reset in
                    mid-symbol
``ring_reset``      ring reset in mid-traffic, frames on the first three edges
                    after release, core and ring reset together, test mode
``reset_sweep``     each reset alone and all together at minimum length, in six
                    phases across a ring_clk cycle
``random_start``    random start state, all resets together at minimum length,
                    then again in mid-traffic
==================  ==============================================================

The results below are those of the bench run of the closure work (sign-off
lock, design, bench, coverage and mutant checks, 5 min 11 s on 4 cores), which
run r08 repeated with the same figures, with
the region bench of section 1.1 run by ``make regions`` and both benches run in
the simulator by ``make sim`` on the same sources. Every run repeats exactly per
seed. The workload run gives ``msc_per_s`` 737.31 against 710, and the sign-off
bench simulated 5.2 s in all.

==================  =================  ========================  ========================
Run                 Sign-off bench     Region bench, Verilator   Both benches, simulator
==================  =================  ========================  ========================
``workload``        pass               pass                      pass
``lead``            pass               pass                      pass
``credit_loop``     pass               pass                      pass
``config``          pass               pass                      pass
``beams``           pass               pass                      pass
``bursts``          pass               pass                      pass
``late``            pass               pass                      pass
``core_reset``      pass               pass                      pass
``fh_reset``        pass               pass                      pass
``ring_reset``      pass               pass                      pass
``reset_sweep``     pass               pass                      pass
``random_start``    pass               pass                      pass
==================  =================  ========================  ========================

1.1 Region bench
----------------

The region bench ``smap_region_tb`` holds the testbench as ``u_bench`` and checks
the six regional clock enables, ``enable_r0_q`` to ``enable_r5_q`` of
``u_clock_regions``, against the wake terms and the work of their units, which it
reads by their RTL names. It repeats the twelve runs, so a run fails when the
egress checker or a region check fails. The netlists carry none of these names,
so the region bench runs on the RTL only, in Verilator (``make regions``) and in
the simulator (``make sim``), and not in the sign-off bench, gate-level or mutant
checks. It samples every core_clk cycle from the first reset on and starts
again at each core flush.

The table gives each check, the rule of the specification that it enforces
(clock regions and gated-region rule, sections 7.2 and 7.3) and its cycle figure.

=====================  ==============================================================  ================
Check                  Rule                                                            Cycles
=====================  ==============================================================  ================
Enable timing          an enable is 1 exactly when the wake term of its region was     16
                       high in one of the 16 cycles before
Work in a closed       a region is open while its logic has work: a slot from S to     0
region                 S+12 in each lane group that it needs, S to S+14 in R4 and S
                       to S+5 in R5, a lane's record write or prefetch, an egress
                       word, a tracker descriptor, strobe or window, a reader phase
                       and a loader beat
Waiting request        a waiting request opens its region and keeps it open: a         1 or 2
                       record write (``rec_valid``) and a busy loader after 1 cycle,
                       a slot or prefetch that the sequencer wants after 2
Disabled carrier       the lane groups of a disabled carrier are open only up to 17    17
                       cycles after a first slot of a subband, a prefetch or a record
                       write of their lanes
Idle region            every other region closes at most 17 cycles after its last      17
                       work, which is the wake register and the hold
fh side                R5 closes at most 29 cycles after the staging slots, layer      29, 13
                       buffers and precoder FIFO are last seen holding data from
                       fh_clk, and is open after they have held data for 13 cycles
=====================  ==============================================================  ================

The fh side is judged from the staging flags and the FIFO pointers, not from the
precoder FIFO's non-empty flag, so a fault in that flag shows. The checker
works the fh bounds out from the two clock periods, as two fh_clk cycles in
core_clk cycles (9 at 626.00 ps) plus the synchronizer, the enable register,
the hold and the sampling phase. The benches run core_clk at the design's
626.00 ps. In the runs at release 2.0's 678.17 ps a region stayed open at most
17 cycles after its last work, and R5 at most 25 cycles after the fh side was
seen empty.

2. Coverage and mutants
=======================

The table gives the figures of the sign-off coverage and mutant checks in the
bench run of the closure work. Both use the design's bench alone, which is what
binds at a release.

==================================  ======================  ========  ===========
Measure                             Figure                  Bar       Result
==================================  ======================  ========  ===========
RTL lines                           841 of 841, 100%        90%       pass
RTL branches                        328 of 328, 100%        90%       pass
Mutants over all modules            27 of 30, 90%           85%       pass
Mutants in control logic            18 of 20, 90%           70%       pass
==================================  ======================  ========  ===========

The coverage figures count after the exclusion of the ``default`` of the lane's
write state machine, whose three unused codes cannot occur after reset. Of the
all-module draw, one more mutant was proved equivalent and one set aside by rule
(a clock gate's test pin), and both were drawn again.

The five survivors are the same as in the earlier draws and are listed below
with the reason no port test shows them. The mutant check simulates a netlist
without internal names, so the region bench cannot run there. The first two
only cost power, and the region bench catches both on the RTL, as
``region_lanes_always_woken.patch`` and ``region_fifo_flag_stuck.patch`` in
``tests/cases`` (section 3). The other three stay open.

==========================================  ======================================================
Survivor                                    Why no port test shows it
==========================================  ======================================================
``slot_sequencer`` lanes of carrier 1       a disabled carrier's lanes are woken for every slot,
always woken                                which costs power only, since their results are zeroed;
                                            the disabled carrier check fails on it
``precoder_fifo`` non-empty flag stuck      it feeds only the R5 wake term, so R5 stays open, and
at 1                                        no latency from ingress to egress is specified; the
                                            fh side check fails on it
chain 1 output FIFO read clock inverted     with at most two words and one word every four cycles a
                                            falling-edge read returns the same word in time; it is
                                            a timing fault that zero-delay simulation cannot see
chain 3 pair gap counter reset inverted     the counter is 3 at every read for any legal input, as
                                            the specification shows (section 3.4), so the mutant
                                            changes no read
chain 1 stage-8 valid reset lost            it follows ``m_valid``, which clears on the first reset
                                            cycle; only a reset shorter than the minimum shows it
==========================================  ======================================================

3. Own checks
=============

The checks below cover what the sign-off command does not measure. Each was
seen to fail once on a bad input.

=====================  ==========================================  ==========================================
Check                  What it holds                               Seen to fail on
=====================  ==========================================  ==========================================
``make xcheck``        four-state simulation: no control or data   a copy whose ``egress_valid`` keeps its
                       output unknown once each reset has held     value in reset
                       its minimum length
``check-floorplan``    utilization, keep-out size and centre,      three DEFs in ``tests/cases`` run by
                       lane region areas and the band rule, pin    ``make check-floorplan-cases``: a
                       sides, macro orientation and bands,         keep-out of a tenth of the width, bands
                       routing layers, supply pins, scan flops     by the first outline's rule, and an
                                                                   underfilled core
``check-slvt``         SLVT share of the placed instances          an unreadable DEF
``make regions``       region enable timing, open while work or a  six RTL faults, ``region_*.patch`` in
                       request is pending, closed after its work,  ``tests/cases``, each caught by
                       disabled carriers, the fh side of R5        ``make regions-faults``
``check-route``        worst setup and hold slack of both modes    ``tests/cases/route_timing_negative.rpt``
                       at SS and FF after the ECO stage, broken    (a negative and a missing scene) and
                       slew, capacitance and fanout limits,        ``route_drc_negative.rpt`` (router
                       router violations, against the pending      violations left), both run by
                       list                                        ``make check-route-cases``
``make reset-bypass``  with ``test_mode`` and ``scan_en`` low, no  ``tests/cases/reset_bypass_leak.txt``: a
                       register pin and no output of the final     register's data pin ANDed with
                       netlist depends on a reset pin but through  ``core_rst_n``, caught as not equivalent
                       its synchronizer's clear: the proof behind  by ``make reset-bypass-cases``
                       the functional mode's false paths from the
                       reset pins
``check-spares``       spare groups against the specification's    ``tests/cases/spares_removed.txt``: 20
                       plan: contents, base state, kept flags,     groups taken out of the final layout,
                       area, revision tie pairs, groups in every   caught by ``make check-spares-cases``
                       clock area, spare flops by domain, the ECO  (groups, flops by domain, distance)
                       class of every unit, distance to a
                       register
``stamp-flag-case``    a change of a kept flag alone changes the   a scratch copy of the flow whose scan
                       next stage's stamp while the DEF stays the  stamp leaves the flags file out: one
                       same (one port buffer's kept flag taken     port buffer's flag changed and the
                       off in a copy of the placement)             stamp did not (MISSED)
``make metal-eco``     the metal-only ECO stage adds, removes,     ``tests/cases/metal_edits_moved_cell.txt``:
                       resizes and moves no cell, leaves no        a spare gate moved by four sites, refused
                       router violation and meets timing           by the stage and by the sign-off
                                                                   command's frozen check
                                                                   (``make metal-eco-cases``)
``check-bumps``        the sign-off settings' power sources are    ``tests/cases/bump_sites_first_outline.toml``:
                       the bump sites drawn on the floorplan,      the first outline's sites, outside the
                       each on an M9 strap of its net, reaching    2.0 die and off its M8 straps, caught by
                       an M8 strap of its net, inside the die and  ``make check-bumps-cases``
                       off the keep-out
floorplan stage        stops on a placed macro column gap below    a copy of the flow with a 0.70 um halo,
                       the halo                                    which the placed gaps of 0.672 um break
                                                                   (``make floorplan-gap-case``)
``make mute-resets``   ``MUTE`` and ``CARRIERS`` written while     four RTL faults, ``mute_reset_*.patch``
                       each reset is held, and ``MUTE`` kept or    in ``tests/cases``, each caught by
                       cleared by each reset, judged by register   ``make mute-resets-faults``
                       reads and each chain's muted symbols
``make model``         the precoder set protocol (Murphi)          planted faults in scratch copies
                                                                   (protocol model document)
RTL assertions         fixed latency of 9 cycles, FIFO depth,      copies with broken timing (unit benches)
                       loader and sequencer invariants
=====================  ==========================================  ==========================================

4. Layout checks
================

In run r08, one ``make signoff`` from a fresh clone, the scan shift simulation
passed all 16 chains, the trunk report passed its 16 checks at SS and at FF
after the tree and after routing, the final netlist was proved equal to the
RTL, and the whole sign-off gave SIGNOFF PASS, with all twelve bench runs
passing on the synthesized and the final netlist from three random starts and
from all ones. The same checks had passed on the layout of run r03 (runs r03
and r05). The scan shift
simulation was seen to fail on netlists with swapped, cut and wrongly inverted
chains, the trunk report on the placed design without a tree, and the routed
check on both bad reports in ``tests/cases/``. The ECO stage changed no cell
of the met route and met 30 ps of planted hold uncertainty in one round of
repair and incremental routing (run r06).

In run r15, the clean rebuild of release 1.1, the same checks passed: the scan
shift simulation of all 16 chains, the trunk reports after the tree and after
routing, the equivalence proof, the reset bypass proof, the view check and the
whole sign-off (SIGNOFF PASS), and ``make ci`` passed 26 of 26 steps on the same
flow in another fresh clone.

In run r17, the clean rebuild of release 1.2, the same checks passed with the
spare cells in: the scan shift simulation of all 16 chains (the 164 spare flops
among them), the trunk reports, the equivalence proof, the reset bypass proof,
the view check, the spare check and the whole sign-off (SIGNOFF PASS), and the
metal-only trial's result gave SIGNOFF PASS with its frozen check, while the
moved-cell case failed in the stage and in the frozen check. ``make ci`` passed
31 of 31 steps on the same commit in another fresh clone. The stage stamps
record their input files by path, so a make run that names a build folder by
another path finds every stamp changed and rebuilds the layout (run r17).

In run r21, the clean rebuild of release 1.3, the project's checks passed on
the change's layout from the patched copy: the four-state reset check, the
region and memory gate benches, the routed trunk reports, the spare check of
the remaining groups, the scan shift simulation of the 16 chains with their new
lengths, the two equivalence jobs and their bad case, the reset bypass proof,
the views and their read-back, the pictures, the worst paths and leakage, and
the whole sign-off of ``signoff/smap_mute.toml`` (SIGNOFF PASS). Release 1.2's
base was rebuilt byte for byte. ``make ci`` passed 33 of 33 steps on the same
commit in another fresh clone, the change's stage and its patched bench among
them.

The view check of run r08 passed, with both hand-off SDCs giving the routed
block's worst slack in a fresh OpenSTA session and every model figure within
1.7 ps of the block's (0.6 ps on the layout of run r05). Its constraint part failed four of its checks on
``tests/cases/smap_func_unmatched.sdc``
(``make check-sdc MODE=func HANDOFF_SDC=tests/cases/smap_func_unmatched.sdc``),
and its model part four groups on ``tests/cases/port_timing_ss_shifted.txt``
(``make check-model CORNER=ss PORT_TABLE=tests/cases/port_timing_ss_shifted.txt``)
and every output group on the models as the layout tool writes them, whose
clock-to-output arcs lack the derates.

From release 1.1 the model check also measures the block in the timer that
writes the models, and a model figure that asks more of the chip than the
sign-off timer's figure passes beyond the limit only where it equals the
writer's figure (the Tools document, section 6, gives
the cell on which the two timers differ). On the layout of commit aa79018 in a
working build, a table with ``ring_in[3]``'s hold lowered by 5 ps, standing
for both timers, failed that rule at ``ring_in[3]`` (and at ``ring_in[0]`` and
``ring_in[1]``, whose figures the writer's timer alone explains).

The bench does not exercise scan capture, nor ``scan_en`` and ``test_mode``
beyond the reset bypass. When a clock region opens and closes is checked on the
RTL only, by the region bench, and not on any netlist. The scan shift simulation checks each chain's length, parity and
continuity, not the order of its flops.

5. Release 1.3: chain mute
==========================

The change's testbench and reference model stand as the patch
``eco/mute/bench.patch`` on the locked copies, which stay those of release
1.2. The patch adds checks and changes the expected ``ID`` to 0x5302; it removes
and weakens none. The twelve runs keep their names, seeds and watchdog, and
the mute cases ride in five of them, since the sign-off command takes twelve
runs at most. The table gives each run's new checks.

================  ==============================================================
Run               New checks
================  ==============================================================
every run         the closing readback of addresses 0x00 to 0x06: ``ID`` 0x5302,
                  ``MUTE`` against the model, 0x06 as an unused address
config            four symbols muted 0001, 0110 (carrier 1 only), 1000 and 1111,
                  each written while the previous symbol leaves, then cleared;
                  every chain set and cleared at least once
beams             a symbol muted 0101 with chain 0 muted and switching, chain 1
                  switching, PRE 200 and POST 300, under the existing strobe and
                  window checks
core_reset        ``MUTE`` 0110 set and a core reset cutting the symbol: the
                  restart header latches the resent value, the ring reads it
                  back; a write of 0 during the restart symbol leaves that
                  symbol muted to its end
fh_reset          ``MUTE`` 1001 kept through an fh reset; a sweep of 37 restart
                  headers taken from -40 to 161 ns after byte 3 of a write, 28
                  of them in steps under one core_clk cycle across the change
                  from old to new value: each takes a whole value, the one at
                  161 ns the new one, and the next header shows no lost write;
                  muted symbols start within 2 core cycles of unmuted ones
ring_reset        readback of 0xFFFF, 0xA5A5 and 0x5A5A as 000F, 0005, 000A; a
                  muted symbol taken before a ring reset stays muted; after the
                  reset ``MUTE`` reads 0 and the next symbols are unmuted; a
                  frame on the 2nd edge after release is dropped and one on the
                  3rd served
================  ==============================================================

A symbol's expected ``MUTE`` is exact wherever the bench keeps its writes clear
of the 16-cycle window of its set headers, and either whole value is accepted
only in the fh_reset sweep, for headers inside that window. On the release 1.2
RTL every run fails (``ID`` reads 0x5301, 0x05 reads 0 and muted symbols carry
samples). Eleven deliberately broken mute designs, written for the purpose in
a scratch copy, each failed at least one run: the value not latched at the
header, kept through a ring reset, not resent after a ring or a core reset, a
write lost against the header latch, half the bits a cycle late, no strobe on
muted chains, a muted symbol starting 3 cycles late, the value arriving 177 or
217 ns after byte 3, and bit 4 reading 1.

The bench cannot see from the ports that a header met the configuration's
arrival in exactly one core_clk cycle: a design that took the new value in
that cycle would look like one whose value arrives a cycle earlier. The exact
16-cycle check is timed at the west port, about 10 ns before the block takes
the header, so a value that arrived 160 to about 172 ns after byte 3 would pass.
Writes during a reset and all three resets together with ``MUTE`` set are not
tested.

The sign-off command's coverage and mutant checks ran on the patched copy in
run r20. Coverage passed; the mutant draw (30 over all modules, 20 in control
logic) held no mutant in the new logic. Four of the five survivors of section 2
survived again; the fifth, the chain 1 FIFO read clock inverted, was caught by
the patched bench's random_start run.

6. Release 2.0
==============

Release 2.0 has the chain mute in its RTL, so the sign-off command's coverage
and mutant checks now reach it. The table gives their figures on the release
2.0 RTL with release 1.3's bench (the sign-off run of record r24).

==================================  ======================  ========  ===========
Measure                             Figure                  Bar       Result
==================================  ======================  ========  ===========
RTL lines                           865 of 865, 100%        90%       pass
RTL branches                        338 of 339, 99.7%       90%       pass
Mutants over all modules            28 of 30, 93.3%         85%       pass
Mutants in control logic            18 of 20, 90%           70%       pass
==================================  ======================  ========  ===========

The uncovered branch is the implicit else of the staging slot's load
(``staging_pair``, ``if (load)`` under the slot's own gated clock). The slot
clock ticks only in cycles whose load the gate has latched, so with
``scan_en`` low the else never runs. One mutant of the draw lies in the mute
logic, the core copy's bit 2 stuck at 0, and the bench's ring_reset run
catches it. The four survivors are four of the five of section 2, the same
four as in release 1.3: the carrier 1 lanes always woken, the precoder FIFO's
non-empty flag stuck at 1, chain 3's pair gap counter reset inverted and chain
1's stage-8 valid reset lost, each for the reason given there.

The cases that section 5 left open are tested by the MUTE reset bench
(``make mute-resets``): ``MUTE`` and ``CARRIERS`` written while each of the
three resets is held, read back inside and after it, and each reset applied
with ``MUTE`` set, judged by the register reads and by each chain's muted
symbols at the east port. All three runs pass. Four planted faults in
``tests/cases`` each fail it: the core copy cleared by the fh reset, the ring
register cleared with the core, the core copy kept over a ring reset, and a
write dropped during a core reset. The last one passes every run of the
locked bench. A frame that starts during a ring reset and ends after it was
not tested in release 2.0, since the interface specification did not state its
outcome (section 7).

The mute registers are in the scan chains, and the scan shift simulation
passed all 16 chains. The project's own equivalence check proves the final
netlist against the RTL directly, with no register map (``make equiv``).

7. Release 2.1
==============

Release 2.1 changes the RTL in three places: the lanes' product is cut into
16x4 part products with the complex sums in the accumulator, the precoder
beat register loads without the flush term, and the ring node follows the
frame position through a ring reset. The testbench and model stay release
2.0's. The table gives the sign-off command's coverage and mutant figures on
the release 2.1 RTL.

==================================  ======================  ========  ===========
Measure                             Figure                  Bar       Result
==================================  ======================  ========  ===========
RTL lines                           873 of 873, 100%        90%       pass
RTL branches                        339 of 340, 99.7%       90%       pass
Mutants over all modules            27 of 30, 90%           85%       pass
Mutants in control logic            18 of 20, 90%           70%       pass
==================================  ======================  ========  ===========

The figures are those of the sign-off run of record r28. The uncovered branch
is the staging slot's implicit else of section 6. Five mutants survive: the
four of release 2.0, for the reasons of section 2, and a new draw in the lane:
bit 48 of lane 1's shadow record written as 0 by the first half's load of an
odd record, where that load only holds the bit. The second half's load writes
the bit again in the next cycle, and ``shadow_valid`` rises only after it, so
the fault reaches no output while the lane's own rules hold (no prefetch
during a fetch, no take of an invalid shadow, both asserted). The sign-off
command's proof of the mutant stopped at its frame limit undecided. A bench
of the lane's record path was written for it (below). It passes on the
mutant, as the reasoning says it must, and fails on a stronger form that
holds the bit at 0 after the whole load. A run of the sign-off command's
function checks alone on the same RTL drew another set, 28 of 30 with one
mutant proved equivalent, in which this mutant did not appear.

Three benches of the project's own, outside the locked files, cover what the
locked bench does not reach.

- ``make ring-frame`` (``bench/smap_ring_frame_tb.sv``) drives ring frames
  whose command byte is sampled from the 3rd edge before the release of
  ``ring_rst_n`` to the 3rd edge after it, write and read frames with data
  bytes of bit 7 set, each followed back to back or after one idle byte by a
  well-formed frame, and reads every register back through the ring: 72
  cases pass. Release 2.0's framing rule, kept as a planted fault, fails 33
  of them with shifted register writes and lost frames, and a drop flag
  cleared at the release fails 22. In 6 of the cases the frame that follows
  has its command byte on the 2nd edge after the release, and is dropped as
  the interface specification states (section 3.4).
- ``make product-check`` (``bench/smap_product_tb.sv``) compares the lane's
  product terms with exact products for every coefficient value against a
  sweep of samples, the corner products and 200,000 random vectors, and
  checks four-layer sums in the 31-bit accumulator: 2,337,750 vectors pass.
  An unsigned upper part, a middle part joined at the wrong shift and part
  products one bit too narrow each fail it.
- ``make lane-record`` (``bench/smap_lane_record_tb.sv``) writes all 44
  records of each of the three sets of one lane with full-scale coefficients,
  prefetches each while the next is written, runs 13 slots on each record
  with samples that put every coefficient bit on the output, and checks the
  rounded and saturated result, the latency, the handshakes and the packing
  of the memory: 132 records pass. Odd-record halves swapped and bit 48 held
  at 0 after an odd record's load fail it, and ``make lane-record-mutant``
  shows the drawn mutant passing it. The bench came after run r28, so that
  run's ``make signoff`` did not include it.

The region and memory gate benches with their planted faults (6 of 6 each),
the MUTE reset bench with its faults, the four-state reset check, equivalence
of the final netlist with the RTL and the scan shift simulation through all
16 chains run in ``make signoff`` and in CI. The lanes of releases 2.0 and 2.1
do not pair register by register, so equivalence covers 2.1's netlist against
2.1's RTL only. The product bench and the locked bench, which compares every
egress sample with the model, stand for the comparison with release 2.0's
function.

8. Release 2.2
==============

Release 2.2's testbench and model stand as the patch
``eco/immediate/bench.patch`` on release 2.1's files, which stay in the
repository as they are. The patch changes the expected ``ID`` to 0x5303,
keeps ``MUTE`` bits 7:0 in the model, and adds the immediate mute to the
egress checker. A write or clear of bits 7:4 takes effect at a word that the
ports do not fix exactly, so the model gives each change two times from the
bounds of the interface specification (section 5.5): up to the first, every
pair of the chain must carry the old value, and from the second the new one.
The first is one ring_clk period and 7 core_clk periods after the ring_clk
edge of byte 3, and the second one ring_clk period and 11 core_clk periods
after it, or 8 ring_clk and 11 core_clk periods when a transfer may be in
progress. Between them a chain may change once, and both carriers of a pair
must agree. A ring reset keeps the old value until its release and requires
0 from 16 ring_clk cycles after it.

The sign-off command takes twelve runs at most, so the run ``late`` became
``immediate``: it plays the ``late`` scenario with the same seed and checks,
and then sets and clears bits 7:4 of all four chains about 30 times in
mid-symbol with traffic, with chain 3 also muted by its symbol bit and in
switch windows, in a symbol with carrier 0 disabled, behind another frame so
that the write meets a transfer in progress, with a value written twice, and
through a ring reset and a core reset with two chains muted. The run fails
if no pair inside a window shows the old value or none shows the new one.
``ring_reset`` reads back ``MUTE`` as 0x00FF, 0x00A5 and 0x005A for writes of
0xFFFF, 0xA5A5 and 0x5A5A. With the patch on release 2.1's RTL every run
fails (``register 00 reads 5302, expected 5303``, and a sample of a chain
under the immediate mute that is not zero).

The bench ``make immediate-mute`` (``bench/smap_immediate_mute_tb.sv``) runs
in the patched copy and checks the rule of section 5.5 exactly. It probes the
core copy (``u_ring_node.cfg_immediate``) for the edge ``C`` and the mask
stage (``u_beam_tracker.m_valid``) for each word, pairs the words with the
east port's pairs in order, and checks that the word in the mask stage in
the cycle before ``C`` leaves with the old value and every later one with the
new, that ``C`` lies within the earliest and latest bounds from the ring_clk
edge of byte 3, and that the last old sample leaves the east port within 87
ns. Its cases, each with a set and a clear:

- 16 writes whose copy edge falls in each of the four word phases, twice for
  sets and twice for clears;
- copy edges at subcarriers 22, 1,586 and 3,110 and at the boundary from 3,167
  to 0;
- a clear inside a switch window, where 1,436 words of chain 0 stay zero;
- the per-symbol bit set, one carrier disabled, and a write in the core cycle
  of a set header (bits 3:0 follow the header's latch, bits 7:4 their copy
  edge);
- each reset alone with a chain muted: the copy is cleared by the core reset
  and loaded again 29.4 ns after its release, is kept through an fh reset,
  and takes 0 49.4 ns after a ring reset's release;
- a write while the egress region's gate is closed after 2 us without
  traffic, where the first word after the gate opens carries the new value;
- two writes 50 ns apart, the second held by the first transfer, with the
  copy edge 21.3 ns after its byte 3;
- read-back of ``MUTE`` bits 7:4 and of ``ID`` 0x5303.

It passes with 349 checks, and compares 2,034,216 east-port words with the
model on the way. The latest copy edge with no transfer in progress was 11.86
ns after byte 3 against a bound of 12.50 ns, and the last old sample left
22.71 ns after byte 3. Two planted designs in ``tests/cases/`` fail it (``make
immediate-mute-faults``): bits 7:4 latched with the set header like bits 3:0,
and a clear that never reaches the core copy. On release 2.1's RTL it does
not build, since the core copy does not exist there.

Further broken designs, written for the purpose in scratch copies of the
patched RTL, were run on the patched testbench: the immediate bits taken
straight from the ring register, the core copy cleared by a ring reset,
chain 3's bit stuck at 0, and the mute acting 5 core_clk cycles late each
failed it; the mute 1 or 3 cycles late passed it, since the specification's
bounds at the ports leave a window of 4 core_clk cycles. The immediate mute
bench caught a mute one cycle late at the writes whose copy edge falls on a
word.

The sign-off command's coverage and mutant checks ran on the patched copy
in runs r31 and r32, with the figures below. The uncovered branch is the
staging slot's implicit else of section 6. The draw put no mutant in the
immediate mute's logic. The four survivors are the four of release 2.0
(section 2): the slot sequencer's ``lanes_needed[1]`` stuck at 1, the
precoder FIFO's ``nonempty_q`` stuck at 1, and two faults of a reset
condition in the egress (``chain_egress.sv`` lines 54 and 118). The lane
shadow bit mutant of section 7 was drawn again and was proved equivalent this
time.

==================================  ======================  ========  ===========
Measure                             Figure                  Bar       Result
==================================  ======================  ========  ===========
RTL lines                           882 of 882, 100%        90%       pass
RTL branches                        342 of 343, 99.7%       90%       pass
Mutants over all modules            28 of 30, 93.3%, one    85%       pass
                                    proved equivalent
Mutants in control logic            18 of 20, 90%           70%       pass
==================================  ======================  ========  ===========

No functional path of the change is hidden behind a timing exception.
``make immediate-excepted-paths`` takes each exception of the functional
mode in a timer session of its own on the change's layout and lists every
path through its spare cells that the exception matches. Each must be a
reset pin's path, a scan port's path or the listed ring_clk to core_clk
crossing from a transfer flop to its core copy flop. In run r34 the
crossing matched exactly the four transfer paths, core_rst_n and ring_rst_n
matched the reset paths of the copy and of ``MUTE`` bits 7:4, and nothing
else matched. A false path through chain 0's mute buffer, planted in
``tests/cases/``, fails it. ``make excepted-endpoints`` lists the endpoints
of every exception of a mode and holds each count to the sign-off command's
record of the same layout; the 56 endpoints that release 2.2 adds to release
2.1's are the D pins of the core copy and of ``MUTE`` bits 7:4 under those
exceptions (record r34).

Known limits of these checks:

- The testbench cannot tell whether a transfer is in progress, so it allows
  the later bound for 10 ring_clk cycles after any write to the node, 18
  after two in a row and 26 after a reset's release. Its short windows saw
  only the new value, so the old value inside a window was seen only after
  writes during a transfer and after a ring reset.
- The immediate mute bench uses one seed and one set of clock phases at
  626.00 ps, back-to-back writes for the transfer in progress, and one reset
  length mid-symbol. It does not write during a reset, reset the ring during
  a transfer or check beam commands and strobes, and it infers the closed
  gate from 2 us of idle time. To move writes in steps finer than a cycle it
  stretches one ring_clk low phase before some writes.
- The header's latch cycle is not probed; the bench finds which bits 3:0 a
  symbol took by search, to about 0.9 ns.

9. Release 2.3
==============

Release 2.3's RTL, testbench, model and ring frame bench are release 2.2's
patched files, written into the tree, so every bench of release 2.2 runs on
them unchanged. The RTL benches run core_clk at the design's 626.00 ps,
taken from the design's configuration: the testbench in the simulator, the
region and memory gate benches, the four-state reset check and the MUTE reset
bench, where they ran at release 2.0's 678.17 ps up to release 2.2. The
region checker works its fh bounds out from the two periods (section 1.1).
The four MUTE reset faults were written again on the folded RTL, each still
making its fault on bits 3:0, and all four are caught.

The credit loop run fails below 710 million subcarriers per second, the rate
that the interface specification, section 4.1, promises at a loop of 16
fh_clk cycles; it failed only below 700 up to release 2.2. At 16 cycles it
measures 776.52. ``make credit-loop-case`` runs it with a loop of 19 cycles,
which gives 692.79 and fails. No whole-cycle loop lands between 700 and 710
at this clock (18 cycles give 718.92), so no run shows a design that the old
bar passed and the new one fails.

The scan shift simulation shifts through the 16 chains with the 286
synchronizer flops in them, and with ``fh_rst_n`` held low it fails on
chain 14, which holds the fh reset synchronizer (``make scan-sim-cases``).
The floorplan check's synchronizer items fail on two chain listings in
``tests/cases/``: a chain that ends on a first stage, and a reset
synchronizer flop left plain. Equivalence proves the final netlist against
the RTL directly, with no register map.

The slower grade's own timing is held to the routed check on register paths
alone, since the port budgets' reference registers depend on the corners
that a session has loaded (run r39). A routed figure moved by 1 ps fails it
(``make grade-cases``).

The sign-off command's coverage and mutant checks ran on release 2.3's RTL in
run r40. The draw and its survivors are those of release 2.2 (section 8).

==================================  ======================  ========  ===========
Measure                             Figure                  Bar       Result
==================================  ======================  ========  ===========
RTL lines                           882 of 882, 100%        90%       pass
RTL branches                        342 of 343, 99.7%       90%       pass
Mutants over all modules            28 of 30, 93.3%, one    85%       pass
                                    proved equivalent
Mutants in control logic            18 of 20, 90%           70%       pass
==================================  ======================  ========  ===========

The whole sign-off of the neutral metal-only trial on release 2.3's layout
gave SIGNOFF PASS (run r43). Not run on release 2.3: the throughput of the
locked bench at 678.17 ps. No run checks that a capture cycle pulses the
clock of one domain only.
