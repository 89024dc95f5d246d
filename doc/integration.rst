.. =============================================================================
.. integration.rst - Tenrec-RTMR notes for chip integration
.. =============================================================================

=============================
Tenrec-RTMR Integration Notes
=============================

1. Block
========

The block handed to chip integration is ``rtmr_top``, 389.664 x 155.52 um
in ASAP7, with the four placements of the partition ``rtmr_port`` inside
it. It connects to 16 PHY lanes, the core PLL, eight sideband lines and a
register ring that a board controller drives. The PLL and its filter sit
in the keep-out at the middle of the south edge. The ports are specified
in the interface specification, sections 1 and 2.

All coordinates below are in um from the die's lower left corner and are
taken from the top's floorplan stage. The figures of section 8 that come
from placed or globally routed databases are estimates.


2. Floorplan
============

The four partitions stand in one row, 4.32 um from the north and south die
edges, two on each side of a central column. The western pair is mirrored
about the vertical axis, so the inner long edge of every partition, which
carries the top link, ring, clocks, resets and scan, faces the column.
The placements are listed below.

==============  ===========  ===================  ==============  ======================
Instance        Orientation  x                    y               Inner edge at x
==============  ===========  ===================  ==============  ======================
``u_port0``     MY           0.024 to 73.464      4.32 to 151.2   73.464, facing east
``u_port1``     MY           83.832 to 157.272    4.32 to 151.2   157.272, facing east
``u_port2``     R0           232.416 to 305.856   4.32 to 151.2   232.416, facing west
``u_port3``     R0           316.224 to 389.664   4.32 to 151.2   316.224, facing west
==============  ===========  ===================  ==============  ======================

The other regions of the die are listed below.

=====================  ==============================  =============================================
Region                 Extent                          Content
=====================  ==============================  =============================================
Channels               73.464 to 83.832 and            none (10.368 um wide, no rows); top wires
                       305.856 to 316.224, between     cross on M6 and M7
                       the partitions
Column                 157.272 to 232.416              the top's own cells and both SRAMs
PLL keep-out           174.832 to 214.832, y 0 to 30   none (placement blockage, routing blockages
                                                       on every layer, no grid)
SRAMs                  ``fakeram7_256x32`` (R0) and    back to back above the keep-out,
                       ``fakeram_256x64`` (MY), x      y 36.72 to 78.72, pins facing outward
                       181.71 to 207.88
Lane margins           4.32 um above and below the     the lane pins' port buffers
                       partitions
=====================  ==============================  =============================================

The outer partitions reach the column over their neighbours. The longest
such crossing, from the inner edge of ``u_port0`` or ``u_port3`` to the
column, is 83.8 um of M6 and M7, because the partitions use only M1 to M5.


3. Pins and Sides
=================

Every signal pin of the top is on M5. The pins are placed as listed below.

===================================================  =====  =============================================
Pins                                                 Count  Position
===================================================  =====  =============================================
``pN_h0_*``, ``pN_h1_*``                             88     north die edge, each straight above the
                                                            partition pin that it feeds (x 8.0 to 65.4
                                                            for ``u_port0``)
``pN_d0_*``, ``pN_d1_*``                             88     south die edge, each straight below its
                                                            partition pin
``p0_sb*``, ``p1_sb*``                               8      column north edge, x 159.3 to 173.4
``scan_in[0:17]``, ``scan_out[0:17]``                36     column north edge, x 173.5 to 187.7
``ring_*``, ``core_rst_n``, ``scan_en``,             28     column north edge, x 187.7 to 201.9
``scan_in[36:38]``, ``scan_out[36:38]``
``scan_in[18:35]``, ``scan_out[18:35]``              36     column north edge, x 202.0 to 216.2
``p2_sb*``, ``p3_sb*``                               8      column north edge, x 216.2 to 230.4
``core_clk``                                         1      (194.844, 30.3), on the keep-out's north side
===================================================  =====  =============================================

The lane pin counts are per partition, and the other counts are for the
whole block. The partition's own pins follow the same plan, with the lanes
on its north and south edges and everything else on its inner long edge
(specification, section 16.3).

Every signal and supply pin of both levels, with its edge, layer and
location, is listed in the Tenrec-RTMR Pin Plan, which ``make pin-plan``
writes from the routed databases. Its section 3 gives the keep-out's box,
its blockages, the ends of the grid around it and the ``core_clk`` pin,
also read from the database.


4. Clocks
=========

