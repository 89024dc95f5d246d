.. =============================================================================
.. defects-5.rst - late restart after an rx_valid gap, and its mend
.. =============================================================================

================
Run defects-5
================

1. Cause
========

Release 1.5's rate check cleared its match at the end of any window that
wrote more than 16 symbols short of the selected rate. An ``rx_valid`` gap
of about 17 receive cycles or more therefore failed the window that held
it. A read that the gap had underrun and that was still stopped at that
window's end counted as unlocked, its lock point was cleared, and it
restarted only at the end of the next matching window, at a new lock point.
The symbols written in between, 1,150 to 4,400 core cycles of them, were
never sent. Every restart that the runs of release 1.5 made followed a
receive reset, a rate change or LINK_ENABLE, and the receive pauses of
``resets_alone`` were placed so that each restart fell inside one window,
so no run saw it.

2. Mend and its review
======================

The first form of the mend (commit ``f651454``) stood the window still
from the sixth core cycle in a row without a written symbol and gave back
the five cycles before it. It was reviewed from the requirements, the
specification and the RTL, with two small benches of the review's own,
before layout (design review, section 13). Two findings changed it:

* P1: each left-out gap raised the count by half a symbol at the 10 Gb/s
  rates, because the symbol after the gap counted in one cycle instead of
  two. A 10.0 Gb/s partner with 4 of every 21 receive cycles without
  ``rx_valid`` counted 1,056 to 1,058 at 10.3125 Gb/s and matched, and its
  read started at LINK_ENABLE.
* P3: a window could end in the first five cycles of a gap, before the gap
  was found, and count up to five symbols short.

The form laid out (commit ``7728f57``) gives back four cycles at the 10 Gb/s
rates, ends a window only in a cycle that writes a symbol, and lets a
window that left out more than 16 gaps keep the match that it had. In the
review's bench of the EB read alone it gives the results below.

================================================  ================  ================
Case                                              f651454           7728f57
================================================  ================  ================
Rate 3 partner at rate 2, 17 on and 4 off         every window      no match
Rate 3 at rate 2, 8,000 ppm, 64 on and 3 off      matches           no match
Right rate, 200 on and 3 off, 0 and -11,000 ppm   matches           matches
Each rate at ±11,000 ppm, no gap                  matches           matches
Pairs 3/2, 2/3, 1/0, 0/1 at ±11,000 ppm           refused           refused
Gap at window end, rate 0, -10,000 ppm, 2 short   fails (-17)       matches
================================================  ================  ================

Finding P2 (a partner that comes back from a gap at another rate of the
framing, with lock kept, is forwarded) was not adopted: a bound on the gap
would bring the loss back for longer gaps, which the interface allows.
Specification 5.4 states the case.

3. Test
=======

``resets_alone`` gained a phase, written from the specification by a
writer other than the RTL's. Each port runs one rate (20.625 Gb/s at
64b/66b, 20.0 Gb/s at 128b/132b, 10.3125 and 10.0 Gb/s), and every lane
gets 16 gaps of 66 receive cycles, each 5/16 of a rate window after the one
before, so that the gaps start at 16 phases of the window wherever the
windows lie. Both lanes of each down direction pause together (lane 1 four
receive cycles after lane 0), and one lane of each up direction pauses
beside its forwarding partner. After each gap the phase bounds the first
bit sent against the first bit received after the gap, the time from the
gap's end to the first restarted word, the skew of specification 5.9 and
the partner's undisturbed stream. The receive-pause phase no longer places
its pauses inside one window.

The testbench of commit ``6aef63a`` was built with the sign-off command's
Verilator options at ``-O1`` and run on release 1.5's RTL (commit
``6bf609a``), on the first form of the mend and on the form laid out.

