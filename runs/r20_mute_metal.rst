.. ============================================================================
.. r20_mute_metal.rst
.. Release 1.3's chain mute made in metal on release 1.2
.. ============================================================================

==============================================
r20: the chain mute in metal, first sign-offs
==============================================

1. Run
======

Run r20 made the chain mute of release 1.3 (specification, section 14.11) as a
metal-only change on release 1.2's final routed database, and signed off the
result twice in a working build. The base was built from the flow of commit
545f16f, whose stage stamps record inputs by their path inside the build
folder. Its synthesized netlist, final DEF, netlist and parasitics are equal
byte for byte to those of run r17 (commit ce883ac), and ``make final`` named
three ways (``build``, its absolute path through the link, and the cache
folder behind the link) ran no stage again.

The edit list ``flow/metal_edits/mute.txt`` builds the change from 28 spare
flops and 86 spare gates. The stage refused its first run: a flop that leaves
its chain joins its group's flop tie net, which is kept, and ODB-0373 stopped
the connection. The stage now lifts the kept flag of the net that a pin joins,
and writes the start's chain list again without the flops taken out. The next
run passed.

======================================  ==========  ==========
Stage figure                            Release     Release
                                        1.2 base    1.3 change
======================================  ==========  ==========
Edits                                   n/a         493
Cells added, removed, resized, moved    n/a         0, 0, 0, 0
Nets routed again                       n/a         190
Flops out of their chains               n/a         28
Router violations                       0           0
Stage run time                          n/a         20 to 23 s
Block setup, SS (stage's timer)         +10.3 ps    +10.3 ps
Block hold, FF (stage's timer)          +6.3 ps     +6.3 ps
Least setup through a touched pin, SS   n/a         +94.7 ps
Least hold through a touched pin, FF    n/a         +12.2 ps
======================================  ==========  ==========

The least setup slack is that of the head token's select for chain 3, whose
gates lie in group g22, 50 um west of the loader, and whose output runs to the
tracker's register in g40. The least hold is on a spliced scan input in shift
mode; on the functional paths of the change it is +46.2 ps.

2. First sign-off
=================

The first sign-off (``--only logic,timing,layout,decks``) failed on three
points:

::

    FAIL  equiv        5 of 6 items passed, 754 s
            fail registers: 256 of 15860 registers' next states differ from the synthesised netlist
            note: 20 registers of the synthesised netlist have no partner: u_beam_tracker.mute_q[0], ...
    FAIL  rtl          5 of 6 items passed, 850 s
    ERROR power        0 of 1 items passed, 448 s
            error run: the workload ... fails on the final netlist: ... ring_out 02, expected 01

The power and drop runs used release 1.2's bench, which expects ``ID``
0x5301; the result reads 0x5302. The equivalence checks pair registers by name
or by their behaviour in random runs. The 8 ring_clk registers of the change
were paired; the 20 on core_clk have no reset and are loaded only by a
transfer, a set header or a symbol start, and were not. The sign-off command
can be given no register map. The synthesized copy therefore takes the spare
flops' names by the map ``eco/mute/registers.txt``, and the RTL check lists
the 20 under ``[[retimed]]``, with that reason.

With the names paired, equivalence found 4 registers that differ, the core
copy ``cfg_mute``: the RTL loaded it at every capture, and the edit list had
built it on the existing net that captures outside a core reset. The RTL now
loads it only outside a core reset, which the plan's reset rule allows. A
rerun of equivalence alone then passed in 47 s, and the RTL check alone
passed in 652 s.

The frozen figures gave 2 cells added and 2 removed, with the placement and
base layers unchanged. Revision bits 0 and 1 had been moved to their spare
partner ties, which left the two instanced ties with no connection and gave
the partners their first. The sign-off command's netlist figures count those as
removed and added. Bits 0 and 1 now exchange tie nets instead, and every tie
keeps a load.

3. Second sign-off
==================

With the patched bench, the register map and both fixes, the whole sign-off
of ``signoff/smap_mute.toml`` passed every check but the record:

::

    PASS  frozen       6 of 6 items passed, 302 s
    PASS  equiv        6 of 6 items passed, 261 s
    PASS  rtl          7 of 7 items passed, 908 s
    PASS  goals        7 of 7 items passed, 0 s
    FAIL  record       16 of 18 items passed, 0 s
            fail excepted_endpoints: 64495, recorded as 64415 (within 0.02)
            fail exceptions: 24, recorded as 20 (within 0.02)
    SIGNOFF FAIL smap (not signed off): 29 passed; failed: record

The record still holds release 1.2's figures; the change's four crossing
bounds by spare name are the new exceptions. The release run renews the
record (run r21).

======================================  ===============  ===============
Sign-off figure                         Release 1.2      Release 1.3
                                        (r17)            (r20)
======================================  ===============  ===============
Setup slack, func SS                    +13.6 ps         +13.6 ps
Hold slack, func FF                     +6.3 ps          +6.3 ps
Workload power, typical corner          139.33 mW        139.23 mW
Static drop, worse rail                 1.39%            1.39%
Placed cells                            83,405           83,405
Cells added, removed, resized, moved    n/a              0, 0, 0, 0
Nets routed again                       n/a              193
Synthesized cells                       66,361           66,654
Throughput                              737.31 Msc/s     737.31 Msc/s
======================================  ===============  ===============

The mutant draw held no mutant of the new logic, nor did two more draws
(``--seed 2`` and ``--seed 3``). The hand-made faults of the patched bench
cover it (verification report, section 5).

4. Own checks on the result
===========================

``make mute-checks`` ran the project's checks from the patched copy with the
release's layout folder as their build. Two of them showed faults of the
checks' own set-up:

- The project's equivalence proof against the patched RTL followed the
  patched copy's synthesis stages, while the final netlist keeps release
  1.2's synthesis; it had not ended after 30 minutes (release 1.2: 15 s), with
  the new registers under their RTL names or not. ``make equiv-eco`` now
  proves the patched copy's synthesized netlist against the RTL, then the
  final netlist against that netlist gate for gate; both jobs passed in under
  two minutes together. Its bad case, MUTE bit 1's read-back moved onto
  ``ring_out`` bit 0, is not proved: the job finds no relation between the
  registers and ends with exit 2, in about 500 s with its full budget.
- The checks named the base's stage databases old with make's ``-o``, which
  does not pass to inner makes. The view check's inner make rebuilt the whole
  flow from the patched RTL in the layout folder and wrote its own final files
  over the change's. ``FINAL_GIVEN=1`` now takes the final files as given in
  every inner make. The layout folder was made again, and the checks' figures
  come from the release run (run r21), which repeats them from a fresh clone.

5. Not checked
==============

The mutant draws reached none of the new logic. The hold of the re-clocked
flops was timed by the stage and by the sign-off command at FF, and not
measured on silicon-like corners beyond them. Power and drop rest on the
typical-only SRAM views and are estimates.
