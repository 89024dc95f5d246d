.. =============================================================================
.. port-coverage-1.rst - first coverage check of rtmr_port
.. =============================================================================

=====================
Run port-coverage-1
=====================

1. Result
=========

The partition's second mutant run also built the testbench for line
coverage (Verilator ``--coverage-line``). The bench and mutant checks
passed, and the coverage build failed run ``prbs``::

    ERROR coverage     1 of 2 items passed, 123 s
        error run: run test=prbs of rtmr_tb does not pass: BENCH FAIL (8 errors),
        after: [2912.705 ns] ERROR p2_h1_rx->p2_d1_tx: transmitted PRBS bit
        error after 314 bits
    PASS  bench        18 of 18 items passed, 123 s
    PASS  mutants      2 of 2 items passed, 395 s
    figures: bench_lane_gbps=20.627

All eight errors are PRBS bit errors on the transmitted streams of ports 2
and 3. The other nine runs passed in the coverage build. The plain build of
the same sources passes every run, ``prbs`` included, and the coverage
build fails ``prbs`` deterministically.

2. Diagnosis
============

The failure is under investigation as a simulation race at the PRBS clock
gate, which only the coverage build exposes. No RTL change has been made
for it yet. The results of the two builds are listed below.

===============================  ====================  ====================
Check                            Plain build           Coverage build
===============================  ====================  ====================
Run ``prbs``                     passes                fails, 8 errors
Other nine runs                  pass                  pass
===============================  ====================  ====================

The same sign-off run gave the partition's mutant figures: 28 of 30 caught
in the draw of all mutants (93%) and 18 of 20 in the control draw (90%),
both above their limits.

3. Open
=======

Coverage is not yet part of CI. It joins at RTL freeze, and this failure
must be resolved before then.
