.. =============================================================================
.. defects-2.rst - testbench phase for the lane lost after a rate change
.. =============================================================================

================
Run defects-2
================

1. Runs
=======

The testbench of commit ``a1b6ebc`` was built with Verilator (``-O0``) and
run on two RTL trees: release 1.2's RTL (commit ``4d5f2c1``) and the RTL of
commit ``8a847b6``, which mends the retire pointer of ``rtmr_eb_read``. The
new phase of ``rates`` (specification, section 18.1) was written from the
defect report and the specification by a writer other than the RTL's. It
changes every port from 10 Gb/s to 20.0 Gb/s and back with the partner on
the old rate for 1,000 to 3,500 cycles, and the second change is given
three times, because one command leaves a stuck lane in about one direction
of four. The results of ``rates`` at seeds 1 to 6 are listed below.

=====  ======================  =====================================  ============
Seed   Release 1.2             Lanes that never forward again on 1.2  ``8a847b6``
=====  ======================  =====================================  ============
1      fail (52 errors)        6                                      pass
2      fail (36 errors)        4                                      pass
3      fail (36 errors)        4                                      pass
4      fail (61 errors)        7                                      pass
5      fail (19 errors)        2                                      pass
6      fail (26 errors)        3                                      pass
=====  ======================  =====================================  ============

On commit ``8a847b6`` the other eleven runs pass at seed 1 with this
testbench. In ``-O2`` builds ``rates`` took 3.0 s of wall
time before the phase and 7.5 s with it, so the phase adds about 4.5 s to
the sign-off bench.

2. Failure on release 1.2
=========================

At seed 1 the first errors on release 1.2 are::

    [57041.726 ns] ERROR rate change from 20.0 Gb/s, partner late: p0_h0_rx->p0_d0_tx
      does not forward its receive stream
    [57041.726 ns] ERROR rate change from 20.0 Gb/s, partner late: direction 0 has no
      skew sample after the restart

followed by fills of 0, the overflow flag in ``LANE_STATUS`` and data
blocks missing from the watched window. The stuck lanes include lanes 0 and
2 as well as 1 and 3: a lane 0 that stops beside a running lane 1 follows
its partner's place in the same way. A trace of the stuck lane in a debug
build showed ``read_word_q`` at the write word, ``retire_q`` 32 words
behind it and both unmoving, as the defect report describes.

3. Cause and mend
=================

A stopped read follows its partner's place while that place lies ahead of
it and at or behind the write pointer. While the lanes are unlocked after
the rate change the count difference drifts, the place can lag the write
pointer by up to 31 words, and the buffer fills. One more written word puts
the place 32 words behind, and the read parks at the write pointer, 32
words past the retire pointer. The retire pointer stepped only at distances
of 1 to 31, because a distance of 32 or more read as the read lying behind
it, so it never moved again.

The stopped read never moves back and never passes the write pointer, so
its distance from the retire pointer is 0 to 32. The retire pointer now
steps at 32 as well (commit ``8a847b6``). A read that jumps to the write
pointer of a full buffer at compliance entry or at LINK_DISABLE takes the
same path and is mended with it; no run aims at those two cases.

An assertion of that range (retire pointer at most 32 words behind the read
and the write pointer) was tried in the RTL and removed again:
``resets_min`` core-resets the design with every receive clock stopped, the
write side then keeps its old pointer, and the read side saw a write
pointer 36 words ahead of a freshly reset retire pointer. That state lies
outside specification section 3.5, whose core reset must clear every
receive clock's domain, which a stopped clock cannot do.

4. Skew after the rate change
=============================

The phase reports the skew at the start after each rate change but does
not judge it, and the run ``rate_skew`` judges it too. On commit
``8a847b6`` at seed 1 ``rate_skew`` fails::

    [54141.726 ns] ERROR rate change from 20.0 Gb/s, partner late: direction 0 adds 60
      bits of skew (output 16, input -27.26, stream -283, phase 1.574 ns, expected -44 or -24)

and adds 40 bits in two more directions. At seeds 2 to 6 it fails as
well, in one to four directions each, by 20 to 60 bits either way. A trace showed a lane that
restarts on its old lock one cycle before lock drops after the command, and
a partner that starts beside a lane that is still unlocked. These are
findings F4, F3 and O1 of the design review (section 5), open in the
pending row ``review_start_cases``, and the skew of a whole word (20 or 40
bits) shows the words dropped in those starts. ``rate_skew`` stays in the
testbench as a listed miss, outside the twelve runs of sign-off.
