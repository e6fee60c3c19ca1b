M7 straps between reserved tracks
=================================

The grid needs M7 straps between the M6 straps and the M8 supply pins, while every fourth M7
track carries a routing obstruction for the SoC. The floorplan and grid
(``flow/floorplan.tcl``, ``flow/pdn.tcl``) were built and checked with ``check_power_grid`` and the
report of ``flow/rules.tcl``.

First try
---------

A 0.096 um strap centred between two reserved tracks was refused outright::

   [ERROR PDN-0114] Width (0.0960 um) specified for layer M7 in not a valid width,
   must be 0.0320, 0.1600, 0.2880, 0.4160, 0.5440.

The next legal width, 0.16 um, needs 0.072 um of spacing on each side (the M7 spacing table for
wires wider than 0.033 um). The gap between the edges of two reserved tracks is
0.256 - 0.032 = 0.224 um, and 0.16 + 2 x 0.072 = 0.304 um does not fit.

Second try
----------

Minimum-width straps (0.032 um) on the first and third track after a reserved one, VDD and VSS
0.128 um apart, left a channel that pdngen could not mend::

   [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (224.6400, 149.0490) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Shifting the offset showed the cause. pdngen drops a strap that comes closer than the wide-wire
spacing to an obstruction, so a strap one track from a reserved track (0.032 um apart) is
removed, and without M7 the M6 straps reach nothing above them. The same runs showed that the
stripe offset is measured to the first strap's centre from the core's west edge, and that the first
strap is VSS.

Fix
---

Each strap sits on the middle track between two reserved tracks (0.080 um from each), and VDD
and VSS sit in neighbouring gaps (``-width 0.032 -spacing 0.224 -pitch 10.24 -offset 0.288``).

.. list-table::
   :header-rows: 1

   * - Try
     - pdngen
     - check_power_grid
     - reserved_track_shapes
   * - 0.096 um strap
     - PDN-0114
     - not run
     - not run
   * - 0.032 um, tracks 1 and 3 of a gap
     - PDN-0179
     - not run
     - not run
   * - 0.032 um, middle track, alternate gaps
     - clean
     - VDD and VSS connected
     - 0

Each M7 strap is one via wide at its M6 and M8 crossings. The drop through them is not measured
yet; the sign-off drop check on the routed database will show whether M7 needs more straps.
