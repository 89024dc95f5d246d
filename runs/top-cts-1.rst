.. =============================================================================
.. top-cts-1.rst - first clock trees of rtmr_top
.. =============================================================================

===============
Run top-cts-1
===============

1. Result
=========

The clock tree stage of the top builds ``core_clk`` from its pin on the
keep-out's north side and ``ring_clk`` from the column's north edge, with
the two SRAMs taken off the tree builder's macro tree and hung on register
leaves afterwards. Its first run stopped inside the tree builder::

    [INFO CTS-0018]     Created 660 clock buffers.
    [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx2_ASAP7_75t_L.

The stage loads the slow and the fast corner, so that repair works at
both. With two corners loaded, the tree builder picks its dummy load from a
Liberty library that has no layout attached. The tree is now built with
``-dont_use_dummy_load``. The macro clocks were then hung as planned::

    macro clock u_event_log/u_ram/u_sram/clk on clknet_leaf_426_core_clk_regs, 2.1 um from its nearest flop
    macro clock u_regspace/u_ram/u_sram/clk on clknet_leaf_53_core_clk_regs, 1.6 um from its nearest flop

2. Balance against the partitions
=================================

The partitions' ``core_clk`` pins stay on the macro tree, which the tree
builder balances against the register tree by the insertion delay of the
partition's view. The arrivals were measured after repair, with placement
estimates, one corner at a time. They are listed below in ps. A partition's
registers see its pin arrival plus its own insertion delay.

=================================  ==========  ==========
Figure                             SS          FF
=================================  ==========  ==========
Top registers, 10th percentile     273.5       161.9
Top registers, median              279.9       165.4
Top registers, 90th percentile     285.9       172.2
``u_port1``, ``u_port2`` pins      106.2       62.2
``u_port0``, ``u_port3`` pins      127.3       83.1
Partition insertion (view)         133 to 167  79 to 97
=================================  ==========  ==========

The partitions' registers are thus clocked 0 to 40 ps before the median of
the column's registers at SS, and 0 to 25 ps before it at FF.

3. Repair
=========

Repair after the tree works at both corners with a hold margin of 15 ps.
The figures are listed below for the first run, with the view of the
partition's clock tree stage, and for the rerun with the view of the routed
partition.

===============================  ====================  ====================
Figure                           Partition at 4_cts    Partition routed
===============================  ====================  ====================
Cells                            not kept              38,796
Hold buffers inserted            3,178                 2,897
``core_clk`` setup WNS, SS (ps)  +18.2                 +22.7
``core_clk`` hold WNS, SS (ps)   +33.7                 +29.8
``core_clk`` hold WNS, FF (ps)   +13.3                 +12.3
Receive clocks hold WNS, FF      +15.2 or more         +15.0 or more
===============================  ====================  ====================

Of the 2,737 hold buffers named as such in the first run, 2,047 delay scan
inputs (``SI``), chained up to three deep, and 336 the receive data and
valid bits between the lane pins and the partitions, whose registers are
clocked after the partition's own receive tree.

The view written from the partition's clock tree stage stated an insertion
of 176 to 240 ps at SS, and the view of the routed partition 133 to 167 ps,
because the earlier view is estimated with the kit's clock wire resistance.
A top balanced to the earlier view clocks the partitions late.

4. Open
=======

The number of hold buffers on scan inputs was not reduced. Clock skew at
the registers' pins and clock slew were not judged against the sign-off
limits.
