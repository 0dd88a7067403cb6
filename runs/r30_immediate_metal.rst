.. ============================================================================
.. r30_immediate_metal.rst
.. Release 2.2's immediate mute made in metal on release 2.1
.. ============================================================================

==================================================
r30: the immediate chain mute in metal, first look
==================================================

1. Run
======

Run r30 rebuilt release 2.1's layout in an empty build folder from the flow
inputs of commit 4c6b775 (unchanged at 9171d7a), made release 2.2's immediate
chain mute on it with the edit list ``flow/metal_edits/immediate.txt``
(specification, section 14.13), and ran the change's sign-off, its
equivalence and its checks in the patched copy. It is a working run. The
layout that it made is the one that the record run builds again.

The rebuilt base agrees with run r28 in every figure that both give: 70,605
cells after synthesis (70,585 without the 20 macros, the sign-off command's
``synth_cells``), routed setup +6.6 ps and hold +6.9 ps by the stage's own
timer, and setup +12.0 ps and hold +6.4 ps by the sign-off command. r28's
build folder is gone, so the files cannot be compared byte for byte with it.
The sums of this rebuild's synthesized netlist, placed DEF and final DEF are
recorded in ``eco/base_2.1.sha256`` (``make base-sums``), and ``make
base-check`` holds every later rebuild to them.

2. Metal-only stage
===================

The stage passed at its first run. The table gives its report on release
2.1's final routed database.

======================================  ==========  ==========
Stage figure                            Release     Release
                                        2.1 base    2.2 change
======================================  ==========  ==========
Edits                                   n/a         217
Cells added, removed, resized, moved    n/a         0, 0, 0, 0
Nets routed again                       n/a         89
Flops out of their chains               n/a         12
Router violations                       0           0
Stage run time                          n/a         25 s
Block setup, SS (stage's timer)         +6.6 ps     +6.6 ps
Block hold, FF (stage's timer)          +6.9 ps     +6.9 ps
Least setup through a touched pin, SS   n/a         +161.7 ps
Least hold through a touched pin, FF    n/a         +9.5 ps
======================================  ==========  ==========

The least setup slack through a touched pin is the core copy's load term
(``u_ring_node._335_`` into the OAI gates of g04 and g07), a path of the
base that the change loads with four more pins. The least hold is on a
spliced scan input in shift mode (``spare_g07_sdfh_0/SI``, which now takes
g07's last flop); on the functional paths of the change it is +24.3 ps, the
write data of ``ring_in`` bit 7 into the ring register. ``make
immediate-paths`` gives the nets of the change. The copy's wires are the
longest:

==============================  ========  ========  ==========  =========
Net (driver)                    Wire      Slew, SS  Setup, SS   Hold, FF
==============================  ========  ========  ==========  =========
copy bit 0 (g04 flop to g21)    62.3 um   120.3 ps  +233.0 ps   +43.7 ps
copy bit 0, g21 buffer to g34   56.8 um   64.6 ps   +233.0 ps   +94.2 ps
copy bit 1 (g04 flop to g21)    65.3 um   127.5 ps  +273.8 ps   +46.2 ps
copy bit 2 (g04 flop to g21)    60.3 um   108.7 ps  +277.5 ps   +54.3 ps
copy bit 3 (g04 flop to g04)    7.0 um    41.2 ps   +324.4 ps   +38.1 ps
keep of chain 0 (g34 AND)       9.8 um    27.6 ps   +233.0 ps   +88.4 ps
keep of chain 1 (g21 inverter)  21.1 um   43.0 ps   +273.8 ps   +79.5 ps
keep of chain 2 (g21 AND)       16.8 um   38.6 ps   +277.5 ps   +62.7 ps
keep of chain 3 (g04 AND)       16.9 um   36.3 ps   +249.8 ps   +55.3 ps
==============================  ========  ========  ==========  =========

The sample gates' inputs lost about 60 ps of setup slack against release
2.1 (+292.9 to +356.8 ps before, +233.0 to +306.0 ps after), within the
budget of the plan's review (row I3). The slowest net that the change joins
is the base's hold term of the core copies (``u_ring_node._193_``, 209.4 um,
230.3 ps of slew at SS), which the change loads with two more pins.

3. Equivalence
==============

Both jobs of ``make equiv-eco`` proved the designs equivalent: the patched
copy's synthesized netlist against the patched RTL in about 30 s, and the
final netlist, with the twelve spare flops under their registers' names,
against that netlist in about two minutes. Its bad case, MUTE bit 5's
read-back moved to ``ring_out`` bit 4, was not proved (exit 2). A direct
proof of the final netlist against the patched RTL, with the register map and
the patched synthesis's stages as hints, ended undecided when its search
used up its share of the budget at 2,626 s:

::

    diagnosis: 575 points rest on registers without partner and were not compared in full
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
    used up its share at 2626 s; no-proof no relation between the registers was found

So the two-job proof of release 1.3 stands for release 2.2, as the plan's
review (row I2) foresaw. Its limit is the map's: the map only guides the
second job's search for register pairs, so two registers swapped in it would
still give a proof, and the pairing itself rests on the sign-off command's
RTL check with its retimed entry.

4. First sign-off
=================

The change's sign-off ran before the testbench patch existed, so release
2.1's testbench met release 2.2's RTL:

::

    FAIL  bench        0 of 12 items passed, 411 s
    PASS  equiv        6 of 6 items passed, 488 s
    PASS  crossings    14 of 14 items passed, 556 s
    PASS  frozen       6 of 6 items passed, 574 s
    PASS  slack        39 of 39 items passed, 674 s
    FAIL  gatesim      0 of 24 items passed, 1628 s
            fail synth/test=workload,seed=1: ... ring_out 03, expected 02
    PASS  rtl          6 of 6 items passed, 1855 s
    SIGNOFF FAIL smap (not signed off): 22 passed; failed: bench, coverage,
      mutants, gatesim, power, ir, goals, record

Every failure is the ID read-back, 0x5303 against the expected 0x5302, and
those that need a passing workload (coverage, mutants, power, ir, goals).
Setup was +12.0 ps and hold +6.4 ps, release 2.1's, since the worst paths
are untouched. The crossing check took the four transfer bits as the listed
qualified crossing, the frozen check found the base layers unchanged apart
from the two revision ties, and the RTL check paired the three registers by
their retimed entry. With the testbench and model patch
(``eco/immediate/bench.patch``) the bench, power and drop checks were run
alone: 17 of 17 bench items, 149.48 mW, 796.11 Msc/s.

5. Checks in the patched copy
=============================

``make immediate-checks`` passed 19 of its 20 steps. The ring frame bench
failed: its register model still read ID 0x5302 (``RING FRAME FAIL ...
register 00 reads 5303 through the ring, expected 5302``), and it now takes
release 2.2's ID and MUTE width from ``eco/immediate/ring_frame.patch`` and
passes its 72 cases. The footprint step asked for a floorplan of the
change's own build folder, so it synthesized the copy over the renamed
netlist and made a new floorplan before it passed. It now reads the bump
sites of the base's floorplan, and the renamed netlist was made again.
