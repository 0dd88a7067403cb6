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

All twelve runs pass in the sign-off bench check (Verilator, 4.8 s of
simulation in total) and in the simulator, and repeat exactly per seed. The
workload run gives ``msc_per_s`` 737.31 against 710.

2. Coverage and mutants
=======================

The runs together cover 838 of 840 RTL lines (99.8%) and 327 of 328 branches
(99.7%), measured by the sign-off coverage check before the exclusion below.
The one branch not reached is the ``default`` of the lane's write state
machine, whose three unused codes cannot occur after reset, and it is excluded
with that reason.

The sign-off mutant check caught 27 of 30 mutants over all modules (90%, bar
85%) and 18 of 20 in control logic (90%, bar 70%). The five survivors of the
two draws are listed below with the reason no test at the ports can reach them.
Each one is a weakness of the bench that stays open.

==========================================  ======================================================
Survivor                                    Why no port test shows it
==========================================  ======================================================
``slot_sequencer`` lanes of carrier 1       a disabled carrier's lanes are woken for every slot,
always woken                                which costs power only, since their results are zeroed
``precoder_fifo`` non-empty flag stuck      it feeds only the R5 wake term, so R5 stays open, and
at 1                                        no latency from ingress to egress is specified
chain 1 output FIFO read clock inverted     with at most two words and one word every four cycles a
                                            falling-edge read returns the same word in time; it is
                                            a timing fault that zero-delay simulation cannot see
chain 3 pair gap counter reset inverted     words arrive at least four cycles apart, so the gap
                                            counter never holds back a read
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
``check-floorplan``    utilization, keep-out, pin sides, macro     a DEF with an output FIFO macro moved
                       orientation and bands, routing layers,      into the keep-out, and an unreadable DEF
                       supply pins, scan flops
``check-slvt``         SLVT share of the placed instances          an unreadable DEF
``make model``         the precoder set protocol (Murphi)          planted faults in scratch copies
                                                                   (protocol model document)
RTL assertions         fixed latency of 9 cycles, FIFO depth,      copies with broken timing (unit benches)
                       loader and sequencer invariants
=====================  ==========================================  ==========================================

4. Layout checks
================

On the routed layout of run r03, the scan shift simulation passed all 16
chains, the trunk report passed its 16 checks at SS and at FF, the final
netlist was proved equal to the RTL, and the whole sign-off of run r05 gave
SIGNOFF PASS, with all twelve bench runs passing on the synthesized and the
final netlist from three random starts and from all ones. The scan shift
simulation was seen to fail on netlists with swapped, cut and wrongly inverted
chains, the trunk report on the placed design without a tree, and the routed
slack check on ``tests/cases/route_timing_negative.rpt``.

The view check of run r05 passed, with both hand-off SDCs giving the routed
block's worst slack in a fresh OpenSTA session and every model figure within
0.6 ps of the block's. Its constraint part failed four of its checks on
``tests/cases/smap_func_unmatched.sdc``
(``make check-sdc MODE=func HANDOFF_SDC=tests/cases/smap_func_unmatched.sdc``),
and its model part four groups on ``tests/cases/port_timing_ss_shifted.txt``
(``make check-model CORNER=ss PORT_TABLE=tests/cases/port_timing_ss_shifted.txt``)
and every output group on the models as the layout tool writes them, whose
clock-to-output arcs lack the derates.

The bench does not exercise scan capture, nor ``scan_en`` and ``test_mode``
beyond the reset bypass, and no test measures when a clock region opens or
closes. The scan shift simulation checks each chain's length, parity and
continuity, not the order of its flops.
