.. ============================================================================
.. r05_signoff_pass.rst
.. Whole sign-off run with every check passed
.. ============================================================================

=============================================
r05: whole sign-off with every check passed
=============================================

1. Run
======

The whole sign-off ran on the layout of r03 (commit 72eefc0) with the
configuration of commit cdb9713, which adds the unread-input and crossing
entries and the pad array of r04 (``signoff run signoff/smap.toml --record``,
about 20 minutes, one run alone on the machine). The verdict was::

    SIGNOFF PASS smap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``excerpts/signoff_r05.txt`` holds every verdict line, and ``signoff.csv`` the
recorded figures.

2. Figures
==========

The main figures of the run are these.

==================================  ==================  ==================
Figure                              Target              r05
==================================  ==================  ==================
Setup slack, every mode and corner  0 or more           +14.6 ps (func SS)
Hold slack, every mode and corner   0 or more           +5.4 ps (func FF)
Static IR drop, VDD / VSS           3% or less          2.64% / 2.58%
Power on the workload               none                226.2 mW
Throughput ``msc_per_s``            710 or more         737.31
Gate-level runs                     all                 24 of 24
==================================  ==================  ==================

The project's own checks passed on the same layout (trunk reports at SS and FF,
scan shift simulation, equivalence with the RTL, routed slack, floorplan, SLVT
and view checks), and ``make ci`` passed all 19 of its steps from an empty build
in a fresh clone of commit ed75889, which has the same flow inputs. A
``make signoff`` in one piece from a clean checkout has not been run; its parts
have, as stated here.

3. What remains an estimate
===========================

Every timing and drop figure rests on the typical-only views of the SRAM
macros, derated by 10%. The drop assumes the chip grid's pads at the sites of
the integration notes. The crossing check takes the two reset entries of scheme
``other`` on their reason alone.
