.. =============================================================================
.. top-mutants-1.rst - first mutant check of rtmr_top
.. =============================================================================

===================
Run top-mutants-1
===================

1. Result
=========

The top's first mutant check stopped before it drew a mutant. With no
mutant on, the testbench must pass on the RTL as Yosys writes it back out,
and run ``prbs`` did not::

    error run: with no mutant on, run test=prbs of rtmr_tb does not pass on
    the RTL as Yosys reads it: BENCH FAIL (13 errors), after: [2715.074 ns]
    ERROR port 0 local write of 30: sideband line 0 carried a5 00 82 30 04
    01 00 00 00 1a 2a, expected a5 00 82 30 04 01 02 00 00 7a 44

The response to a local write of ``LINK_CONTROL`` carried data byte 1 as 0
instead of ``02``. Run ``prbs`` passed on the RTL itself.

2. Diagnosis and fix
====================

``rtmr_sb_frame_rx`` assembled the data word with an indexed part-select,
``data[8*index_q +: 8] <= byte_data;``. Yosys models it correctly as a shift
and a multiplexer, but its ``write_verilog`` prints a negative-index select
(``byte_data[$signed(-{index_q,3'h0}) +: 32]``) that Verilator misreads
whenever ``index_q`` is not 0. Bytes 1 to 3 of every frame were therefore
lost in the simulation of the netlist as Yosys reads it. Icarus and the
gate-level netlist read the same select correctly.

The byte is now written through a case on ``index_q`` with constant
selects. The figures before and after are listed below.

===============================  ===============  ================
Simulation                       Before the fix   After the fix
===============================  ===============  ================
RTL                              ``prbs`` passes  10 of 10
RTL as Yosys reads it            ``prbs`` fails,  10 of 10
                                 13 errors
===============================  ===============  ================

3. Open
=======

The check went on to draw mutants in ``top-mutants-2``.