The clocks and their sources are listed below. They are mutually
asynchronous, and every one must run while a reset that reaches it is
asserted.

==================  ===================================  ===================  ==============================
Clock               Source                               Frequency            Enters at
==================  ===================================  ===================  ==============================
``core_clk``        core PLL                             1.0625 GHz           keep-out north side
``pN_SL_rx_clk``    recovered clock of the PHY lane      500 MHz to           die edge next to the lane
                                                         1.03125 GHz, by
                                                         lane rate
``ring_clk``        board controller                     125 MHz              column north edge
all, in shift       tester                               100 MHz              as above
==================  ===================================  ===================  ==============================

The ``core_clk`` tree grows from its pin above the keep-out. The
partitions' ``core_clk`` pins are balanced against the column's registers
by the insertion delay that the partition's timing view states, and both
SRAMs are clocked from leaves of the register tree. The receive clocks run
straight from the die edge to the partition, which builds its own tree for
each.

The core PLL must derive ``core_clk`` from the same nominal reference as the
partners' line rates, because the transmit cadence sends exactly the
nominal lane rate (specification, section 2.1). A partner's offset of up to
the specification's limit (section 2.2) is absorbed by SKIP adjustment.


5. Resets
=========

Every reset pin is active low and asynchronous, and may be asserted and
released in any order relative to the others. The minimum lengths are listed
below. Their derivation is in the specification, section 3.5, and what each
reset alone does in section 3.4.

==================  ==================================================  ========================
Pin                 Minimum low time                                    Clears
==================  ==================================================  ========================
``core_rst_n``      64 ns (8 ``ring_clk`` cycles)                       core logic of the whole
                                                                        block, both ends of
                                                                        every EB and ring
                                                                        handshake
``ring_rst_n``      64 ns (8 ``ring_clk`` cycles)                       ring byte paths and
                                                                        handshakes
``pN_SL_rx_rst_n``  16 cycles of the lane's receive clock and 16 of     one lane
                    ``core_clk``, 32 ns at every lane rate
==================  ==================================================  ========================

The registers take their reset values when ``core_rst_n`` ends. A ring
access to a partition whose core side is still in reset is answered
``RING_ERR_RESET``, so a controller can poll a partition's ``ID`` register
until it answers ``RING_OK``.


6. Scan
=======

Every chain stays inside one clock domain. In ``shift`` mode ``scan_en`` is
1 and the tester drives every clock port at 100 MHz. The chains and their
ports are listed below.

+--------------------------------------+--------------------+------------------------------------+
| Ports                                | Clock              | Logic                              |
+======================================+====================+====================================+
| ``scan_in[9N]``, ``scan_out[9N]``    | ``pN_h0_rx_clk``   | partition N, receive side of lane  |
|                                      |                    | 0                                  |
+--------------------------------------+--------------------+------------------------------------+
| ``scan_in[9N+1]``,                   | ``pN_h1_rx_clk``   | partition N, receive side of lane  |
| ``scan_out[9N+1]``                   |                    | 1                                  |
+--------------------------------------+--------------------+------------------------------------+
| ``scan_in[9N+2]``,                   | ``pN_d0_rx_clk``   | partition N, receive side of lane  |
| ``scan_out[9N+2]``                   |                    | 2                                  |
+--------------------------------------+--------------------+------------------------------------+
| ``scan_in[9N+3]``,                   | ``pN_d1_rx_clk``   | partition N, receive side of lane  |
| ``scan_out[9N+3]``                   |                    | 3                                  |
+--------------------------------------+--------------------+------------------------------------+
| ``scan_in[9N+4]`` to                 | ``core_clk``       | partition N, core logic            |
| ``scan_in[9N+7]`` and the same       |                    |                                    |
| outputs                              |                    |                                    |
+--------------------------------------+--------------------+------------------------------------+
| ``scan_in[9N+8]``,                   | ``ring_clk``       | partition N, ring byte path        |
| ``scan_out[9N+8]``                   |                    |                                    |
+--------------------------------------+--------------------+------------------------------------+
| ``scan_in[36]``, ``scan_in[37]`` and | ``core_clk``       | top logic                          |
| the same outputs                     |                    |                                    |
+--------------------------------------+--------------------+------------------------------------+
| ``scan_in[38]``, ``scan_out[38]``    | ``ring_clk``       | top ring byte path                 |
+--------------------------------------+--------------------+------------------------------------+

``scan_out`` reads 0 in the RTL and in any netlist before scan insertion.


