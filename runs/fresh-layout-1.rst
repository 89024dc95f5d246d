.. =============================================================================
.. fresh-layout-1.rst - first layout of the folded RTL, slew repair
.. =============================================================================

===================
Run fresh-layout-1
===================

1. Layout
=========

Commit ``b6d6ac7`` folds both ECO patches into one RTL. The partition and
the top were laid out from it at eight threads with the flow of release
1.0, unchanged. The partition took 24 minutes to GDS (15 of them in
detailed routing) and the top 52, with the partition's trial sign-off run
beside it::

    rtmr_port 5_1_global_route took 276 s
    rtmr_port 5_route took 901 s
    rtmr_top 5_route took 1974 s

The partition's sign-off run (every check but the testbench groups, which
the RTL changes of the same job rerun) failed on one net only::

    PASS  slack        42 of 42 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 3 pins over; worst output170/A 0.3409 ns (at most 0.32)
    figures: setup_slack_ns=0.015436 hold_slack_ns=0.010316

The top's run passed every layout check, with setup +26.4 ps and hold
+7.2 ps. Its ``levels`` check failed on the partition's report, as it
must.

2. Cause
========

The three pins lie on one net, ``d1_tx_data[17]`` between the inverter
after its flip-flop in lane 1's transmit unit (INVx1, at y = 104.5 um) and
the port buffer at the bottom edge, 105 um of wire. Timed on the global
route's estimate the net reads 18.9 fF and 0.25 ns of slew; extracted it
reads 23.7 fF, 2.4 kOhm and 0.34 ns. Repair at global routing saw no
violation. A first repair with a 10% slew and capacitance margin alone
left the same net at 0.337 ns.

3. Fix
======

``flow/rtmr_port/global_route.tcl`` buffers every net longer than 80 um
and keeps the 10% margin. On the same placed database this buffered 113
nets with 200 buffers (112 of them port nets along the edges), and
sign-off's timing groups then passed::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    figures: setup_slack_ns=0.014862 hold_slack_ns=0.00921

=====================  ==============  ==============  ==============
Figure                 Release flow    10% margin      80 um and 10%
=====================  ==============  ==============  ==============
Worst slew, SS         0.341 ns        0.337 ns        under 0.32 ns
Setup, worst           +15.4 ps        +9.7 ps         +14.9 ps
Hold, worst            +10.3 ps        +10.3 ps        +9.2 ps
=====================  ==============  ==============  ==============

The testbench groups, coverage, mutants and the gate-level simulation
were not run on these layouts. The RTL changes of the same job replace
them.
