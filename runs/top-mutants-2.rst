.. =============================================================================
.. top-mutants-2.rst - mutant check of rtmr_top after the select fix
.. =============================================================================

===================
Run top-mutants-2
===================

1. Result
=========

With the fix of ``top-mutants-1`` the top passed its lock, design and
bench checks and drew its mutants. Both draws fell below their limits::

    PASS  bench        30 of 30 items passed, 96 s
    FAIL  mutants      0 of 2 items passed, 985 s
        fail all: 70 % (at least 85), 21 of 30 caught (4 others proved equivalent)
        fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)
    figures: bench_lane_gbps=20.627

The survivors are spread over all four partitions and one sideband engine.
Some of them are listed below as the tool named them:

* ``u_port2.g_lane[2].u_lane.ram_rdata[22]`` stuck at 1 in the PRBS
  checker's data select,
* the lane alignment window of ``u_port3.g_direction[1]``,
* the ``fill_q < 7'd12`` removal hold of ``u_port3.g_lane[3]``,
* the EB write clock inverted at the register file of ``u_port0.g_lane[0]``,
* ``u_port0.g_lane[0]`` transmit position compare stuck at 1,
* the PRBS clock gate's reset enable inverted in ``u_port2.g_lane[0]``,
* ``u_port3.g_lane[3].u_lane.u_rx_reset_sync.stage1_q`` never reset,
* ``u_sideband0.u_local.request_valid`` stuck at 1 in the field capture.

2. Diagnosis and fix
====================

The testbench checked several behaviours on port 0 only, so most of the
survivors, which sit in ports 1 to 3, changed logic that no check looked
at. The partition's own draw (``port-coverage-1``) caught 28 of 30 and 18
of 20, because a mutant of ``rtmr_port`` reaches all four instances, port 0
included. The survivors in port 0 itself (the EB write clock, the transmit
position compare and a PRBS checker restart) still need their own checks.

The testbench is being extended so that those checks run on every lane of
every port. The result will follow as a new run.

==================  ===================  ===================
Draw                ``top-mutants-2``    Limit
==================  ===================  ===================
All                 21 of 30 (70%)       85%
Control             13 of 20 (65%)       70%
==================  ===================  ===================
