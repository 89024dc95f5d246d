.. =============================================================================
.. top-mutants-4.rst - mutant check of rtmr_top with reset and SLOS checks
.. =============================================================================

===================
Run top-mutants-4
===================

1. Result
=========

The draw of all mutants now meets its limit. The check was first run on
the RTL and testbench of the PRBS fix, before any change to the testbench,
and gave::

    OPEN  mutants      1 of 2 items passed, 649 s
        fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent)

The PRBS checker restart of ``u_port0`` lane 1 (106, in the control draw),
open in ``top-mutants-3``, was already caught there by run ``prbs``. Its
receivers now send a true PRBS, so a checker that keeps its history counts
errors when compliance is entered again. Six survivors were left in the
draw of all mutants (6, 14, 15, 18, 30 and 33). With the testbench changes below
the check gave::

    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        30 of 30 items passed, 164 s
    FAIL  mutants      2 of 3 items passed, 849 s
        fail pending/all: nothing fails under the pending row rtmr_top:mutants:all: remove the row
        note: survivor 6 (all): rtl/port/rtmr_lane_align.sv:133: bit 0 of the value after ...
        note: survivor 14 (all): rtl/lane/rtmr_eb_read.sv:466: bit 0 of a constant inverted in 'fill_q < 7'd12' ...
        note: survivor 33 (all): rtl/lane/rtmr_eb_ram.sv:16: u_port0.g_lane[0].u_lane.u_lane_rx.u_block_lock.clk inverted ...

Both draws pass, at 90% and 80%. The check fails only on the pending row
that the result has made stale. The results are compared in the table
below.

=========  ================  ================  ================
Draw       top-mutants-3     Before            top-mutants-4
=========  ================  ================  ================
all        24 of 30          24 of 30          27 of 30
control    15 of 20          16 of 20          16 of 20
=========  ================  ================  ================

2. Tests added
==============

Three survivors were real gaps of the testbench and are now caught:

* 18, the block position wrap of the generated stream of ``u_port0`` lane 0
  stuck at 1. The stream still held SLOS blocks, but with gaps between them,
  and the monitor counted each block that it found. Run ``training`` now
  requires 16 SLOS blocks in a row, each starting where the one before
  ended. The mutant gives runs of one block.
* 15, the reset value of the write pointer synchronizer of ``u_port1`` lane
  0 inverted in bit 5. For one cycle after a receive reset the read side saw
  a fill of 126 and started at once. The lane underran later and set its
  sticky underrun flag, which no run read for that lane. Run
  ``resets_alone`` now reads ``LANE_STATUS`` of every lane that it
  restarts.
* 30, the first stage of the receive reset synchronizer of ``u_port3``
  lane 3 never reset. The write side left reset one receive edge early and
  took one symbol more. Run ``resets_alone`` now releases every receive
  reset just after a falling edge, stops each receive clock at the 24th and
  then at the 25th rising edge after the release, and compares the fills of
  all 16 lanes. Every lane shows 14 symbols both times, and the mutant shows
  16 at the 25th edge.

A first attempt at 30 compared the first forwarded word with the word of
the fourth receive edge. It could not work, because an unlocked lane's
reads are popped under SLOS and the first forwarded word is the one at the
head when lock is reached. It was dropped.

Three more changes went into the same testbench. Run ``prbs`` resets one
receive lane in compliance and checks that its counter clears and that
both PRBS units seed again. Run ``ring`` sends a frame with an unknown
command to the top and to port 0, which must answer ``RING_ERR_ADDR`` with
the data as sent and change nothing. Run ``skip_align`` compared
``SKIP_COUNT`` in two gaps of 13 SKIP intervals on all lanes at once. Such a gap lets
4,000 ppm move a fill by about 8 symbols, which can overflow a buffer that
enters it near the top of its band, and the lanes at 128b/132b never
reached the gap, because it was placed by the block count of a 64b/66b
lane. Shifting the run by 150 ns gave::

    [14617.250 ns] ERROR p1_h1_rx->p1_d1_tx: SKIP_COUNT 00060000, transmitted 7 removals and 0 insertions
    [17642.802 ns] ERROR p3_h0_rx->p3_d0_tx: block 5513 (KIND_DATA) expected, KIND_DATA block ... forwarded

The gap now stops one direction at a time, at a block common to both its
lanes, for less than 0.8 us. It passed with shifts of 0, 37, 91, 150, 233
and 377 ns.

3. Survivors left
=================

Three survivors remain in the draw of all mutants, and the reasons below
come from reading the RTL, not from proofs. The window count of
``u_port2.g_direction[1]`` is changed only while no pass is pending, and the
next pass loads it again (6). A removal hold threshold of 13 instead of 12
(14) acts only when the fill is exactly 12 at a removal, below the lowest
fill that the default thresholds allow. The register file of ``u_port0``
lane 0 written on the falling edge (33) holds the data of the rising edge,
and the pointer crossing keeps the read side at least two cycles behind.

Four survivors remain in the control draw, as in ``top-mutants-3``: the
field capture of ``u_sideband0`` loading while idle (93), the pairing window
of ``u_port3.g_direction[1]`` (94 and 98), and the removal launch of
``u_port3`` lane 3 with the jump inverted (99). The last acts only while a
removal is held, which the default thresholds never allow.

An attempt to reach the removal hold (14 and 99) lowered ``EB_THRESH`` of
port 3 to EB_LOW 4, EB_HIGH 10 or 12 and EB_START 2 above EB_HIGH, with all
four lanes removing. The design without a mutant then forwarded wrong
blocks on port 3 in ``skip_align``, while port 3 passed at EB_HIGH 14. No
lower bound of EB_HIGH is specified, so this is open. The case is kept as
run ``eb_thresholds`` of the testbench, with EB_HIGH at 8, 10, 12 and 14
on ports 0 to 3. It is not among the sign-off runs, because it fails::

    [2320.753 ns] ERROR p0_h1_rx->p0_d1_tx: block 719 (KIND_DATA) expected, KIND_DATA block ... forwarded
    [2323.576 ns] ERROR p0_h0_rx->p0_d0_tx: SKIP set at block 720 sent with counts '{'h2, 'h2}, forwarded as '{}
    BENCH FAIL (61 errors)

The run stops at its error limit after 5 us, with errors on ports 0 and 1
only.

4. Cost and open items
======================

``resets_alone`` now runs its ring at 2.5 ns, as the register runs do,
which pays for its 48 added ring reads. The bench check gave
``rtl_simulation_s`` of 31.5 s over the ten runs, on a machine shared with
other jobs, against the limit of 40 s. A quieter comparison with the
previous testbench is given in ``top-coverage-1``.

The stale pending row ``rtmr_top:mutants:all`` must be removed before the
check can pass. The partition's draw was run again with the same testbench
in ``port-coverage-2``.
