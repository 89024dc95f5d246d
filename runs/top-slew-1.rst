.. =============================================================================
.. top-slew-1.rst - fanout and wire-length limits in the top's repair
.. =============================================================================

==============
Run top-slew-1
==============

1. Result
=========

The top of ``closure-1`` missed the slew limit on two structures (run
``closure-1``, section 2): the net ``u_sideband2/net1780``, one
``BUFx10`` driving 74 loads, and the inverter in the ring entry that drives
``u_port0``'s ring input across about 120 um. A scratch copy of commit
``2bd168a`` set a fanout limit of 24 and a wire-length limit of 80 um for
every ``repair_design`` of the top (placement and global route) and rebuilt
the top from synthesis on the partition of ``closure-1``, at 6 threads.
The sign-off command's timing group on that top gave::

    PASS  electrical   13 of 13 items passed, 130 s
    FAIL  slack        41 of 42 items passed, 130 s
        fail setup/func/SS: -0.0019 ns (at least 0), u_ring_entry/u_regs/state_q[3]$_DFF_P_/QN to u_event_log/g_link_queue[0].u_queue/entry_q[2]$_DFFE_PP_/D; 3 of 10290 endpoints miss, by 0.003058 ns in all

The slew misses are gone, and setup now misses by 1.9 ps on three
endpoints. The change is not in the project's flow yet.

2. Figures
==========

The figures are compared below.

==========================  ==============  ==============
Figure                      closure-1       top-slew-1
==========================  ==============  ==============
Slew pins over the limit    24              0
Setup slack, SS             +10.3 ps        -1.9 ps
Hold slack                  +4.7 ps         +7.0 ps
Placed cells                38,517          39,728
Cell area                   4,902.9 um²     5,033.0 um²
==========================  ==============  ==============

3. Next
=======

The 1,211 added buffers cost the top about 12 ps on one path from the
ring entry's registers to the event log. A timing repair on the routed
top, as a scripted stage, or a setup margin in the repair after the
clock tree is the next step. Only the timing group was run on this top.
