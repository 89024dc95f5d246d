.. =============================================================================
.. survivors-3.rst - checks for the mutants that release 1.5's record left
.. =============================================================================

===============
Run survivors-3
===============

1. Result
=========

The record run of ``release-1.5`` (testbench of commit ``c527bd0``) left
three mutants that no run caught and that earlier records had not
explained: the partition's control mutant 99, the top's control mutant 110
and the top's control mutant 99. Each now fails a testbench check written
from the specification by a writer other than the RTL's, and the release
run of ``release-1.5`` (testbench of commit ``00191df``) caught all three
with the same draws.

==============  ===================================================  ==================================================
Mutant          Change                                               Verdict in the release run
==============  ===================================================  ==================================================
partition 99    ``!tx_enable`` stuck at 0 in the EB read's           Caught by ``eb_thresholds``, fill of a disabled
                ``drain``, lane 0                                    port bounded to 8 symbols (commit ``4437d41``)
top 110         reset of lane 0's rate epoch and hold held on,       Caught by ``rate_skew``, ``EV_LOCK`` 0 after a
                ``u_port0``                                          rate change within 64b/66b (commit ``8e4bd84``)
top 99          ``!jump`` inverted in ``launch_read`` of             Caught by ``eb_thresholds`` again; the phase now
                ``u_port3.g_lane[3]``                                runs twice as long (commit ``1aebb68``)
==============  ===================================================  ==================================================

The draws of the release run then left 28 of 30 and 18 of 20 at the
partition and 28 of 30 and 16 of 20 at the top.

2. Partition 99
===============

Specification 5.4 says that while the link is DISABLED the read pointer
follows the write pointer, which keeps the EB empty. With the mutant a
disabled lane parks its read only once its fill reaches EB_START, like an
unlocked lane. Release 1.5's rate check makes every lane of a disabled
link count as unlocked, so the mutant changes nothing that a start or a
forwarded symbol shows. ``eb_thresholds`` now reads ``LANE_STATUS`` of
every lane of port 2 five times over 2.5 us while the link is DISABLED and
its partners send, and fails on a fill above 8 symbols (the empty buffer,
the read side's lag of up to 6 symbols and a word in progress). On a
hand-made copy of the RTL with the mutant in every lane it fails::

    [38349.750 ns] ERROR link disabled: p2_h1_rx->p2_d1_tx fill 26 with the link disabled, at most 8 allowed

and on the RTL the highest fill read is 2.

3. Top 110
==========

Interface section 11.1 says that every rate change drops lock on every
lane, also one that keeps the framing, so a locked lane logs ``EV_LOCK`` 0.
With the mutant, lane 0 of port 0 never toggles its rate epoch and keeps
its lock at such a change, and the rate check still holds its read until a
window matches, so no forwarded symbol shows it. ``rate_skew`` now reads
the event log after each rate change within 64b/66b and fails on a lane
that was locked before the command and logs no ``EV_LOCK`` 0 before the
partner changes. The log can lose an event at a full source queue
(specification, section 13), so a lane is excused in one pass only if
``LOG_DROPPED`` grew by as many events as lanes are missing, and every
lane must show its drop in one of the three passes. In the release run the
mutant fails with::

    [99457.250 ns] ERROR rate change to 20.625 Gb/s, partner late: p0_h0_rx->p0_d0_tx was locked before the command and logs no EV_LOCK 0 among the 41 log entries after it

The check adds about 21 us of simulated time to ``rate_skew``, which now
ends at about 213 us.

4. Top 99
=========

The mutant stalls the landing read for one cycle at each removal, which
underruns the realignment buffer in only some removals (``survivors-2``).
The phase of ``eb_thresholds`` that aims at it made 20 removals on each up
lane of port 3, one at every offset of the EB word, and whether one of
them underruns depends on where the chunks fall. With the testbench of
``c527bd0`` none did, and the mutant survived the record run; with the
disabled-port check in front of the phase, which moves it by 3.3 us, the
mutant failed in the release run::

    [46040.494 ns] ERROR p3_d1_rx->p3_h1_tx: block 5389 (KIND_DATA) expected, KIND_DATA block 000000000000000000876a7a657309cc6 forwarded

The phase now runs 12.5 us instead of 6 us and asks for at least 36
removals on each up lane. On a hand-made copy with the mutant in lane 3 of
port 3 alone, lane 15 underran 6 times in its 40 removals and made only
33, and the run fails. At the measured rate of about 15% per removal, the
chance that 36 removals miss it is about 0.3%. The doubled phase came
after the release run. The mutants check of clean-clone CI on commit
``1aebb68`` ran the same draw on it and caught the mutant with
``eb_thresholds``, and mutant 110 with ``rate_skew``, at 28 of 30 and 16
of 20.

5. Not run
==========

The remaining survivors are those of earlier records: at the partition
``park_at_write``'s ``!running_q`` stuck at 1 and ``!lock_reached_q``
inverted and stuck at 1, and a bit of ``difference_settle_q`` stuck at 1;
at the top a constant of the synchronizer reset, the EB write clock
inverted, the sideband ``request_valid`` stuck at 1, lane alignment's
``pending_q != 0`` stuck at 1 and a bit of its ``window_q`` inverted, and
the EB read's ``target_locked`` term stuck at 0. No better test was
written for them in this run.
