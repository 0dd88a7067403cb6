.. ============================================================================
.. r04_crossings_drop.rst
.. Crossing entries, unread inputs and the drop at the bumps
.. ============================================================================

===========================================================
r04: crossing entries, unread inputs and the drop at bumps
===========================================================

1. Run
======

The layout of r03 was checked again after the configuration changes of
commits ed75889 and 37031fd, with ``signoff run --only
structure,crossings,power,ir`` in two steps. The layout itself did not change.

2. Structure and crossings
==========================

With the reserved beat bits listed and every crossing entered, both checks
passed::

    PASS  structure    7 of 7 items passed, 53 s
    PASS  crossings    13 of 13 items passed, 112 s
            note: listed with a reason, and not verified: other/core_rst_n, other/core_rst_n#2

The two entries of scheme ``other`` are the reset assertion through each
synchronizer's clear in the functional mode and the reset bypass in the shift
mode. The crossing check does not verify them, and the bench's reset runs are
their only test.

3. Static drop
==============

Fed at a bump array of 43.2 um pitch with one point a bump, the drop missed the
specification's 3% on both rails::

    fail drop/VDD: 3.902 % (at most 3), 27.3 mV at g_stream[7].u_layer_buffer.u_ram.u_macro (44.258, 19.68)
    fail drop/VSS: 7.0257 % (at most 3), 49.2 mV at g_stream[0].u_layer_buffer.u_ram.u_macro (5.26, 124.848)

The worst points lie at the layer buffers of the west column, where the first
bump column was 16 to 20 um away across the thin M9 straps, and a single point
a bump crowds the current into one via stack. The integration notes now give
16 um pads every third strap pair (32.4 um pitch, 34 sites per net), each taken
as three points along its strap. The drop then passed::

    PASS  ir           2 of 2 items passed, 501 s
    2.6434 % (at most 3), 18.5 mV at g_stream[7].u_layer_buffer.u_ram.u_macro (44.258, 19.68)
    2.5823 % (at most 3), 18.1 mV at g_chain[0].u_egress.u_fifo_ram.u_macro (192.64, 124.848)

=============  ==================  ==================  ==================
Rail           Target              43.2 um points      32.4 um pads
=============  ==================  ==================  ==================
VDD            3% or less          3.90%               2.64%
VSS            3% or less          7.03%               2.58%
=============  ==================  ==================  ==================

The drop rests on the workload's power of 226.2 mW, of which the macros' typical
Liberty views give 171.5 mW, so it is an estimate.
