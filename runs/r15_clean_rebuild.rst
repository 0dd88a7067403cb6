.. ============================================================================
.. r15_clean_rebuild.rst
.. Clean rebuild and sign-off of release 1.1
.. ============================================================================

==================================================
r15: clean rebuild and sign-off of release 1.1
==================================================

1. Run
======

One ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
3591df0 with an empty build folder and an empty environment (``env -i`` with
``PATH``, a new ``HOME``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``), 55
minutes alone on the machine but for a ``make ci`` of the same flow in
another clone. The sign-off command gave SIGNOFF PASS (28 passed; record not
applicable, since this run writes it), and 19 of 19 own steps passed.
``signoff.csv`` holds its figures. ``excerpts/signoff_r15.txt`` holds the
verdict lines, ``excerpts/trunk_report_r15_ss.txt`` and
``excerpts/trunk_report_r15_ff.txt`` the routed trunk reports, and
``excerpts/worst_paths_r15.txt`` the ten worst paths of each mode.
``smap_final.png`` is this run's layout picture.

2. Changes since run r14
========================

=========================  ==========================================  ============================
Finding                    Cause                                       Fix
=========================  ==========================================  ============================
routed setup -22.7 ps at   the reset synchronizers' test bypass is     false paths from the reset
SS (r14)                   built glitch-free, with a consensus term    pins to the data pins in
                           that case analysis cannot close, so the     functional mode, proved by
                           timer saw ``core_rst_n`` reach the loader   ``make reset-bypass``
                           within one period of the pin, and the       (commits 3ecf089, 82e652d)
                           tree stage's repair stopped on it
model input hold 6.04 ps   the placement buffered input nets up to     each input's buffer moved
below the block's with     108 um from their pins (20 fF on a pin)     beside its pin and kept
the budgets' driver (CI                                                from placement on (commit
of a4e160a)                                                            aa79018)
model hold at              the model writer's timer reads one          the model check also times
``ring_in[0..1]`` 5.7 and  ``OA222x2`` 12 ps faster than OpenSTA       the block in the writer's
8.5 ps above the block's                                               timer (commits bcecee5,
                                                                       5bdcbc3)
=========================  ==========================================  ============================

3. Figures
==========

All timing and power rest on the typical-only SRAM views, so they are
estimates.

============================================  =========================  ==========================
Figure                                        Release 1.0 (r08)          Release 1.1 (r15)
============================================  =========================  ==========================
Setup slack, func SS (sign-off command)       +15.6 ps                   +34.6 ps
Hold slack, func FF (sign-off command)        +6.3 ps                    +5.9 ps
Routed setup / hold, router's extraction      n/a                        +27.8 / +6.0 ps
Workload power, typical corner                226.36 mW                  140.05 mW
Macro / sequential / combinational / clock    171.54 / 25.28 / 18.73 /   86.48 / 24.71 / 19.39 /
                                              10.63 mW                   9.46 mW
Leakage in the workload figure                2.76 mW                    2.79 mW
Standard cell leakage, TT / SS                n/a                        0.206 / 1.590 mW
Insertion delay, SS / FF, memory pins in      280.0 / 163.6 ps           298.9 / 174.3 ps
Skew, SS / FF, memory pins in                 25.7 / 18.6 ps             42.2 / 24.6 ps
                                              (registers only)
Memory pins against their port registers      n/a                        21.3 / 12.1 ps
Flops behind the six regional gates           95.2%                      95.2%
Static drop, worse rail                       2.64%                      1.39% (9.75 mV)
Cells after synthesis                         65,898                     66,714
Placed cells                                  78,582                     82,809
Standard cell and macro area                  21,267 um2                 21,654 um2
SLVT share after placement                    11.9%                      11.3%
Die area                                      31,131 um2                 31,131 um2
Throughput                                    737.31 Msc/s               737.31 Msc/s
Router and DRC violations                     0 and 0                    0 and 0
============================================  =========================  ==========================

The power by unit and class is the specification's table of section 9.1, from
``make power-table`` on this run: the macros fell by 85.06 mW and the ingress
staging slots' sequential power by 1.69 mW. The gate enable slacks of every
regional, memory and slot gate passed at SS and FF after the tree and after
routing. The view check passed; every model figure lay within 1.06 ps of the
block's with the budgets' driver, but for the conservative hold of
``ring_in[0]`` and ``ring_in[1]`` (at most +8.50 ps at SS), which equals the
model writer's own timing. ``make reset-bypass`` passed on the final netlist.
The sign-off command's RTL check rests 1,485 of 49,861 compare points on
20,000 random cycles, as its note says; ``make equiv`` proved the final
netlist equal to the RTL.

4. CI of the same flow
======================

``make ci`` in a second fresh clone, of commit 62a4652 (the flow of 3591df0
and a tool note), with an empty environment, passed 26 of 26 steps in 33
minutes. It built the same routed slack (+27.8 ps at SS).