7. Power
========

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal and
0.63 V at the slow corner. Of the 3% static drop allowed per rail, 1.0% is
spent in the partition and 2.0% at the top. The budget covers the block
from its bumps inward. The PLL, its filter and their own supply are placed
in the keep-out at chip level, and the block's grid stops at the keep-out's
boundary.

The bumps stand on a 25 um array centred on the die, with ``VDD`` and
``VSS`` alternating like a chessboard and none over the keep-out. That
gives 43 ``VDD`` and 44 ``VSS`` bumps of 16 um. Each bump feeds the M9
straps of its net along the whole pad, at a point every 2.0 um, 552 points
for ``VDD`` and 560 for ``VSS``, which the power section of the top's
sign-off configuration lists. The top's grid is listed below.

=======  =========  ========  ========  ======================================================
Layer    Width      Spacing   Pitch     Use
=======  =========  ========  ========  ======================================================
M1, M2   0.018      n/a       0.27      followpin rails on the column's rows
M5       0.12       0.072     5.4       column straps, joined to the rails
M6       0.544      0.096     5.4       across the die, dropping onto the partitions' M5
                                        straps, which are their supply pins
M7       0.288      1.062     2.7       across the die
M8       2.0        0.4       8.64      mesh
M9       2.0        2.32      8.64      mesh, fed at the bumps
=======  =========  ========  ========  ======================================================

The vias between M6 and M7 and between M7 and M8 are placed at a cut pitch
of 0.078 um and those between M8 and M9 at 0.114 um, because the kit's
default via arrays break the deck's cut spacing on these layers.

The drops that the sign-off command measured in run ``closure-1`` are
listed below against their shares. The two levels' drops add, and their
sum stays within 3% on both rails.

=========  ===========  ===========  ===========
Rail       Partition    Top          Sum
=========  ===========  ===========  ===========
``VDD``    0.58%        1.81%        2.40%
``VSS``    0.64%        1.90%        2.54%
Share      1.0%         2.0%         3%
=========  ===========  ===========  ===========


8. Partition Budgets
====================

The partition's port budgets follow from this floorplan, for the worst of
the four placements. Times count from the mean clock arrival at the
registers, at the slow corner. The budgets and their derivation are listed
below.

==================================  ==============  ===============  =====================================================
Partition ports                     Top             Partition        Derivation from the floorplan
==================================  ==============  ===============  =====================================================
``*_rx_data``, ``*_rx_valid``       340 ps at the   370 ps input     The lane pin stands straight above or below the
                                    top's pin       delay            partition pin, 4.32 um away. The port buffer and
                                                                     that wire add 25 ps, so the partition pin sees
                                                                     365 ps, budgeted as 370 ps.
``*_tx_data``, ``*_tx_valid``       380 ps at the   410 ps output    The same 4.32 um and the port buffer lie between
                                    top's pin       delay            the partition pin and the top's pin, 25 ps, which
                                                                     gives 405 ps, budgeted as 410 ps.
``link_dn_*``, ``link_up_ready``    380 ps          380 ps input     An outer partition reaches the column's link
(inputs)                                            delay            registers over its neighbour, 83.8 um of M6 and M7
                                                                     to the column and more inside it. Clock to
                                                                     output 45 ps, the wire and a repeater 75 ps,
                                                                     detours 30 ps, setup 20 ps and skew between the
                                                                     levels 40 ps need 210 ps. The top gets 380 ps of
                                                                     the usable 913 ps, and the partition keeps 533 ps.
``link_up_*``, ``link_dn_ready``    380 ps          380 ps output    as the inputs
(outputs)                                           delay
``ring_in_*``, ``ring_out_*``       1 ns of wire    4.5 ns input     A hop runs between neighbours or to the column, at
                                                    and output       most 150 um. Each side of a hop keeps 3.5 ns of the
                                                    delay            8 ns period, which leaves the top 1 ns.
``scan_in[k]``, ``scan_out[k]``     380 ps          380 ps on the    The chain ends are ordinary flip-flops in
                                                    chain's clock    functional mode, so they take the top link's
                                                                     budget. From the column's north edge to the
                                                                     farthest partition the top's wire takes up to
                                                                     180 ps, which leaves 200 ps outside the top.
==================================  ==============  ===============  =====================================================

Every minimum delay is 0 ps. In ``shift`` mode every data and scan port has
3.0 ns of input or output delay against the tester's 10 ns period. The
reset pins are bounded to one ``core_clk`` period and have no hold check,
because each is released through a reset synchronizer.

