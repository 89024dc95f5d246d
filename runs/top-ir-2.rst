.. =============================================================================
.. top-ir-2.rst - the command's static drop at the top, pad-wide feed
.. =============================================================================

==============
Run top-ir-2
==============

1. Result
=========

With the locked limits no longer giving the partition's register file a
macro power at the top, the sign-off command's power and drop checks run at
the top. On the routed top of ``top-signoff-2`` they gave::

    PASS  power        20 of 20 items passed, 164 s
            note: each rtmr_port counts with the 45.69 mW of its own run
    OPEN  ir           1 of 2 items passed, 286 s
            fail drop/VSS: 2.1003 % (at most 2), 14.7 mV at u_port2 (269.124, 77.76)

The same database with the bump feed changed as described below gave::

    PASS  power        20 of 20 items passed, 206 s
    PASS  ir           2 of 2 items passed, 312 s
    drop/VDD  1.898 % (at most 2), 13.3 mV at u_port1 (120.56, 77.76)
    drop/VSS  1.9759 % (at most 2), 13.8 mV at u_port2 (269.124, 77.76)

2. Diagnosis
============

The command draws each partition's 45.7 mW at the node of its supply pin,
the partition's centre on the die's middle row, and the M5 straps carry it
from there into the top's M6 pair that straddles that row. Every other node
of the die stays below 4.8 mV (the worst column cell, ``clkbuf_1_1_0_core_clk``),
and the channels below 0.3 mV, so the mesh as a whole is not the limit. The
largest segment currents near the worst node run on the M9 strap at x =
271.5 um, 4.3 mA from y = 79.9 to 87.1 um, towards the ``VSS`` bump at y =
90.26 um, whose feed points began 4 um inside its 16 um pad. M9 is 0.4 ohm
per square in the command's resistances, so the strap's run to the first
feed point counts.

3. Fix
======

The grid script now feeds every M9 strap under a pad along the pad's whole
height, one point every 2 um (8 points a strap instead of 3), which is where
a bump's pad touches the strap. The points are generated into the power
sources of the top's configuration. This run changed only the feed points
on the routed database, in a scratch copy; the grid itself is unchanged.

===========  ==================  ==================
Rail         Three points a pad  Along the pad
===========  ==================  ==================
VDD          1.9897%             1.898%
VSS          2.1003%             1.9759%
===========  ==================  ==================

The margin left is small (0.02% on ``VSS``). Stronger M5-to-M7 connection
at each partition's middle row is the next step if the top's own cells or
the partition's power grow. Partition and top together read 0.68 + 1.90 =
2.58% on ``VDD`` and 0.64 + 1.98 = 2.62% on ``VSS``, against the 3% limit per
rail (partition from ``port-signoff-4``).

The first scratch run of this change read the top's power without the
partitions' own (23.5 mW in all), because the partition's GDS had been
written again without timestamps and no partition run had judged that file
yet. It was discarded and run again after ``port-signoff-4``.
