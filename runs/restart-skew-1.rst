.. =============================================================================
.. restart-skew-1.rst - restart skew traced to the monitor's stream origin
.. =============================================================================

==================
Run restart-skew-1
==================

1. Result
=========

The gate-level runs of ``closure-1`` failed the exact skew rule after a
single-lane restart from some random start states. The same miss appears
at RTL in Verilator once the start state is random
(``+verilator+rand+reset+2``). Run ``resets_alone`` from seed 2::

    [6104.750 ns] ERROR receive reset alone: direction 0 adds -20 bits of skew (output -16, input 4.06, stream 3, expected 4)
    [10292.250 ns] ERROR receive reset alone: direction 0 adds -20 bits of skew (output -16, input 4.09, stream 3, expected 4)
    BENCH FAIL (2 errors)

Seeds 2 to 12 failed every ``resets_alone`` run and 4 of the 11
``skip_align`` runs, by 20 or 40 bits, in different directions from seed
to seed. Seed 1 passed both.

2. Diagnosis
============

A copy of ``rtmr_eb_read`` printed every read start with its inputs (the
difference of the write symbol counts, the partner's transmitted head and
the target). From seeds 1 to 12 the 49 starts after the first reset were
the same in every value and every cycle, and a failing direction restarted
with exactly the values of a passing one. The design behaves the same from
every start state, and only the testbench's verdict moved.

The transmit monitor gave each block its stream position as the count of
valid transmit words since time zero. Before the core reset acted, a
random start state can drive ``tx_valid`` high on some lanes for one or two
cycles, so the two lanes of a direction counted a different number of
words, and their positions carried a fixed offset of 20 or 40 bits. At
power-up the testbench held only the skew steady, so the offset passed. The
exact rule after a restart compares positions with the receive skew and
found it. The probe of the lane start skew (``lane_start_skew``, direction
3 at 34 bits for 14) had the same cause.

3. Fix
======

The monitor counts stream positions from the release of ``core_rst_n``, so
no word that a start state shows before the reset acted enters them. The
exact skew rule now applies from power-up in every run and after every core
reset, not only after a single-lane restart. The design is unchanged.

4. Figures
==========

The runs of the fixed testbench are compared below. Every run is at RTL in
Verilator with a random start state.

==============================================  ============  ============
Runs                                            Before        After
==============================================  ============  ============
``resets_alone``, seeds 1 to 12                 1 of 12 pass  12 of 12
``skip_align``, seeds 1 to 12                   8 of 12 pass  12 of 12
All 11 runs, seeds 2 and 3 and all ones         not run       33 of 33
Exact rule from power-up, 6 runs, seeds 1 to 3  not applied   18 of 18
==============================================  ============  ============

The sign-off command's ``gatesim`` check, run with the fixed testbench on
the synthesized and routed netlists of ``closure-1``, passes at both
levels (22 of 23 items each; the 23rd is the pending row, which it asks to
remove)::

    FAIL  gatesim      22 of 23 items passed, 778 s
            fail pending/*: nothing fails under the pending row rtmr_*:gatesim: remove the row Pairing at a receive skew beyond the pairing window
(``pair_window_skew``) is not exercised by any run and stays listed.
