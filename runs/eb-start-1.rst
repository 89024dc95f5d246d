.. =============================================================================
.. eb-start-1.rst - start at the bottom of the band under a large offset
.. =============================================================================

==============
Run eb-start-1
==============

1. Finding
==========

A probe for the top's mutant 99 (``survivors-2``) ran the lowest band of
``eb_thresholds`` with larger offsets than the testbench uses. With
``EB_THRESH`` 12/25/12 at 128b/132b and a receive clock 10,000 ppm slow,
with sets every 48 blocks (0.48 of a block of drift per interval, inside
the rule of specification section 2.2), a lane started at EB_START 12
underruns before its first insertion. The run was repeated on the frozen
RTL at commit ``0ba9a2a`` with one line of the testbench changed, port 3's
host-side offset from -3,500 to -10,000 ppm
(``tests/cases/eb_start_low_band.patch``, which applies to the testbench
with ``patch -p1``)::

    [26634.750 ns] ERROR lowest band: p3_h0_rx->p3_d0_tx at -10000 ppm made 3 removals and 11 insertions, first a removal
    [26794.750 ns] ERROR lowest band: p3_h0_rx->p3_d0_tx LANE_STATUS 00020e1b, expected flags 00000013
    [26794.750 ns] ERROR lowest band: p3_h1_rx->p3_d1_tx at -10000 ppm made 3 removals and 11 insertions, first a removal
    [26954.750 ns] ERROR lowest band: p3_h1_rx->p3_d1_tx LANE_STATUS 00021317, expected flags 00000013
    BENCH FAIL (6 errors)

``p3_h0`` set its underrun flag and ``p3_h1`` its overflow flag. The probe
also saw two wrong blocks forwarded on ``p1_h0`` in a variant that started
port 1 at the bottom of the band. EB_START 18 still underran, while
EB_START 25, or -7,000 ppm, ran clean. The testbench runs this start only
at -3,500 ppm, where it passes.

2. Diagnosis
============

Not complete. After a start the first set pairs the lanes, the decision is
made four cycles after that pair, and the insertion comes at the next set,
so the fill falls for up to three intervals before it turns. At 0.48 of a
132-bit block per interval that is about 9.5 symbols, more than the
margin between EB_START and the underrun when EB_START equals EB_LOW 12.
The range rule EB_LOW <= EB_START does not allow for this, and the
specification's margins (section 2.2) assume a fill that starts inside
the band with the thresholds already acting. Why the slow lanes removed
first and why one set its overflow flag was not found.

3. Status
=========

Open in release 1.0, with a row in ``signoff/pending``. A fix needs an RTL
change of the ``EB_THRESH`` range check (a lower bound on EB_START above
EB_LOW) or a tighter offset rule for starts low in the band, derived in
the specification and run in ``eb_thresholds``. Neither was made, because
either reopens the partition's sign-off.
