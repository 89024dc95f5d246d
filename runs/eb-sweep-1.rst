.. =============================================================================
.. eb-sweep-1.rst - lowest safe EB_THRESH band, testbench sweep
.. =============================================================================

==============
Run eb-sweep-1
==============

1. Result
=========

The range of ``EB_THRESH`` let EB_LOW go to 0 and EB_HIGH to 13, and run
``eb_thresholds`` of the testbench forwarded wrong blocks at that band on
the RTL that refuses writes outside the range::

    [20480.218 ns] ERROR p0_d1_rx->p0_h1_tx: block 2399 (KIND_DATA) expected, KIND_DATA block 0000000000000000075930a76a77721ca forwarded
    [23902.250 ns] ERROR lowest band: p0_d1_rx->p0_h1_tx LANE_STATUS 00020b19, expected flags 00000011
    BENCH FAIL (2 errors)

The lane underran (``LANE_STATUS`` bit 3). The range now starts at EB_LOW
12, and the run passes at the band 12 to 25.

2. Sweep
========

The run was built once in Verilator with plusargs that set every port to
one framing, one receive offset and one band, and then run with the lost-set
stimulus of its second half. Each case is one seed unless the table says
otherwise. Fast means +4,000 ppm down and +3,500 ppm up, slow the same
negative, and mixed +4,000 down and -3,500 up. EB_START equals EB_LOW except
where the table gives EB_HIGH. The results are listed below.

==========  ==========  ==================  =======================  ========================
Framing     Receive     EB_START            EB_LOW that failed       EB_LOW that passed
==========  ==========  ==================  =======================  ========================
64b/66b     fast        EB_LOW              0                        2 to 14, every 2
128b/132b   fast        EB_LOW              0, 2, 4                  6 to 14, every 2
64b/66b     slow        EB_LOW              0, 2, 8                  4, 6, 10, 12
128b/132b   slow        EB_LOW              0, 2, 4, 6, 8            10, 12
both        all three   EB_LOW, EB_HIGH     none at 12, five seeds   12
both        all three   EB_LOW, EB_HIGH     none at 30, five seeds   30 (EB_HIGH 43)
==========  ==========  ==================  =======================  ========================

EB_HIGH was EB_LOW + 13 in every case. The failures were wrong or missing
blocks after an underrun, 2 to 61 errors a run. At 64b/66b with slow
clocks the result is not monotonic in EB_LOW (8 failed where 4 and 6
passed), so one seed per case shows where failures occur but not where
they end.

At 12, 25 and at 30, 43 the only messages were adjustment counts: a
128b/132b lane with a slow receive clock that starts at EB_START = EB_HIGH,
or that meets the lost set, made one removal besides its insertions. No
block was wrong and no sticky flag was set.

3. Fix
======

EB_LOW must be at least 12 (specification, section 2.2; interface
specification, section 6), the fill below which a removal is held. It
keeps the lowest read-side fill before an insertion takes effect at 5.4
symbols at 128b/132b. A write of EB_LOW 11 is refused with
``RING_ERR_VALUE``. The rules are now these:

===============================  ==========================================
Rule                             Reason
===============================  ==========================================
12 <= EB_LOW                     removal hold and lowest read-side fill
EB_LOW + 13 <= EB_HIGH           one 128b/132b block plus the fill error
EB_HIGH <= 43                    margin to overflow at 128b/132b
EB_LOW <= EB_START <= EB_HIGH    the read side starts inside the band
===============================  ==========================================

4. Not checked
==============

The sweep is empirical and covers one to five seeds per case, the fixed
lane skews of the testbench and receive offsets of ±4,000 ppm. The bound
of 12 is not derived cycle by cycle. The largest receive lane skew that
still pairs was not swept at the lowest band.
