.. ============================================================================
.. r06_eco_stage.rst
.. ECO stage on the met route and on planted hold misses
.. ============================================================================

======================================
r06: ECO stage after routing
======================================

1. Run
======

The ECO stage of commit 22f94f4 reads the routed database, times both modes
at SS and FF on parasitics extracted with the platform's rules, repairs
whatever misses, routes the changed nets again and writes the final views.
It ran twice with ``make eco LAYOUT_THREADS=4``. The first run took the
routed layout of the current build (flow inputs of commit 7a93f7b). The
routing stage was run again there at four threads because its script
changed, and it gave the same DEF and database, byte for byte. The second
run took a scratch copy with planted hold misses.

2. Met route
============

The stage found nothing to repair, so it ran no repair command and no
routing. The table below gives the figures of ``build/smap/eco/eco.rpt``
in ps.

======  ======  ==========  =========  ==========  =========  ===========  ==========
Mode    Corner  WNS before  WNS after  TNS before  TNS after  Hold before  Hold after
======  ======  ==========  =========  ==========  =========  ===========  ==========
func    SS      +8.2        +8.2       0.0         0.0        +17.3        +17.3
func    FF      +229.1      +229.1     0.0         0.0        +5.5         +5.5
shift   SS      +4485.4     +4485.4    0.0         0.0        +17.3        +17.3
shift   FF      +4575.2     +4575.2    0.0         0.0        +5.5         +5.5
======  ======  ==========  =========  ==========  =========  ===========  ==========

The report closes with these lines::

    changed cells                     0
    nets routed again                 0
    router violations                 0

``eco/smap.odb`` has the sha256 sum of ``route/smap.odb``, and
``final/smap.def`` that of ``route/smap.def``. ``final/smap.v`` is the
netlist that the routing stage wrote before the change. The log shows one
extraction and no repair, placement or routing command, and the stage took
14 to 20 s.

The GDS, picture, routed check, trunk reports, scan shift simulation,
equivalence check and hand-off views then ran on these final files and
passed. The trunk reports passed 16 of 16 checks at SS and at FF, the scan
shift simulation passed all 16 chains, the final netlist was proved equal to
the RTL and the view check passed 13 of 13 checks.

3. Planted hold misses
======================

A scratch copy of the project under ``build/scratch/hold30/`` held the
committed flow, hard links to the routed database of section 2 and
constraints whose hold uncertainty was 30 ps instead of 8 on ``core_clk``,
``fh_clk`` and ``ring_clk``. It ran ``make eco LAYOUT_THREADS=4 -o
build/smap/route/smap.odb``, so that the changed constraints did not rebuild
the earlier stages. No file of it is committed.

The hold repair of the functional mode found 16,013 endpoints under its
4 ps margin and inserted 16,745 buffers (+6.8% cell area). The repair of
shift mode then found 1,176 and inserted 2,928 (+1.0%). One round was
enough. The table below gives the figures of its ``eco.rpt`` in ps.

======  ======  ==========  =========  ==========  =========  ===========  ==========
Mode    Corner  WNS before  WNS after  TNS before  TNS after  Hold before  Hold after
======  ======  ==========  =========  ==========  =========  ===========  ==========
func    SS      +8.2        +7.9       0.0         0.0        -4.7         +33.9
func    FF      +229.1      +219.2     0.0         0.0        -16.5        +3.5
shift   SS      +4485.4     +4439.8    0.0         0.0        -4.7         +33.9
shift   FF      +4575.2     +4549.5    0.0         0.0        -16.5        +3.5
======  ======  ==========  =========  ==========  =========  ===========  ==========

The changes are counted in the table below.

===========================  ===========
Figure                       Scratch run
===========================  ===========
Changed cells                19,955
Resized                      282
Inserted                     19,673
Moved                        2,070
Nets routed again            40,711
Router violations            0
Wall time of ``make eco``    50 s
Peak memory                  6.6 GB
===========================  ===========

The incremental route left no violation, and every limit stayed met. The
sign-off command then judged the scratch layout with ``--only
slack,electrical -j 2`` (10 minutes)::

    PASS  electrical   13 of 13 items passed, 585 s
    PASS  slack        42 of 42 items passed, 588 s
    figures: period_ns=0.67817 setup_slack_ns=0.005154 hold_slack_ns=0.002379

4. Hold margin
==============

The first scratch run repaired hold to 0 ps. After the route, three
endpoints of ``u_ingress_unpack.beat_q`` on ``fh_clk`` missed by up to
0.4 ps (hold TNS -0.8 ps), because the routed wires of the new buffers came
out faster than their estimates. The stage failed, as it should::

    FAIL  route_slack_ff_min         -0.4 ps
    FAIL  route_slack_shift_ff_min   -0.4 ps
    Error: eco.tcl, 342 eco: routed check failed on build/smap/eco/timing.rpt

With up to three rounds of repair and routing, hold closed at 0.0 ps, but
the second and third rounds inserted 1,772 and 935 more buffers for five
and one endpoints (18,103 changed cells, 89 s). A margin of 1 ps met hold
in one round with 16,067 changed cells (42 s, +1.0 ps at FF), but the
sign-off command failed it::

    fail hold/func/FF: -0.001761 ns (at least 0), u_ingress_unpack.write_data_q[304]$_DFF_P_/QN to g_stream[4].u_layer_buffer.u_ram.u_macro/wdata_in[48]; 2 of 32693 endpoints miss, by 0.001911 ns in all

The layout tool gave that path +1.0 ps. Its data path, through two new
hold buffers, came out 2.0 ps faster in the sign-off timing, mostly at the
flop's output, where the sign-off extraction put 10.4 fF against the layout
tool's 10.9 fF. The capture clock came out 0.9 ps later. The stage therefore
repairs hold to 4 ps, which the sign-off command passed at the cost of 3,888
more changed cells.

5. What was not checked
=======================

The scratch layout went through none of the final views, the equivalence
check, the scan shift simulation or the sign-off checks other than slack
and electrical. Neither run exercised the setup, slew, capacitance or fanout
repairs, the hand edit file, or the routing of nets left by a removed
buffer. All slack here rests on the typical-only SRAM views and is
therefore an estimate.
