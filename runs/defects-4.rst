.. =============================================================================
.. defects-4.rst - skew after a rate change within 64b/66b, partner late
.. =============================================================================

================
Run defects-4
================

1. Runs
=======

The run ``rate_skew`` gained a phase of five passes in which each port's
partner stays on another 64b/66b rate for 1,000 to 3,500 cycles, with its
block framing unbroken: 10 Gb/s to 20.625 Gb/s, 20.625 Gb/s to 10.3125 or
10.0 Gb/s, each 10 Gb/s rate to the other, LINK_ENABLE from DISABLED beside
a partner on another rate (or one that moved there 100 to 2,500 cycles
before the command), and LINK_ENABLE after a core reset beside such a
partner. Each pass holds the skew to specification section 5.9, allows no
overflow or underrun flag from the first command until every lane forwards
again, fails on any block forwarded from before the partner's change, and
watches a window of steady forwarding (specification, section 18.1). The
phase was written from the specification by a writer other than the RTL's
(commit ``91e9753``). The same writer's second change (commit ``7b87957``)
moves the C = 2 set of ``min_count``'s link-enable phase one rate window
later, because the read now starts one window after LINK_ENABLE.

The testbench of commit ``c527bd0`` was built with the sign-off command's
Verilator options at ``-O1`` and run on release 1.4's RTL (commit
``b6b86d4``) and on release 1.5's (commit ``ce97670``). The results are
listed below.

=========  ===============  =============================================  ==========
Seed       Release 1.5      Release 1.4                                    Wall time
=========  ===============  =============================================  ==========
1          pass             fail, 26 stale blocks                          22 s, 9 s
2          pass             fail, 21 stale blocks, 11 flags                21 s, 11 s
3          pass             fail, 22 stale blocks, 9 flags, 1 skew         21 s, 11 s
4          pass             fail, 24 stale blocks, 6 flags                 20 s, 10 s
5          pass             fail, 22 stale blocks, 11 flags, 1 skew        21 s, 10 s
6          pass             fail, 22 stale blocks, 7 flags, 1 skew         23 s, 11 s
7 to 12    pass             not run                                        19 to 22 s
=========  ===============  =============================================  ==========

On release 1.5 the other eleven runs of sign-off and ``rates`` pass at the
default seed with the same testbench, and ``min_count`` also at seeds 2
and 3. ``rate_skew`` now simulates about 190 us against 74 us before, so
its watchdog was raised to 250 us.

2. Failure on release 1.4
=========================

Release 1.4 fails in the first new pass (10 Gb/s to 20.625 Gb/s), at about
80 us, and the run stops after 61 errors before the later passes. At seed
1 the first errors are::

    [80996.713 ns] ERROR p0_h0_rx->p0_d0_tx: stale block 12314 forwarded
      after a restart (first new block 12323)

and at seed 3::

    ERROR rate change to 20.625 Gb/s, partner late: direction 3 adds 40 bits
      of skew (output -8, input -30.70, ..., expected -48 or -28)

The lanes lock on the partner's 10 Gb/s stream, start on it at the
20.625 Gb/s cadence, forward its blocks and underrun. A copy of the
testbench with a higher error limit and the same stimulus in the first
three passes, not kept, failed every new pass on release 1.4, among them
20.625 Gb/s to 10 Gb/s with overflow flags on all 16 lanes and six to
eight directions 6 to 66 bits off the skew of section 5.9.

3. Cause and mend
=================

Release 1.4 took any lock seen after the rate epoch returned as a lock at
the new rate. At a change that keeps the framing, block lock finds a
partner that still sends the old rate, because its headers are valid in
the new framing too, and the read starts on that stream. Read at the
slower cadence the buffers fill and drop words, each lane its own number,
and a running read stops only at an underrun or a command, so the delays
that the drops left stay when the partner changes with lock kept.

Commit ``ce97670`` makes the read side compare the locked stream with the
selected rate (specification, section 5.4). It counts the symbols written
in windows of 1,088 core cycles at the 20 Gb/s rates and 2,176 at the
10 Gb/s rates, in which the cadence reads 1,056 symbols at rates 0 and 2
and 1,024 at rates 1 and 3, and a window within 16 symbols of the
selected rate's count matches. The lane counts as locked from the end of
a matching window to the end of the next one that does not, and windows
start again at every lock, LINK_ENABLE, exit from compliance mode and rate
change. While the partner sends another rate, both lanes follow the
parking rules of an unlocked lane, so no buffer fills, and the lock point
lies past every word of the old stream.

The first form had windows of 544 and 1,088 cycles, margins of 64 and 8
symbols and no new window at LINK_ENABLE. A review of it from the
specification alone (design review, section 11) showed three serious
faults, and the form as built closes them. On the first form, the new
pass of LINK_ENABLE at the link's own rate, with the partner moved about
660 cycles before the command, failed at seeds 1 to 3 with stale blocks
and two to eight overflowing lanes, which is finding W1. The start after
a lock or LINK_ENABLE now waits one window more, 1.02 us at the 20 Gb/s
rates and 2.05 us at the 10 Gb/s rates. The partition's synthesized count
grew from 41,069 to 41,685 cells.

4. Not run
==========

No run aims at offsets near the check's limit of 11,000 ppm, at a partner
that leaves the selected rate within the first window after a command
(the limit that section 5.4 states), or at a 64b/66b stream of control
blocks alone at 128b/132b (design review, W3). The passes use offsets
within 100 ppm. The lock bits of ``LINK_STATUS`` are not checked in the
new passes, and a read that started on the old stream and stopped again
before the partner's change would show only through the underrun flag.
Finding W6 (ACTIVE with nothing forwarded beside a partner that stays on
another rate) and R5 stay open.
