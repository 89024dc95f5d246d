.. =============================================================================
.. top-slew-2.rst - setup margin with the fanout limit at the top
.. =============================================================================

==============
Run top-slew-2
==============

1. Result
=========

The trial of ``top-slew-1`` was repeated with a setup margin of 15 ps in
the top's timing repair after the clock tree and at global route, on the
same scratch copy and partition, at 4 threads. The stage reports of the
top's own flow read, in ps at SS (setup) and FF (hold)::

    top-slew-1 global route   core_clk   setup +3.5    hold +15.0
    top-slew-1 final          core_clk   setup -1.9    hold  +7.0
    top-slew-2 global route   core_clk   setup +15.2   hold +15.0

The flow's final report of ``top-slew-1`` (-1.9 ps) equals the sign-off
command's figure on that layout exactly, so the loss from global route to
the routed top was 5.4 ps there, and a margin of 15 ps covers it.

2. Not finished
===============

Detailed routing of ``top-slew-2`` was stopped by the machine's memory
(the kernel ended the router at 15.9 GB while other runs held about 30 GB),
so no routed figure exists for this trial. The change went into the flow
(15 ps setup margin, fanout limit 24, wire limit 80 um), and the next clean
run gives the routed figures.
