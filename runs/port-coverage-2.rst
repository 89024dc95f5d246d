.. =============================================================================
.. port-coverage-2.rst - coverage and mutant checks of rtmr_port after the fix
.. =============================================================================

=====================
Run port-coverage-2
=====================

1. Result
=========

With the PRBS driver and monitor fixed (``port-coverage-1``) and the
testbench of ``top-mutants-4``, the coverage build passes every run, and
the partition's coverage figures and mutant draws meet their limits::

    PASS  design       14 of 14 items passed, 21 s
    FAIL  coverage     3 of 4 items passed, 180 s
        fail pending/*: nothing fails under the pending row rtmr_port:coverage: remove the row
    PASS  bench        18 of 18 items passed, 193 s
    PASS  mutants      2 of 2 items passed, 415 s
        note: survivor 106 (control): rtl/common/rtmr_clock_gate.sv:16: g_lane[3].u_lane.u_prbs_gate.in_reset stuck at 1 ...

The items of the coverage check read::

    lines     99.128 % (at least 90), 1023 of 1032 covered
    branches  98.745 % (at least 90), 472 of 478 covered

The coverage check fails only on its pending row, which the result has
made stale. The partition is tested where it stands, as all four
instances in the top-level testbench, and each module counts once. The
results are compared with the earlier run in the table below.

==================  ===================  ===================
Item                ``port-coverage-1``  ``port-coverage-2``
==================  ===================  ===================
Run ``prbs``        fails, 8 errors      passes
Lines               not measured         99.1%
Branches            not measured         98.7%
Mutants, all        28 of 30             30 of 30
Mutants, control    18 of 20             19 of 20
==================  ===================  ===================

2. Not covered
==============

The six branches not reached are listed below. None needs an exclusion.

* The block-lock slip in a cycle without a valid symbol
  (``rtmr_block_lock``, line 70). It needs a slip that meets an
  ``rx_valid`` gap.
* A SLOS block at a receiver (``rtmr_os_detect``, line 82). No run sends
  one, and the detection drives no port.
* The saturation of the PRBS error counter (``rtmr_prbs_check``, line
  111), which needs 2^32 errors.
* An ordered set found in the first four cycles after a read start, which
  is reported with action NONE (``rtmr_eb_read``, line 425).
* A ping answer in the link-train event queue (``rtmr_link_train``, lines
  236 and 310). The top sends no ``LDN_PING``, so no run at either level
  can send one.

The unknown ring command that run ``ring`` now sends covers the error
answer of ``rtmr_ring_hop``, which ``port-coverage-1`` and the first run
of the top's check did not reach.

3. Time
=======

The coverage check alone (``--only coverage -j 4``) took 97 s of wall
time at this level, on a machine shared with other jobs. It builds the
testbench with line coverage, and the partition alone to list its points,
and runs the ten runs.
