.. ============================================================================
.. README.rst
.. Table of the implementation runs of smap
.. ============================================================================

===========
Run records
===========

Each run below decided something. Its record gives the reports' lines, the
cause, the fix that followed and the figures before and after. Timing is at the
SS corner in the functional mode. Placement figures use ideal clocks and
estimated wires, and all timing rests on the typical-only SRAM views, so every
slack here is an estimate.

The table lists every run of the flow at full size.

=====  ==========  ============  ========  ========  =========  ========  =====  ===============  =================================
Run    Commit      Stage         WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)       Record
=====  ==========  ============  ========  ========  =========  ========  =====  ===============  =================================
r01    b233de0     placement     +33.9     0         -7 [#]_    n/a       n/a    20,689 [#]_      ``r01_trial_placement.rst``
=====  ==========  ============  ========  ========  =========  ========  =====  ===============  =================================

.. [#] Before the clock tree; eight hold buffers were inserted at placement and
   hold is repaired after the tree.
.. [#] Standard cells and macros in a core of 213.354 x 142.290 um (69.2%
   utilization after placement).
