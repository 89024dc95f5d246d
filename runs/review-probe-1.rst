.. =============================================================================
.. review-probe-1.rst - review findings of release 1.1 run on the RTL
.. =============================================================================

====================
Run review-probe-1
====================

1. Run
======

The design review of release 1.1 (design review, section 5) found its
faults on the documents alone. Each was then driven in simulation on the
release 1.1 RTL (``eco/rtl.patch`` and ``eco/rtl2.patch``) and on release
1.0's ECO'd RTL, with a copy of the testbench that adds a run ``review``
with one phase per finding and prints of each lane's start, lock, pass,
arming and fill. That copy is a probe and is not part of the project's
testbench. Each build was made with Verilator, and each run was seed 1 with
random reset values. Fills are read-side fills in symbols, and the default
thresholds are EB_LOW 24, EB_HIGH 40 and EB_START 32.

2. Result
=========

Five of the seven serious findings show on release 1.1, and every one of
them shows on release 1.0 in the same way. F2 does not happen. The results
are listed below.

=====  ===========  ===========  ==================================================================
ID     Release 1.1  Release 1.0  Evidence
=====  ===========  ===========  ==================================================================
F1     shown        shown        locked at fill 14, started alone at 32, about 20 symbols received
                                 before lock forwarded; a start at the partner's delay forwarded
                                 about 38; the first pass after a restart unpaired in 4 of 40
F2     not shown    n/a          the unlocked lane's fill falls to zero at EB_START, and its
                                 partner starts at fill 32 with no overflow flag after 10 us
F3     shown        shown        slow: start at fill 8 beside an unlocked partner, underrun 1.6 us
                                 later; fast: 95 overflow events while waiting, start at fill 62
F4     shown        shown        read restarted 4 cycles after a rate change on the old lock and
                                 rejoined at relock without a restart
F5     shown        shown        an insertion armed alone disarmed at paired-mode entry, lowest
                                 fill 3 in the band 12/25 at 4,000 ppm slow
F6     shown        shown        rate 2, 25 ns of skew, one lone removal: passes 33 cycles apart,
                                 89 unpaired passes, overflow on lane 1
F7     premise      premise      start alone at fill 52 (EB_START + 20); the starting lane stayed
                                 at 54 or below, its waiting partner overflowed
M5     refused      refused      ``0x0000_093C`` and ``0x0003_283F`` answered ``RING_ERR_VALUE``
M6     next cycle   not decided  a lane held at fill 22 started in the cycle after EB_START 16
=====  ===========  ===========  ==================================================================

On the way the probes found that a lane parked at its partner's delay
overflows whenever that delay is about 50 symbols or more (O1 of the design
review), with a locked partner as with an unlocked one.

3. What was not run
===================

The margin of F1 at the drift limit was not measured, and neither were
F6 at rates 0 and 3 nor more starts of F7. Most probe runs end in
``BENCH FAIL`` because the probe restarts lanes without restarting the
testbench's stream monitors. Those errors were not read one by one and
are not counted as faults. The faults above stand on the probe's own
prints.

4. Status
=========

The findings that show are open in release 1.1, each with a row in
``signoff/pending`` (``review_start_cases``). They concern starts beside a
partner, rate changes and the return to paired mode, which release 1.1's
change does not reach.
