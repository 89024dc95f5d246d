.. =============================================================================
.. survivors-2.rst - checks for top mutant 99 and ECO mutant 92
.. =============================================================================

===============
Run survivors-2
===============

1. Result
=========

The two survivors that ``survivors-1`` and ``eco-signoff-1`` left without a
test now fail a testbench check. Both checks were written from the
specification and reproduced on a hand-made copy of the RTL with the
mutant in the one instance that the draw names, with the assertions taken
out as the sign-off command takes them out. The sign-off command's mutants
check on the new testbench is given in section 4.

==========  ===================================================  ==============================================
Mutant      Change                                               Verdict
==========  ===================================================  ==============================================
top 99      ``!jump`` inverted in ``launch_read`` of             Caught by ``eb_thresholds``, 64b/66b removals
            ``u_port3.g_lane[3]``                                at every offset of the EB word
ECO 92      ``pair_lost`` held at 0 where it clears              Caught by ``min_count``, unpaired passes on
            ``paired_q``, direction 0 of ``u_port0``             port 0
==========  ===================================================  ==============================================

2. Top 99
=========

The mutant lets reads go on while a detected removal is held and blocks
the landing read in the cycle of every jump. The hold was never reached.
The lowest fill two cycles before a detected removal, over 2,589 removals
in probes of every arming path (fill matching after sets lost on one or
both lanes, the paired threshold, single-lane mode, relock, restarts,
EB_START 25, unequal offsets, every lane rate, down to -10,400 ppm), was
14 symbols at 64b/66b, against the hold's 12. The stall at the jump does
act. At 64b/66b the realignment buffer covers a removal's hole with less
than one cycle to spare, and the stall underruns it when the set starts
early in a long detecting chunk, in about 15% of removals. The old
testbench made only four 64b/66b removals on ``p3_d1`` in all its runs,
and with sets every 48 blocks a set start takes only five of the twenty
dibit offsets of the EB word.

The new phase of ``eb_thresholds`` runs port 3 at 64b/66b with both
directions 10,000 ppm off, a set every 49 blocks (0.49 of a block of drift
per interval) and ``EB_THRESH`` 12/25/25, so that each lane removes about
23 times at every offset. The mutant fails on seeds 1 to 6::

    [44388.864 ns] ERROR p3_d1_rx->p3_h1_tx: block 4850 (KIND_DATA) expected, ... forwarded
    ERROR 64b/66b removals: p3_d1_rx->p3_h1_tx LANE_STATUS 00021a19, expected flags 00000011

The phase adds 12 us of simulated time and 1.3 s to the run.

A derivation that the hold can never act was attempted and is not
complete. Every arming path leaves the removing lane at a registered fill
of at least 17 symbols at 64b/66b (fill matching with the emptier lane at
EB_LOW 12) when the decision is made, and the largest fall of that fill
within one interval, measured at -10,400 ppm, was 5 symbols, which leaves
exactly 12. The fall is measured, not derived, and the specification's own
figures (a lag of up to 6 symbols plus the read-ahead) allow a larger one,
so the hold path stays unexercised and its margin at 64b/66b is zero.

3. ECO 92
=========

With the mutant an unpaired pass in direction 0 of port 0 leaves
``paired_q`` at 1. ``min_count`` now moves lane 1's sets on port 0 14
blocks (about 48 cycles) behind lane 0's, reads ``LANE_STATUS`` of both
lanes over the ring once the window has expired, and then checks that no
set is adjusted up to the set that pairs the lanes again. The mutant
fails on seeds 1 and 2::

    [33702.250 ns] ERROR unpaired passes: p0_h0_rx->p0_d0_tx LANE_STATUS 01021b11 after the set at block 10478, locked and not paired expected
    [34024.750 ns] ERROR unpaired passes: p0_h1_rx->p0_d1_tx LANE_STATUS 01021c11 after the set at block 10478, locked and not paired expected

The mutant's other effect, ``decide_q`` counting on after a lost pair,
shows only if a pair is lost within four cycles of completing, which the
set spacing rules out. A second pass of the same lane inside the window is
not exercised on port 0.

4. Sign-off mutants
===================

The command's mutants check ran with ``--only design,bench,mutants`` on
commit ``19b1b06`` (the new testbench, frozen RTL and the ECO's patches)
at 3 threads. The draws are unchanged, since the RTL is::

    rtmr_top       all      29 of 30 caught (4 others proved equivalent)
    rtmr_top       control  17 of 20 caught, mutant 99 by test=eb_thresholds
    rtmr_port_eco  all      30 of 30 caught (2 others proved equivalent)
    rtmr_port_eco  control  20 of 20 caught, mutant 92 by test=min_count

The top's survivors are 33, 93, 94 and 102, whose reasons stand in
``survivors-1``. The check for ECO mutant 92 is also in the release
run ``release-1`` (commit ``0ba9a2a``), which runs it on the netlists too.
The phase that catches top mutant 99 came after that commit, so it has run
on the RTL only, and its gate-level runs (``gatesim``) were not made.

5. Weaknesses found
===================

The probes for mutant 99 found two behaviours that the testbench had not
reached:

* With ``EB_THRESH`` 12/25/12 at 128b/132b and a receive clock 10,000 ppm
  slow with sets every 48 blocks, a lane started at the bottom of the band
  underruns before its first insertion (record ``eb-start-1``).
* Sets lost at random on the 10 Gb/s rates at the drift limit also
  underran. Two sets lost in a row double the interval, which is outside
  the drift rule of the specification (section 2.2), so no promise is
  broken, and the case was not pursued.
