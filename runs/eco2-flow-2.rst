.. =============================================================================
.. eco2-flow-2.rst - lock point change and repair of its routing
.. =============================================================================

==================
Run eco2-flow-2
==================

1. Change
=========

The second revision of release 1.1 adds the lock point of the
specification, section 20.1, to ``eco/rtl2.patch`` (design review, findings
F1 and G1). The ECO stage ran again on release 1.0's ECO'd partition at
four threads. Its comparison found 139 changed endpoints, 44 more than the
first revision (the head of each lane, which the start at the partner's
delay sets), and 32 new registers::

    cone cells to copy: 1224, new registers: 32
    copied cells: 1256, from spares: 7, new cells: 1249
    removed cells: 618, removed nets: 618, renamed registers: 0
    after    slow   max  wns    -48.1  tns    -358.7  failing 14

The stage also resized one base inverter during its own repair and
legalised it into another row (``g_lane[3].u_lane.u_eb_read._3109_``,
INVx1 at 45.36 39.42 MX to INVx2 at 46.062 39.15 R0), which the
``[frozen]`` placement check of the 6_change database reports.

2. Why the first repair round stopped short
===========================================

The repair round of ``eco2-flow-1`` left -70.8 ps. Two causes were found on
the 6_change database of that run:

* The copied cones take inputs from base nets of the cap logic. An OR3x1 of
  lane 1's EB read went from 2 loads in release 1.0 to 9, and the inverter
  behind it from 6 to 12. The base cells may not be widened in place, so
  the resizer could not repair those drivers.
* The global route's estimates read the cap paths about 200 ps faster than
  the extraction of the routed wires. On the same database the worst
  ``cap_q`` endpoint stood at -100.4 ps extracted and at +117.7 ps on the
  global route, so repair on the estimates found no violation.

A probe that put the added loads of each base net on a critical path behind
a buffer of their own took the extracted slack of that database from
-100.4 to -7.0 ps. Swapping the LVT cells of the worst paths to SLVT of the
same size on the extraction then gave +11.2 ps (34 cells, hold at FF from
12.4 to 10.7 ps).

3. Repair round
===============

``flow/rtmr_port/eco_repair.tcl`` now reads the base database beside the
changed one, and in this order:

* puts the added loads of every base net on a path below 30 ps of setup
  slack, or whose driver's slew is near its limit, behind a buffer (40
  nets),
* sets every base cell back to its base place and orientation and keeps a
  wider master only where its row has room (2 cells kept wider, 0 sized
  back), and legalises the new cells and those of the change that overlap
  a restored base cell, with every other cell locked,
* repairs setup and hold on the global route and routes the touched nets
  again in detail,
* writes the database before it extracts the routing.

``flow/rtmr_port/eco_swap.tcl`` then reads that database with the
extraction and swaps the LVT cells of every path below 5 ps of slack, and
the driver of every pin above the slew limit, to SLVT of the same size,
which keeps footprints, pins and wires. No extraction runs in that session.

The results are compared below, at SS for setup and FF for hold, on the
extracted routing.

============================  ==================  ==================
Figure                        eco2-flow-1         eco2-flow-2
============================  ==================  ==================
Setup after the change        -100.4 ps           -48.1 ps
Setup after the repair        -70.8 ps            SETUP_FINAL
Hold after the repair         +10.1 ps            HOLD_FINAL
Slew over 0.32 ns             7 pins              SLEW_FINAL
Base cells moved              1 (0.054 um)        0
Routing violations            0                   0
============================  ==================  ==================

4. Attempts that failed
=======================

Three full rounds of this run were discarded:

* The first let every cell of the change move in legalisation and swapped
  threshold voltages after the extraction in the same session. The sign-off
  command's routing and DRC checks then failed (12,964 minimum-area and
  3,470 corner-spacing violations, V1.M2.EN.2 at 12,395 places) with the
  note "no wire has a patch: extract_parasitics drops them, so write the
  database and the DEF before it", and 33,402 nets read as rerouted. The
  router's own count was 0.
* That round also left six input pins on ``eb_start[2]`` (the EB_START
  field, broadcast to the four lanes) at 0.3215 ns. One SLVT swap of its
  driver cleared them, and the slew step was added for it.
* The second repeated the patch loss. The third locked the cells of the
  change again and still extracted before writing.

The database is now written before the extraction and the swaps run in a
session of their own.

5. Not covered
==============

The 32 new flip-flops are on no scan chain.
