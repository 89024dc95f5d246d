.. =============================================================================
.. top-mutants-3.rst - mutant check of rtmr_top after the bench extension
.. =============================================================================

===================
Run top-mutants-3
===================

1. Result
=========

The testbench of ``top-mutants-2`` checked several counters and resets on
port 0 only, while the draw spreads over all four partitions. The runs now
read and clear ``PRBS_ERRORS`` and ``SKIP_COUNT`` on all 16 lanes, leave and
re-enter compliance on every port, reset every receive lane with its partner
checked, and drop ``rx_valid`` cycles on port 1. The check then gave::

    FAIL  mutants      1 of 2 items passed, 820 s

The table below compares the two runs.

=========  ================  ================
Draw       top-mutants-2     top-mutants-3
=========  ================  ================
all        21 of 30          24 of 30
control    13 of 20          15 of 20
=========  ================  ================

2. Survivors left
=================

Five survivors are judged to change nothing at the ports: the pairing
window count reloaded by every pass (6 and 94), the removal hold threshold
below the lowest reachable fill (14), the register file written on the
falling edge with data held from the rising edge (33), and an address
register that loads the same value while idle (93). These are reasons from
reading the RTL, not proofs.

Six are real gaps of the testbench and stay open: the generated block
position wrap on ``u_port0`` lane 0 (18), the PRBS checker restart on
``u_port0`` lane 1 (106), the write pointer synchronizer's reset value
(15), the receive reset synchronizer's first stage (30), the pairing window
end (98) and a removal read (99). Catching 18 and 106 would meet the limit
of the whole draw.
