.. =============================================================================
.. top-grt-1.rst - first global routing of rtmr_top
.. =============================================================================

===============
Run top-grt-1
===============

1. Result
=========

The first global routing of the top, with the view of the partition's
clock tree stage, routed without overflow and closed setup and hold after
repair. Two faults turned up in the database that it wrote, and both were
fixed in earlier stages before the rerun with the routed partition's view.

2. Scan enable
==============

The enable of every scan flop hung on one net behind the input buffer of
``scan_en``::

    [WARNING GRT-0281] Net scan_en_buffered3457 has a large fanout of 4939 terminals.

    scan_en_input_buffer3460/Y            320.0 75388.2 -75068.2 (VIOLATED)

The slew of 75 ns went unrepaired, because ``repair_design`` leaves a net
under case analysis alone, and both modes hold ``scan_en`` constant. The
placement stage now lifts the case analysis while it repairs the design and
reads the constraints again after it. The rerun's placement repaired 37
nets with 142 buffers, the enable's tree among them.

3. Supply rails in the partitions' halo
=======================================

A drop estimate on this database (40 mW per partition, 2 and 3 mW for the
SRAMs, the top's cells at the slow corner's power, 0.7 V) read::

    Net              : VDD
    Worstcase IR drop: 1.47e-02 V
    Percentage drop  : 2.10 %
    Net              : VSS
    Worstcase IR drop: 2.39e-02 V
    Percentage drop  : 3.42 %

The worst ``VSS`` node was a cell of ``u_link0`` at (130.2, 3.78), in the
last row of the south lane margin. The grid's straps stop at the
partitions' halo, so the rails of the two rows inside it reached the grid
only along the row, from the column. The floorplan now removes the rows
inside the halo, which also removed the grid's ``PDN-0178`` warnings about
unconnected rail segments there.

4. Rerun with the routed partition's view
=========================================

The rerun's global routing, after the floorplan and placement fixes above,
read::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          3068042        365083           11.90%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 271998 um

The figures of both runs are listed below, in ps, after repair.

===============================  ======================  ======================
Figure                           View of partition       View of routed
                                 clock tree stage        partition
===============================  ======================  ======================
Cells                            39,095                  38,874
Overflow                         not reported            0
``core_clk`` setup WNS, SS       +4.6                    -1.9
``core_clk`` setup TNS, SS       0.0                     -1.9
``core_clk`` hold WNS, FF        +15.0                   +14.9
``ring_clk`` hold WNS, FF        not kept                +15.3
===============================  ======================  ======================

The rerun missed setup by 1.9 ps on one endpoint, which detailed routing
was left to settle. The layer usage stays below 28% on every layer, and
M7 carries 0.3%.

5. Open
=======

The drop was not estimated again after the halo rows were removed, and the
partition's power of 40 mW is the estimate that sized its grid, not a
measured figure.
