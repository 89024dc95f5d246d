.. =============================================================================
.. defects-3.rst - skew after a rate change with the partner late
.. =============================================================================

================
Run defects-3
================

1. Runs
=======

The run ``rate_skew`` holds the skew after each rate change with the
partner late to specification section 5.9 (section 18.1). It was run on
release 1.3's RTL (commit ``0b5ee2f``) and on release 1.4's RTL (commit
``339c9c6``), first with release 1.3's testbench and then with the
testbench of this record's commit, to which a check was added, written
from the specification by a writer other than the RTL's: the sticky
overflow flag of every lane is cleared before the first command of each
rate-change pass and read when the port is ACTIVE again, and a set flag
fails the run (specification, sections 5.4 and 7.9: no buffer overflows
while both reads wait). The benches were built with Verilator at ``-O0``
and ``-O1`` with the sign-off command's options. The results are listed
below.

=====  ==========================  ============================  ============
Seed   Release 1.3, old testbench  Release 1.3, new testbench    Release 1.4
=====  ==========================  ============================  ============
1      fail, 3 directions off      fail, 16 overflows, 3 off     pass, pass
2      fail, 4 directions off      fail, 16 overflows, 3 off     pass, pass
3      fail, 3 directions off      fail, 16 overflows, 1 off     pass, pass
4      fail, 1 direction off       fail, 16 overflows, 2 off     pass, pass
5      fail, 2 directions off      fail, 16 overflows, 1 off     pass, pass
6      fail, 2 directions off      fail, 16 overflows, 1 off     pass, pass
=====  ==========================  ============================  ============

A direction that is off adds 20 to 60 bits of skew with the old testbench
and 40 bits with the new one, whose clearing writes move the commands in
time. On release 1.4 ``rate_skew`` also passes at seeds 7 to 12 with both
testbenches, and the other eleven runs of sign-off and ``rates`` pass at
the default seed. The lane unit runs (specification, section 18.3) on
commit ``0836ca7`` passed 67 of 69, five of them in the four-state
simulator. The two ``+prbs_late`` runs did not end and were stopped, as on
earlier releases, so they count as failed.

2. Failure on release 1.3
=========================

At seed 1 the first errors on release 1.3 are::

    [54053.961 ns] ERROR direction 3: output skew 2 bits at block 8299,
      input -28.38 bits (stream -158), phase 0.932 ns, expected -38
    [54141.726 ns] ERROR rate change from 20.0 Gb/s, partner late: direction 0
      adds 60 bits of skew (output 16, input -27.26, stream -283, phase 1.574 ns,
      expected -44 or -24)

Every error is a skew of whole symbols (20, 40 or 60 bits) in a direction
after the second rate change, from 20.0 Gb/s to 10 Gb/s, and each direction
that was off stayed off for the rest of the run.

3. Cause and mend
=================

The read side stops only in the cycle in which the rate changes. Its start
conditions read the lock and the lock point, which still hold the old
framing's lock, because the new framing reaches block lock through a
two-stage synchronizer and the loss of lock comes back through another. One
lane therefore restarted on the old lock and kept running when lock fell.
While the partner still sent the old rate it read at the new cadence and
dropped words, and its partner lane followed its place and dropped words
too. When the link partner changed, the second lane started at the first
one's delay from symbol counts that lacked the dropped words.

Commits ``0836ca7`` and ``339c9c6`` mend both parts.

* Every rate change toggles a rate epoch that crosses to block lock beside
  the framing. Block lock drops lock when the new epoch arrives, also at a
  change that keeps the framing, and returns the epoch beside the lock. The
  read side counts the lane as unlocked from the change until one cycle
  after the epoch has come back, so the lock point is cleared and both
  reads stay stopped until lock at the new rate. The first form of the
  hold also waited for lock low, which two rate changes within one receive
  period could make wait for good (design review, R2); commit ``339c9c6``
  ends it one cycle after the epoch returns, because the returned epoch and
  the lock come back through synchronizers that differ by one cycle at
  most.
* Each lane counts the EB words written since its overflow toggle last
  arrived. A start at the partner's delay needs 40 in the waiting lane, and
  the partner counts as steady only with 40 and with its lock at the
  current rate.

Each part alone was also tried with release 1.3's testbench, in copies of
commit ``0836ca7``'s RTL that are not kept. Without the epoch (variant A,
the lane's lock taken as it arrives) and without the drop count (variant
B), ``rate_skew`` passed at seeds 1 to 6 in both cases: either part alone
kept the second lane from starting at a wrong delay there. Without the
epoch a lane still restarts on the old lock and overflows while its
partner waits, which specification section 5.4 excludes, so the overflow
check was added. With it, variant A fails at seeds 1 to 6 (16 overflows
each, and one direction off at seed 2). No run shows that the drop count
is needed: it acts only where a lane starts beside a partner whose buffer
dropped words, which no run aims at, and a mutant of it can survive.

4. Not run
==========

No run aims at a late partner on a rate change that keeps the framing,
where the lanes can lock on the old rate's stream and the skew is not
restored (design review, R1, open), at two rate changes less than one
receive cycle apart (R2), or at a partner that loses lock in mid-traffic
while the other lane waits (F3). Findings F5, F7, O1, G5 and R5 of the
design review have other causes and stay open.
