.. =============================================================================
.. defects-1.rst - testbench phases for the defects of release 1.1
.. =============================================================================

================
Run defects-1
================

1. Runs
=======

The testbench of commit ``07696c8`` was built with Verilator and run on
two RTL trees, each of the twelve runs of the design description at seed
1: release 1.1's RTL (the frozen RTL with both ECO patches, as at commit
``b6d6ac7``) and the RTL of commit ``07696c8``. The phases were written
from the defect reports and the specification, without the changed RTL.
The results are listed below.

=================  ===================  =============  ==============================
Run                Release 1.1          Commit         Defect that fails it on 1.1
                                        ``07696c8``
=================  ===================  =============  ==============================
``workload``       pass                 pass
``rates``          fail (61 errors)     pass           start at 10 Gb/s, tx_data hold
``resets_alone``   fail (19 errors)     pass           lone insertion after a pair
``resets_min``     pass                 pass
``skip_align``     pass                 pass
``eb_thresholds``  fail (16 errors)     pass           tx_data hold
``prbs``           fail (33 errors)     pass           compliance re-entry
``training``       pass                 pass
``ring``           pass                 pass
``sideband``       fail (16 errors)     pass           tx_data hold
``events``         pass                 pass
``min_count``      fail (12 errors)     pass           tx_data hold
=================  ===================  =============  ==============================

``resets_alone`` also passed with seeds 2 to 7 on commit ``07696c8``. The
runs together took 36.4 s of processor time there, on a loaded machine.

2. Failures on release 1.1
==========================

The first error of each defect on release 1.1 is listed below.

Compliance re-entry (``prbs``)::

    [20372.933 ns] ERROR p0_h0_rx->p0_d0_tx: first PRBS word b2964 after the re-entry
      at cycle 21648, PRBS15 from all ones begins 04000 (old history under the new taps)
    [24719.750 ns] ERROR compliance re-entered: p0_h0_rx->p0_d0_tx PRBS_ERRORS 26560,
      1 bit errors injected

Start at 10 Gb/s beside a forwarding partner (``rates``)::

    [18822.877 ns] ERROR start at 10 Gb/s, half a period: p0_h0_rx->p0_d0_tx does not
      forward its receive stream

Lone insertion after a paired insertion (``resets_alone``)::

    [25570.628 ns] ERROR p1_h1_rx->p1_d1_tx: SKIP set at block 5568 kept here and
      shortened on p1_h0_rx->p1_d0_tx
    [25582.553 ns] ERROR slow partners, restart: direction 1 adds 132 bits of skew

``tx_data`` change while ``tx_valid`` is 0 (``sideband``, and at the link
disables of ``rates``, ``eb_thresholds`` and ``min_count``)::

    [2232.289 ns] ERROR p0_h0_rx->p0_d0_tx: tx_data changed from 00000 to 0021d at
      cycle 2372 while tx_valid is 0

The lone-insertion phase was aimed with 16 single-lane restarts. On
release 1.1 it failed on 10 of seeds 1 to 12 at 128b/132b and on 2 of 12
at 64b/66b, so at 64b/66b it does not fail reliably in one run.

3. Testbench correction
=======================

On the mended RTL ``skip_align`` first failed once::

    [9652.250 ns] ERROR p1_h1_rx->p1_d1_tx: SKIP_COUNT 00000004, transmitted 0 removals
      and 3 insertions

The run resets p1_h1 34 cycles after that lane passed a set with an
insertion. ``SKIP_COUNT`` counts at the pass, and the transmit monitor,
switched off at the reset, counts a set only once it has been transmitted
whole, so it dropped that insertion. Release 1.1 made no adjustment at that
set. A lane restart now waits until the monitors of the reset lanes are
outside a SKIP set, and the run passes. The check itself is unchanged.

4. Not covered
==============

The phases were not run on the gate-level netlists here. Sign-off's
testbench groups run them on the RTL and the netlists of the release run.
The 10 Gb/s phase covers phases of 50 to 1,850 ps at 50 ppm, and the
simulation has no metastability.
