.. =============================================================================
.. eco-bench-1.rst - the ECO's testbench run on the frozen and ECO'd RTL
.. =============================================================================

==================
Run eco-bench-1
==================

1. Result
=========

The ECO's patches (``eco/rtl.patch`` and ``eco/tb.patch``) were applied
to copies of the closure RTL and testbench of commit ``90aed97``, and the
Verilator testbench was built from them. Every run passed on the ECO'd
RTL, and the new run ``min_count`` failed on the frozen RTL, as it must,
because the frozen design shortens minimum-count sets and has no bit 24.

=================  ==================  =================================
Run                ECO'd RTL           Frozen RTL, ECO'd testbench
=================  ==================  =================================
``min_count``      pass (10.9 s)       fail, 42 errors
``workload``       pass, 20.627 Gb/s   pass
``rates``          pass                pass
``resets_alone``   pass                pass
``resets_min``     pass                pass
``skip_align``     pass                pass
``eb_thresholds``  pass                fail, 12 errors (EB_HIGH 41 accepted)
``prbs``           pass                pass
``training``       pass                pass
``ring``           pass                pass
``sideband``       pass                pass
``events``         pass                pass
=================  ==================  =================================

The frozen design's failures in ``min_count`` include::

    [6174.557 ns] ERROR p0_h1_rx->p0_d1_tx: SKIP set at block 1920 with C = 2 on this lane and 2 on its partner shortened, H below 44
    [14004.750 ns] ERROR both lanes: p1_h0_rx->p1_d0_tx shortened 2 minimum-count sets far below the guard
    [15817.250 ns] ERROR status after both lanes: p0_h0_rx->p0_d0_tx LANE_STATUS 00031911, min count bit expected 1
    [61257.250 ns] ERROR port 0 EB_THRESH write of EB_LOW 24, EB_HIGH 41, EB_START 32:  status 01, data 00202918, expected status 04

On the ECO'd RTL, for example::

    both lanes: p0_h0_rx->p0_d0_tx 8 removals, 26 minimum-count sets, 0 shortened at the guard

The lane unit testbench passed its 69 runs on the ECO'd RTL at depths 4,
8 and 16, with the three new lane inputs tied off.

2. Not covered
==============

Run ``min_count`` holds the phases with minimum-count sets on both lanes,
on the earlier and on the later lane of a direction, the bit-24 reads over
the ring with W1C clearing, and the EB_HIGH limit of 40. The phases late
count, guard, fill matching, alone and counts of specification section
19.9 are not yet written, so the insertion that replaces a withheld
fill-matching removal, a removal at the guard, withholding outside paired
mode and the dropped-set case are not exercised. A removal that was due
and moved to the next set is shown indirectly: no minimum-count set was
shortened while the removal totals still follow the clock offset. The
sign-off command, coverage and mutants were not run on the ECO'd RTL.
