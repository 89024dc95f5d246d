.. =============================================================================
.. survivors-1.rst - tests and reasons for the mutants that survived
.. =============================================================================

===============
Run survivors-1
===============

1. Result
=========

``closure-1`` left two survivors of the partition's draws and seven of the
top's. Each was worked through the RTL. Three now fail a testbench check,
one exposed a fault of the RTL that is fixed, four cannot change an output,
and one is open. The sign-off command's mutants check, run on the testbench
with the new checks and before the PRBS fix, gave::

    rtmr_port  all      30 of 30 caught (2 others proved equivalent)
    rtmr_port  control  19 of 20 caught (1 others proved equivalent)
    rtmr_top   all      29 of 30 caught (4 others proved equivalent)
    rtmr_top   control  16 of 20 caught (0 others proved equivalent)

2. Survivors
============

The verdicts are listed below.

==========  ===================================================  ==============================================
Mutant      Change                                               Verdict
==========  ===================================================  ==============================================
port 1      ``dibit_step`` of an insertion, bit 4 stuck at 0     Caught by ``skip_align``: a lane restarted
                                                                 beside a partner that has inserted adds 62 or
                                                                 60 bits of skew.
port 110    PRBS clock gate held open                            RTL fault found, see section 3.
top 7       ``window_q`` load value, bit 0 inverted              Caught by ``skip_align``: lanes that come back
                                                                 10 blocks behind their partners pair and
                                                                 insert.
top 98      ``window_q`` count, bit 1 inverted                   Caught by ``skip_align`` in the same way.
top 33      EB register file write clock inverted                No output changes, reason below.
top 93      ``addr_q`` of the local responder loads when idle    No output changes, reason below.
top 94      ``window_q`` counts with no pass pending             No output changes, reason below.
top 102     ``good_q`` keeps counting while locked               No output changes, reason below.
top 99      ``!jump`` inverted in ``launch_read``                Open, see section 4.
==========  ===================================================  ==============================================

Top 33. The write enable, address and data of the register file all come
from flip-flops on the lane's receive clock, so the inverted clock writes
the same word to the same address half a receive period early. The word
enters the write pointer one rising edge after the normal write and
reaches the read side through two core-clock synchronizer stages, so no
read can reach it before either write.

Top 93. The mutant changes ``addr_q`` only while the engine is idle with no
request. A request in that state is captured in the same cycle as before,
and nothing reads ``addr_q`` while the engine is idle.

Top 94. ``window_q`` is read only while a pass is pending, and a pass
becomes pending only in the branch that loads ``window_q`` with 1 in the
same cycle.

Top 102. The locked branch of block lock does not read ``good_q``. Lock is
left only through reset, a framing change or an invalid header, and each of
these clears ``good_q`` in the mutant too, so the search after a loss of
lock starts from zero as before.

3. PRBS count held at the end of compliance
===========================================

Mutant 110 survived because it behaved as the specification says and the
design did not. The PRBS clock gate stayed open for one cycle after
compliance ended, one cycle too few for the checker's count pipeline to
empty, so the mismatch count of the last checked word waited in the
pipeline and reached ``PRBS_ERRORS`` at the next entry into compliance.
Run ``prbs`` now floods the d1 lanes with bit errors across the end of
compliance, reads the held counts and expects the count to go on from
them::

    ERROR compliance entered again: p0_d1_rx->p0_h1_tx PRBS_ERRORS 1057, 1056 bit errors injected

The same line came on all four d1 lanes, and mutant 110 passed the check.
The gate now stays open for two cycles after compliance ends
(``rtmr_lane``), and every run passes from seeds 1 and 2 and from all ones
at RTL. With the pipeline emptied, a gate held open changes no output, so
the mutant is a power-only enable.

4. Open
=======

Top 99 acts only while a removal is held, when fewer than 12 symbols were
buffered. Every in-range configuration found arms a removal at 17 symbols
or more, and the drift within one SKIP interval is at most half a block.
No test reaches the hold, and no proof shows that none can.
