.. ============================================================================
.. r02_first_route_signoff.rst
.. First routed layout and first whole sign-off run
.. ============================================================================

===================================================
r02: first routed layout and first whole sign-off
===================================================

1. Run
======

The flow ran from placement through scan stitching, the clock trunk and trees,
routing and the GDS merge (``make final``), with the flow files of commit
205e5e2 before its trunk cells were renamed. The whole sign-off then ran once
(``signoff run signoff/smap.toml``, about 40 minutes).

2. Routing
==========

The first detailed routes stalled between 1,100 and 2,400 violations, all on M4
at the pin edges of the register files of the output FIFO column and of the
carrier 1 layer buffer column. The supply stripes of these macros end 24 nm from
their pins, so a via dropped on or beside a pin broke spacing to them. Blocking
M4 inside the pin strip, a wider halo and aligned tracks did not hold. An M5
blockage along each register file's pin edge, so that every pin is reached on M4
first, left 12 violations, all macro to macro spacing where the carrier 1 layer
buffer column snapped to 10 nm from the coefficient memories. Placing that
column flush with the lane group edge cleared them::

    [INFO DRT-0199]   Number of violations = 5808.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The router's own timing after extraction was +7.7 ps setup at SS and +6.1 ps
hold at FF.

3. Sign-off
===========

Nineteen checks passed, among them slack (42 items), clocks, drc, lvs and
routing. Eight checks could not run, because three trunk buffers had the names
of their nets and the netlist reader stopped::

    ERROR rtl          0 of 1 items passed, 26 s
            error run: yosys exited with 1: .../layout/final.v:84783: ERROR: Cannot add
            cell `\core_clk_band_east' because a signal with the same name was already created

The same three nets lacked parasitics, and ``electrical`` found one port
without a buffer::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: ingress_valid

4. Fixes
========

The trunk cells now carry a ``_buf`` suffix, and placement buffers every
switching port (``buffer_ports``). Synthesis also writes its inner stages, which
the equivalence check reads as hints, since the first equivalence run ended
undecided after 2,626 s. Run r03 rebuilt everything from synthesis with these
changes.
