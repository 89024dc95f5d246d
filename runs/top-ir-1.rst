.. =============================================================================
.. top-ir-1.rst - static drop estimates of rtmr_top before routing
.. =============================================================================

==============
Run top-ir-1
==============

1. Result
=========

The top's drop estimate feeds the M9 straps at the 207 ``VDD`` and 210
``VSS`` bump points that the grid script writes, at the typical supply of
0.7 V, and draws each macro's power at its node. The last estimate, on the
clock tree stage of the top's latest floorplan, read::

    Net              : VDD
    Total power      : 2.21e-01 W
    Worstcase IR drop: 1.42e-02 V
    Percentage drop  : 2.02 %
    Net              : VSS
    Worstcase IR drop: 1.45e-02 V
    Percentage drop  : 2.08 %

Both rails are just over the top's share of 2.0%. The worst nodes are the
partitions' own, where each partition's 45.7 mW (the workload power of the
partition's first sign-off run) enters the grid: ``u_port1`` at 14.2 mV on
``VDD`` and ``u_port2`` at 14.5 mV on ``VSS``. The column's worst cell
dropped 14.0 mV.

2. Diagnosis and fixes
======================

The estimates that led there are listed below.

===  =============================  ===============================  ======  ======
Run  Floorplan                      Power                            VDD     VSS
===  =============================  ===============================  ======  ======
1    rows inside the halo           40 mW a partition, cells at SS   2.10%   3.42%
2    halo rows removed              40 mW, cells at TT               4.15%   3.86%
3    halo rows removed              40 mW, TT, ``scan_en`` constant  2.00%   1.95%
4    halo rows removed              45.7 mW, TT, ``scan_en``         2.02%   2.08%
                                    constant
5    as 4, on the routed top        as 4                             2.02%   2.11%
===  =============================  ===============================  ======  ======

The first estimate's worst ``VSS`` node lay in a lane-margin row inside the
partition's halo, whose rail reached the grid only along the row
(``top-grt-1``). The second estimate's worst nodes were the buffers of the
``scan_en`` tree, up to ``BUFx24``, which switched at the default activity
of the estimate though the enable is constant in functional mode. The
estimate now gives the enable no activity.

3. Open
=======

The remaining drop lies under the partitions. Each partition's current
enters at one node at the die's middle row, which falls halfway between two
rows of bumps, 12.5 um from each. Moving the bump array by 12.5 um, so that
a row of bumps runs along the middle row, and a denser M6 over the
partitions are the next steps. Neither was tried. These estimates rest on
the default activity of the top's own cells, and the last one, on the
routed top (``top-route-1``), was not checked by the sign-off command.
