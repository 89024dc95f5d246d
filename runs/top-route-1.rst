.. =============================================================================
.. top-route-1.rst - first routed rtmr_top and its flat timing
.. =============================================================================

=================
Run top-route-1
=================

1. Result
=========

The top was rebuilt by make from synthesis to GDS, with the abstract of the
routed partition, after the fixes of ``top-place-1``, ``top-cts-1`` and
``top-grt-1``. Global routing had no overflow::

    Total          3068506        335516           10.93%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 253449 um

Detailed routing took 79 minutes on three threads and ended with one
violation::

    [INFO DRT-0199]   Number of violations = 7696.
    [INFO DRT-0199]   Number of violations = 630.
    ...
    routing violations: 1
    Total wire length = 198027 um.
    Total number of vias = 350608.

The final stage read the extracted parasitics back at each corner::

    stage            6_final
    cells            38478
    cell_area_um2    4899.4
    wns_core_clk     17.7
    tns_core_clk     0.0

2. The remaining violation
==========================

The violation is an M5 spacing between the ``core_clk`` pin's wire and the
keep-out's routing blockage::

    violation type: Metal Spacing
        srcs: obstruction: ... net:core_clk
        bbox = (194.4000, 30.0000) - (194.4240, 30.0690) on Layer M5

The pin stood 0.058 um north of the keep-out and off the M5 tracks, and the
router held the violation from its fourth iteration to its last. The
floorplan now puts the pin on the M5 track nearest the die's middle and
0.3 um north of the keep-out, at (194.844, 30.3). That floorplan has not
been routed yet.

3. Extraction in the final stage
================================

The first final stage extracted the parasitics and wrote the SPEF, but
timed without them, since extraction does not annotate the timer. It
reported +150.4 ps of setup and -15.4 ps of hold on ``core_clk``. The stage
now reads the SPEF back for each corner. The figures are listed below in
ps.

============================  ==========  ============  =============
Figure                        Global      Final, not    Final, read
                              routing     read back     back
============================  ==========  ============  =============
``core_clk`` setup WNS, SS    +0.1        +150.4        +17.7
``core_clk`` hold WNS, SS     +27.6       -15.4         +20.0
``core_clk`` hold WNS, FF     +15.0       -13.9         +8.4
``ring_clk`` hold WNS, FF     +15.1       +1.0          +14.2
Receive clocks hold WNS, FF   +15.1       not kept      +4.1
============================  ==========  ============  =============

The routed top keeps every slack positive at both corners, but hold ends
below the 15 ps margin of repair at FF on ``core_clk`` (+8.4) and on the
receive data (+4.1). The partition's view changed between the clock tree
stage and the final stage, because the partition was rebuilt from new RTL
in between, and the final stage reads the new one.

4. Flat timing
==============

Flat timing read both final netlists and both extracted SPEFs, the
partition's once for each placement, in four sessions. All four passed,
with the worst paths through a partition pin listed below in ps.

============  ======  ======  ======  ======
Instance      Setup   Setup   Hold    Hold
              SS      FF      SS      FF
============  ======  ======  ======  ======
``u_port0``   +192.6  +341.4  +64.9   +50.4
``u_port1``   +208.1  +356.2  +78.5   +36.0
``u_port2``   +209.5  +357.4  +86.8   +43.2
``u_port3``   +194.0  +342.6  +91.5   +50.9
============  ======  ======  ======  ======

These are ``func``. In ``shift`` the hold figures were within 3 ps of them
and setup was bound by the reset bound (+621.7 ps or more). Flat timing
reads the receive data's hold at +50.9 ps, where the top alone reads +4.1
ps, because the top's constraints count those inputs from the clock pin
while flat timing counts them from the partition's registers.

5. Sign-off timing
==================

The sign-off command's timing group was run on this database
(``--only timing``), with the partition's views of its routed database. It
read::

    figures: period_ns=0.9411 setup_slack_ns=0.017743 hold_slack_ns=0.003497 timed_endpoints=21428
    fail slew/func/SS: 1 pins over; worst u_link3/u_link_rx/_2211_/A2 0.3261 ns (at most 0.32)

Slack, clocks, corners, parasitics, constraints, exceptions and the SDC
passed on the design. Each of those checks failed only on its row of the
pending list, which no longer covers a failure. The electrical check missed
on one pin's slew by 6 ps at SS in both modes.

6. Open
=======

The slew miss above is not repaired, and the routing violation at the
``core_clk`` pin waits for the next routing of the new floorplan. The rest
of the sign-off command (DRC, LVS, power, drop and the levels) was not run,
and the drop of the routed top is estimated only (``top-ir-1``).
