.. ============================================================================
.. r11_lane_bank_gates.rst
.. Clock gates for the lanes' register banks, tried and withdrawn
.. ============================================================================

=====================================================
r11: lane register bank gates, tried and withdrawn
=====================================================

1. Run
======

Commit d83ab73 put the four rarely loaded register banks of each lane
(``record_q``, ``shadow_q``, ``active_q`` and ``read_q``, 2,816 flip-flops)
behind clock gates of their own, for an expected 4 mW. The bench runs passed.
The flow was run to the clock tree stage four times with different ways of
hanging the 32 bank gates, and each tree was read with the trunk report on
estimated wires. No run went on to routing.

2. Results
==========

A bank gate and its tree take about 120 ps (the tree builder gave the bank
trees 82 to 96 ps), nearly the 130 ps of a region's own tree. The table gives
each attempt at SS.

==========================================  ==============  =============  ==========
Bank gates hung on                          Lane register   Skew, target   Worst setup
                                            latency (ps)    60 ps          after tree
==========================================  ==============  =============  ==========
One tree builder call with the bank nets    392 to 485      236.8 ps       -167.5 ps
Nets up the tree (to the regional gate)     273 to 458      210.8 ps       -104.7 ps
Nets up the tree, below the regional gate   267 to 343      95.7 ps        -70.2 ps
A buffer beside each regional gate          274 to 326      78.2 ps        -74.5 ps
==========================================  ==============  =============  ==========

In the first row the tree builder gave every net of the call one latency
target, so the region trees were built to the bank trees' depth. In the second,
the bank gates' wires on the regional gate's net slowed the whole region by up
to 170 ps. The last attempt came nearest, with the bank registers 30 to 40 ps
after their region's leaves and 80 ps after the ungated tree. A fifth attempt,
the bank gates and the lane groups' regional gates as the strongest ICG on
the regional gate's net, failed legalization beside the gates.

3. Decision
===========

The lane banks stay on their regional clocks (commit ec448d6). The 18
staging slots of the ingress, on fh_clk with no skew target, were gated
instead (specification, section 7.7).
