.. =============================================================================
.. top-place-1.rst - first placement of rtmr_top through make
.. =============================================================================

=================
Run top-place-1
=================

1. Result
=========

The top was taken through synthesis, floorplan, global placement and
detailed placement by make, with the abstract written from the placed
partition (``ABSTRACT_STAGE=3_place``). Every stage passed its gates, and
the placement stage reported::

    stage            3_place
    cells            34630
    utilization_pct  81.3
    wns_core_clk     0.3
    tns_core_clk     0.0

The new floorplan check of the top then failed, because the channels held
the top's logic::

    channels             FAIL  2915 logic cells in the channels
    top floorplan check failed: channels

The layout picture showed the link endpoints of the outer ports
(``u_link0`` and ``u_link3``) in the channels, next to the inner edges of
``u_port0`` and ``u_port3``.

2. Diagnosis and fix
====================

Global placement pulls each link endpoint toward the partition pins that it
serves. For the outer ports those pins face the channel, so the endpoints
left the column. Three steps followed, each with its own outcome:

* A soft blockage over the channels kept global placement out, but
  legalization ignores it and left 30 cells there.
* A hard blockage stopped the placement stage with ``DPL-0033`` (``Placed
  in rows check failed (2213)``), because the taps and end caps that the
  floorplan put on the channel rows now stood inside a blockage.
* Cutting the rows out of the channels over their full height stopped the
  floorplan with ``PDN-0179``, because the rails of the lane margins over
  ``u_port0`` and ``u_port3`` reached the grid only across the channel.

The floorplan now removes the channels' rows only between the partitions,
so the lane margins keep their rails. With no rows in the channels, the
link endpoints moved to the lane margins instead (2,142 logic cells), so
soft blockages over the margins keep global placement out of them too. The
rows inside the partitions' halo were removed as well, after
``top-grt-1``.

The figures before and after are listed below. Both runs used the placed
partition's abstract, and the last column the routed one's.

=================================  =================  ====================  ====================
Figure                             ``top-place-1``    Rows cut, margins     Final floorplan,
                                                      blocked               routed abstract
=================================  =================  ====================  ====================
Cells                              34,630             35,080                35,160
Logic cells in the channels        2,915              0                     0
Logic cells in the lane margins    not counted        47                    45
``core_clk`` WNS (ps)              +0.3               +6.2                  +25.8
=================================  =================  ====================  ====================

3. Open
=======

About 45 cells of the top's logic still stand in the lane margins next to
the column after legalization. They are not judged by the floorplan check,
which holds the channels, keep-out, partitions, pins and layers only. Hold,
routing and DRC were not part of this run.