=====  ==================================================  ===============  ===============
Seed   Release 1.5                                         f651454          7728f57
=====  ==================================================  ===============  ===============
1, 2   fail, 40 errors, first: no restart at 20.0 Gb/s     pass             pass
3      fail, 40 errors, first: no restart at 20.625 Gb/s   pass             pass
4      fail, 40 errors, first: no restart at 20.0 Gb/s     pass             pass
5, 6   fail, 40 errors, first: no restart at 20.625 Gb/s   pass             pass
7-12   not run                                             pass             pass
=====  ==================================================  ===============  ===============

At seed 1 release 1.5 stops with::

    [28817.423 ns] ERROR gaps at 20.0 Gb/s, p1_h0_rx->p1_d0_tx gap 1: no
      restart within 270 cycles after rx_valid returned, at most 55 allowed

On the form laid out, all twelve sign-off runs pass at seed 1 and
``resets_alone`` at seeds 1 to 12. The run simulates 74 us against 49 us
before, and on the shared machine its wall time at seed 1 was 9 to 12 s
against 6 to 9 s before. Its figures over seeds
1 to 12 are listed below, with the first bit sent after a restart counted
from the first bit received after the gap (negative: nothing lost).

============  ============  ===============  =====================  ============================
Rate          Lane 0 bits   Lane 1 bits      Beside partner, bits   Restart, core cycles
============  ============  ===============  =====================  ============================
20.625 Gb/s   -20           259              -20 to 200             46-47, 60, 45-57
20.0 Gb/s     -40 to -20    220 to 240       -40 to 240             46-47, 60-61, 45-61
10.3125 Gb/s  -40 to -20    59               -40 to 40              84-86, 94-95, 82-92
10.0 Gb/s     -20           60               -21                    86-88, 96, 86-88
============  ============  ===============  =====================  ============================

Lane 0 beside its stopped partner loses no bit received after the gap. Lane
1 restarts at lane 0's delay once lane 0 is steady, about 13 core cycles
after lane 0 at the 20 Gb/s rates, and the bits that lane 0 sends meanwhile
are not sent on lane 1 (59 to 259 bits). A lane beside a forwarding partner
loses none unless a SKIP set of the partner leaves it unsteady at the
restart, and then up to 240 bits. Both follow the start rule of
specification 5.9, which the test allows for; they are listed as open.
The least time margins are 7 cycles (lane 0), 31 (lane 1) and 180 (beside
a partner).

The fault of ``survivors-4`` (the assignment of ``lock_distance`` removed)
was applied to the first form of the mend, and the run fails with it at
seeds 1 to 6, first in the gap phase (a first bit sent 380 to 1,420 bits
after the first bit received after a gap). In a copy of the testbench
without the gap phase, the same fault fails at seeds 1 to 6 with 10 to 13
errors each, all from the receive pauses, so their own catch holds.

4. Not checked
==============

* No run of the testbench aims at P1 or P3: a partner at another rate with
  many gaps, or a gap at a window end at 10,000 ppm. They were run only in
  the review's own benches, which model no synchronizer jitter.
* No run aims at P2, a partner that comes back from a gap at another rate.
* The gaps are 66 receive cycles long at 100 ppm. Random lengths (132 to
  330), gaps too short to underrun or to be left out, and gaps in the first
  window after a lock or a command are not run.
* On release 1.5 the phase fails mostly as "no restart before the next
  gap", because 3 or 4 gaps fall in each window. Its lost-bit and late-word
  messages were seen on release 1.5 only in a copy of the testbench with
  the gaps 37/16 of a window apart (for example, a first bit sent 40,680
  bits after the first bit received and a word 2,210 cycles late).
* The gaps are kept away from SKIP sets, and TS2 blocks are stopped while
  the links are ACTIVE, because the trace-back of the first bit cannot tell
  the IDLE blocks sent during a gap from mostly-zero control blocks. A
  restart inside a SKIP set or a training set is not run, and a partner
  that arms an adjustment during the phase fails it rather than being
  judged.
* The window's count is not read. That it stands still is checked only
  through 3 or 4 left-out gaps in each window that must still match.
