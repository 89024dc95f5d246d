.. =============================================================================
.. eco2-flow-1.rst - release 1.1 change on the ECO'd partition
.. =============================================================================

==================
Run eco2-flow-1
==================

1. Runs
=======

The release 1.1 change (``eco/rtl2.patch``) was implemented on release
1.0's routed ECO'd partition from the build of ``release-1``, with the
first ECO's script at four threads. Each attempt below is a run of
``make build/rtmr_port_eco2/6_final.odb``.

==========  ===================================================  ================================================
Attempt     Setting                                              Result
==========  ===================================================  ================================================
1           base compared through the first ECO's synthesis      2,006 cells to copy, 109 base nets reused; the
                                                                 first ECO's cells carry names that no synthesis
                                                                 gives, so names found other cells
2 to 4      base compared through its own database netlist       stopped on 34 registers that only the scan chain
                                                                 reads, which the flattened synthesis sweeps
5           those registers set aside, new cells allowed         768 cells copied (10 on spares), 437 removed,
                                                                 0 routing violations, setup -100.4 ps at SS
==========  ===================================================  ================================================

The spares could not hold the change. A changed module is mapped anew as a
whole, so only 816 of the 1,938 nets in its changed cones were proved equal
to base nets, and the window constant of ``rtmr_lane_align`` brought its
pairing and decision cones along. The connected netlist matched the
twice-patched synthesis at every endpoint but the nine scan outputs::

    connected_compare: compared 9776, proven equal 9767

2. Timing after the change
==========================

The worst path after routing runs through base cells only, from ``rate_q``
of the link training unit into ``cap_q`` of lane 1's EB read::

    after    slow   max  wns   -100.4  tns    -767.0  failing 16
    9   13.9  175.5   92.7  674.0 ^ g_lane[1].u_lane/u_eb_read/_2633_/Y (OR3x1_ASAP7_75t_L)
   12   13.2  100.1   69.0  743.0 v g_lane[1].u_lane/u_eb_read/_2634_/Y (INVx2_ASAP7_75t_L)

The copied cones reuse base nets of the cap logic and load them with their
inputs, which slowed their drivers. A repair round on the routed database
(``flow/rtmr_port/eco_repair.tcl``) follows the change. Its first attempts
failed: with every base cell under ``dont_touch`` buffering could not move
their loads (ODB-0370); without global routes the resizer could not build
its trees (RSZ-0074); and upsized base cells overlapped their locked
neighbours (DPL-0033, 8 overlaps). The round that was kept routes the block
globally for its estimates, repairs setup with buffering, cloning and
sizing, sizes every base cell that it made wider back to its own master (14
cells), repairs again by threshold swaps alone, and routes the touched nets
in detail with every start cell locked. Its result is given in the record of
``release-1.1``.
