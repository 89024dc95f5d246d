.. =============================================================================
.. port-place-1.rst - first placement of rtmr_port
.. =============================================================================

==================
Run port-place-1
==================

1. Result
=========

The first placement took the netlist of ``port-synth-1`` (depth 8, LVT only)
through floorplan, scan insertion, global placement and electrical repair.
The placement stage had no setup repair then. Its last report read::

    stage            3_2_repair
    cells            42576
    slvt_pct         0.0
    utilization_pct  53.5
    wns_core_clk     -611.9
    tns_core_clk     -150967.2

The receive and ring clocks met timing. The worst ``core_clk`` path
already failed at the floorplan stage, inside the read scheduler's cap
logic::

    Startpoint: g_lane[1].u_lane/u_eb_read/s1_word_q[1]$_SDFF_PP0_
    Endpoint: g_lane[1].u_lane/u_eb_read/queued_q[6]$_SDFF_PP0_
    Path Group: core_clk
                                -359.6   slack (VIOLATED)

2. Diagnosis and fix
====================

Placement wires took the floorplan's -359.6 ps to -696.8 ps after global
placement, and electrical repair alone recovered only part of it. Nothing
in the flow resized gates or swapped them to SLVT for setup.

Setup repair (``repair_timing -setup``) was added to the placement stage,
so that the clock tree starts from a placement that meets timing with ideal
clocks, and its SLVT swaps are held to 28% of the cells. The RTL changes
that followed the first placement, SLVT cells in synthesis and depth 4
(``port-synth-1``) brought the floorplan stage to +103.5 ps before any
repair. The figures before and after are listed below, in ps.

===============================  ================  ================
Figure                           ``port-place-1``  ``port-place-2``
===============================  ================  ================
Depth                            8                 4
Cells                            42,576            38,191
Utilization                      53.5%             49.0%
SLVT share                       0.0%              23.9%
``core_clk`` WNS at floorplan    -359.6            +103.5
``core_clk`` WNS after global    -696.8            -305.2
placement
``core_clk`` WNS at last stage   -611.9            -0.2
``core_clk`` TNS at last stage   -150,967.2        -0.2
Receive clocks WNS               +375.7, +292.5,   +376.3, +295.0,
                                 +322.6, +313.1    +333.2, +312.6
``ring_clk`` WNS                 +2,957.8          +2,923.2
===============================  ================  ================

3. Open
=======

``core_clk`` still misses by 0.2 ps after detailed placement. The outline
(73.44 x 146.88 um) was sized at depth 8, and at depth 4 the placement
fills 49.0% of it against the planned 52%. Hold, the clock tree, routing
and DRC have not been run on this placement.
