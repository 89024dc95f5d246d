.. =============================================================================
.. survivors-4.rst - receive pauses for a lock point that never grows old
.. =============================================================================

===============
Run survivors-4
===============

1. Result
=========

A one-line fault in ``rtmr_eb_read`` passed all twelve runs of the
testbench of commit ``7c8a91b`` at the top level: the assignment of
``lock_distance`` removed, so that the signal is 0 in simulation. A
hand-made copy of the RTL with that line removed passed every run at the
default seed here too. ``resets_alone`` now pauses ``rx_valid`` on four
lanes long after lock (phase ``receive_pauses``), and fails on the copy at
seeds 1 to 6 with the new check's messages alone, while it passes on the
RTL at seeds 1 to 12. The check was written from the specification by a
writer other than the RTL's. No RTL changed.

=====================  =========================  ============================
Bench                  RTL                        ``resets_alone``
=====================  =========================  ============================
commit ``7c8a91b``     line removed               pass (all twelve runs pass)
this run               line removed               fail, seeds 1 to 6, 10 to 13
                                                  errors each
this run               release 1.5                pass, seeds 1 to 12
=====================  =========================  ============================

2. The fault
============

With ``lock_distance`` at 0 the lock point counts as reached in the first
cycle after lock and never grows old (specification, section 5.4). A read
that stops while its lane stays locked, which an underrun does, then keeps
comparing its pointers with the lock point on the 64-word ring. While the
stopped read lies in the half before the lock point it follows the write
pointer and does not start, and a start at the partner's delay is held
while the target lies there. Up to 32 EB words written after the underrun
are then dropped, and the restart comes up to 32 words later. Every restart
of the existing runs follows a receive reset, a rate change or a
LINK_ENABLE, which set a fresh lock point, so none showed it.

3. The check
============

A lane of the testbench can now hold ``rx_valid`` at 0 for a number of
receive cycles with its data held. ``receive_pauses`` runs after the
counted-edge releases of ``resets_alone``, with every port at 20.625 Gb/s
within 100 ppm. Each of four lanes pauses four times for 64 receive
cycles, which underruns its read.

* Port 0's down direction pauses both lanes, lane 1 four or five cycles
  after lane 0, so lane 0 restarts at EB_START and lane 1 at lane 0's
  delay.
* Lane 0 of port 3's down direction and lane 1 of its up direction pause
  alone and restart at the partner's delay.

A pause fails the rate window that holds it, so the lock point is set
again at the end of the next matching window (specification 5.4). Each
pause comes 2,080 valid cycles after the one before, two windows and 32
cycles, so it falls 32 cycles later in its window and stops the read 16
words further round the ring from the new lock point. Four pauses stop a
quarter of the ring apart wherever the lock point lies, and one of them at
least 17 words into the half before it. A pause and its restart are kept
inside one window of each lane involved, because a read still stopped when
its failing window ends restarts one window later by design.

After every pause the first data block forwarded must start at most 41
bits before the pause (the bits that wait in block lock and the packer,
specification 5.1), and no data block before it may start later than 0
bits after the pause for lane 0 at EB_START, 60 bits beside a forwarding
partner, or 720 bits for lane 1 beside the paused lane 0. The block must
be whole at the pin within the time to hold EB_START symbols (or EB_HIGH
and 4 beside a forwarding partner) again, 20 cycles of pipeline, and the
time to send the stream up to that block. The skew of section 5.9 is held
after each restart, a forwarding partner keeps its stream, and the paused
lane reads locked with its underrun flag and no overflow, which a write of
1 clears.

4. Figures
==========

The table gives the RTL's figures over seeds 1 to 12, with the bench of
this run and ``+test=resets_alone +seed=N``.

===================================  ======================  ================  ==========
Paused lane                          First data block        Whole at the pin  Least
                                     from the pause (bits)   (cycles)          margin
===================================  ======================  ================  ==========
Lane 0 at EB_START, partner paused   -40 to +116             49 to 58          7 cycles
Lane 1 beside the paused lane 0      +231 to +521            63 to 78          26 cycles
Beside a forwarding partner          -39 to +296             49 to 68          19 cycles
===================================  ======================  ================  ==========

The copy with the fault fails at every seed, on all three kinds of paused
lane, with lines such as::

    [25395.583 ns] ERROR receive pause of both lanes 1: p0_h0_rx->p0_d0_tx skipped data block 6293 at 598 bits after the pause at bit 414740 and resumed at block 6294, 664 bits after it (at most 0 allowed)
    [25395.583 ns] ERROR receive pause of both lanes 1: p0_h0_rx->p0_d0_tx sent its first data block whole 86 cycles after the pause, at most 59 allowed

The phase adds 11 us of simulated time to ``resets_alone``, which now
ends at 49 us, and about 2.3 s of wall time (6.3 s before, 8.6 s after,
three runs each one at a time).

Clean-clone CI (``.ci/run``) on commit ``881ce9c`` passed all 14 steps in
about 58 minutes at the lowest priority, with the new phase in the bench,
coverage and mutants checks of both levels. Coverage stayed at 99.4% of
lines and 99.0% of branches at the partition and 98.4% and 97.3% at the
top, and the release draws of mutants caught 28 of 30 and 18 of 20 at the
partition and 28 of 30 and 16 of 20 at the top, with the same survivors as
the release run of ``release-1.5``. The partition's survivors in
``park_at_write`` lie in lane 2 of port 0, which does not pause, and the
top's ``target_locked`` survivor delays only the first start after lock.

5. Not run
==========

The pauses run only at 20.625 Gb/s in 64b/66b, none at 128b/132b or
10 Gb/s, and none lands inside a SKIP set of the partner; the bound beside
a forwarding partner holds only because the pauses are placed away from
its sets. The pause schedule rests on an estimate of each lane's window
phase from its first start after LINK_ENABLE; a start that moved by more
than about 80 cycles would fail the check, not pass it. The restart one
window later after a failed window is stated in specification 5.4 and no
run measures it. The least time margin of lane 0 at EB_START is 7 cycles.
Gate-level simulation of the new phase was not run, because no netlist of
either level was built on this machine in this run.
