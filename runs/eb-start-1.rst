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

The first record took the fill to fall for up to three intervals before it
turned. That was not the cause. The run was repeated on release 1.0's
ECO'd RTL with the case applied (seeds 1 and 2 give the same lines) and
traced register by register in ``rtmr_eb_read``, ``rtmr_eb_write`` and
``rtmr_lane_align``.

**Removals on draining lanes.** ``p3_h0`` started its read at 16,689.0 ns
at ``fill_q`` 12 while its synchronized lock was still 0, because the start
rule of its own read (``start_own``) did not read lock. An unlocked lane
tags every word as unlocked, so it reported no ``os_pass``, lane alignment
saw it down, and nothing was decided or armed. The fill drained with no
adjustment from 12 to 2. The lane locked at 17,880.4 ns and underran at
17,915.3 ns. Its partner ``p3_h1`` had meanwhile found a full buffer (below)
and started alone at ``fill_q`` 64 at 17,916.2 ns, and ``p3_h0`` restarted
beside it at the partner's delay, ``fill_q`` 52. Once paired, lane
alignment read the true fills and decided REMOVE three times (fills 46, 38
and 26), then NONE twice, then INSERT from 19,869.9 ns. The decision read
no wrong fill. The lanes ran on a buffer that had overflowed.

**Overflow on a slow lane.** ``p3_h1`` waited to start beside ``p3_h0``.
Its stopped read moved to the partner's place (``partner_place``) only
while that place was at least two words behind the write pointer
(``target_written``). With ``p3_h0`` nearly empty, at 17,787 ns the place
was word 56, the write pointer 57 and the stopped read 55, so the read
stayed at 55 while the writer ran on. At 17,847.5 ns ``rtmr_eb_write``
found 32 words stored and dropped words, which set ``LANE_STATUS`` bit 2
(``00031317``). ``p3_h0`` shows bit 3, the underrun (``00030e1b``).

**Wrong blocks on port 1.** In the variant that started port 1 at the bottom
of the band at -10,000 ppm, ``p1_h0`` started unlocked at 16,687.1 ns and
underran at 17,865.4 ns. ``p1_h1``'s stopped read overflowed as above and
started alone at ``fill_q`` 64. ``p1_h0``'s stopped read then stood at its
underrun position, because its place at the partner's delay lay behind it,
and its own writer dropped words (17,942.5 and 17,956.7 ns). At 17,973.6 ns
it started at the partner's delay, at a point before the dropped words, and
forwarded around them::

    [18004.184 ns] ERROR p1_h0_rx->p1_d0_tx: SKIP set at block 384 sent with counts '{'h3, 'h3, 'h3}, forwarded as '{'h3}

**The start margin.** With lock and the stopped read corrected, a locked
restart at EB_START 12 still fell to a fill of 2 at its second set before
the first insertion took effect. The first set after a start comes less
than one interval later, and an insertion decided there is made at the
second set. At the start the realignment buffer takes up to 4 symbols of
the fill at the 20 Gb/s rates. The lowest fill is therefore EB_START - 4 -
one block, 1.4 symbols at 128b/132b with EB_START = EB_LOW 12. The
specification, section 20.2, derives the rule EB_LOW + 4 <= EB_START from
this.

3. Fix
======

Release 1.1 (specification, section 20; ``eco/rtl2.patch``) starts a lane's
own read only while it is locked, makes a stopped read follow the write
pointer when it is unlocked at EB_START or its place at the partner's delay
lies past the write pointer, lets it follow that place whenever the place
is at or behind the write pointer, and refuses ``EB_THRESH`` writes with
EB_START below EB_LOW + 4. The measured intervals and fills of the fixed
RTL at -10,000 ppm with sets every 48 blocks are listed below. T is one
set interval (320 ns at 128b/132b, 155 ns at 64b/66b).

===============  =========  ===========  ==================  ===================  ===================
Lane             Framing    Start fill   Set 1               Set 2                Set 3
===============  =========  ===========  ==================  ===================  ===================
``p3_h0`` at 16  128b/132b  16, then 12  0.20 T, 12, NONE    1.19 T, 9, INSERT    2.18 T, 6, inserted
``p1_d0`` at 16  128b/132b  16, then 13  0.51 T, 13, NONE    1.50 T, 8, INSERT    2.49 T, 5, inserted
``p2_h0`` at 16  64b/66b    16, then 12  0.59 T, 12, INSERT  1.58 T, 9, inserted  none
``p0_h0`` at 16  64b/66b    16, then 12  0.59 T, 12, NONE    1.58 T, 11, INSERT   2.57 T, 9, inserted
===============  =========  ===========  ==================  ===================  ===================

With the fix every run of the testbench passes on seeds 1 and 2, with and
without the case, and the case's variants (ports 1 and 3 at -10,000 ppm
from EB_START 16, and at +10,000 ppm from EB_START 25) run clean. Release
1.0's RTL fails the case at EB_START 16 as well, so the range rule alone
would not have fixed it.