The receive data reach the partition's registers only after its own
receive clock tree, about 100 ps at the fast corner. With 0 ps of minimum
input delay at the top's pin, the top therefore delays each receive data
and valid bit by hold buffers between its pin and the partition.

Flat timing across both levels checks that the budgets add up. The check
times every path through a partition pin, in both modes at SS and FF, from
both levels' netlists and parasitics. Its results are listed in the runs.


9. Hand-Off Views
=================

``make handoff`` builds every view from the checkout and the installed
tools and collects them in ``build/handoff``, one folder per level
with a list of SHA-256 digests. The views are listed below.

===========  ======================================  =========================================
View         Format                                  Use
===========  ======================================  =========================================
database     OpenROAD database of the final stage    ECO and analysis
layout       GDS                                     chip assembly
abstract     LEF                                     chip floorplan and routing
timing       Liberty, SS, TT and FF                  chip timing without the block's netlist
netlist      Verilog, after scan insertion           chip netlist, equivalence and simulation
parasitics   SPEF                                    flat chip timing
constraints  SDC, ``func`` and ``shift``             timing of the partition, of the top and
                                                     of the flat chip (section 9.1)
===========  ======================================  =========================================

Each Liberty view is written in a session of its own corner, from
constraints without driving cells, with the source latency set to zero.
The partition's view is timed from its extracted database. The top's view
is timed from the netlists and parasitics of both levels, because a timing
model does not trace paths through the checks of a macro, so a view written
over the partition's Liberty would have no arcs on the lane pins.

9.1 Constraints
---------------

The hand-off constraints are generated, not copied. Each level's committed
constraints are read on its routed database with its extracted parasitics
at SS, TT and FF, and what the timer then holds is written out as plain SDC
in ps and fF. A port delay that the committed file counts from the mean
clock arrival at the registers is written against the one register whose
clock arrives nearest that mean at all three corners (``-reference_pin``).
Sign-off reads the committed file one corner at a time and can pick a
neighbouring register instead. On the routed databases the clocks of the
two registers arrive within 1 ps of each other at every corner, and every
other constraint is the same. The files read in any SDC reader without the
sign-off tools. The header of each file names its source, which gives the
reason for every exception.

Three files are handed off for each mode (``func`` and ``shift``). They are
listed below.

============================  =============  ==================================  ===========================
File                          Folder         Read with                           Use
============================  =============  ==================================  ===========================
``rtmr_port.MODE.sdc``        ``rtmr_port``  the partition's netlist             the partition alone, with
                                                                                 the budgets of section 8
``rtmr_top.MODE.sdc``         ``rtmr_top``   the top's netlist and the           chip timing with each
                                             partition's Liberty view            partition as a block
``rtmr_top_flat.MODE.sdc``    ``rtmr_top``   the netlists of both levels, with   flat chip timing
                                             the partition's SPEF read into
                                             ``u_port0`` to ``u_port3``
============================  =============  ==================================  ===========================

The flat chip's file holds the top's constraints and adds the two rules
below, which the partition's own constraints state inside it. The top sees
each partition as a block, so its own file cannot carry them. The crossings
between ``ring_clk`` and ``core_clk`` inside the partitions fall under the
top's own rule between those clocks, which is the same.

=======================================  =====================================  ================================
Paths                                    Constraint                             Reason
=======================================  =====================================  ================================
between ``pN_SL_rx_clk`` and             ``set_max_delay 941.1`` with           EB pointers in Gray code, lock,
``core_clk``, both ways, in each of      ``-ignore_clock_latency``, and no      ordered-set and rate epoch
the 16 lanes                             hold check                             toggles and the SKIP count cross
                                                                                through synchronizers, and the
                                                                                bound keeps the pointer bits
                                                                                within one core period
cell delays of every                     derate 0.90 early and 1.10 late        typical view only, as for the
``fakeregfile_32x46``                                                           top's two SRAMs
=======================================  =====================================  ================================

Clock groups or a false path between a receive clock and ``core_clk`` must
not replace the bound, because they drop it. Flat timing
(``make rtmr_top.flat-timing``) reads the flat file as it is handed off.
``make handoff-sdc`` reads each file in OpenSTA on the netlist that it
constrains, with every ``source`` refused, and fails on any warning or
error. On the partition's and the flat chip's files it also fails on a
crossing between ``core_clk`` and a receive clock or ``ring_clk`` that is
unbounded, bounded above 941.1 ps, timed as a synchronous path or held to
a hold check, and on a register file whose read arc is not derated by 10%.
