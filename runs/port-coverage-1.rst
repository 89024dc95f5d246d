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

The failure was first taken for a simulation race at the PRBS clock gate.
That was wrong, and the clock gate had no part in it. Two faults of the
testbench caused it:

* The receive driver's PRBS function took its history as an ``inout``
  argument. In the plain build Verilator compiled it so that the history
  was lost between calls, and the receivers sent one PRBS word and zeros
  after it. The coverage build kept the history, so only there did the
  receivers send a true PRBS.
* The transmit monitors started checking before the compliance command.
  The receivers switch to PRBS ahead of that command, so in the coverage
  build the monitors locked onto the forwarded receive PRBS and then counted
  the switch to the transmit generator as bit errors. In the plain build
  the forwarded stream was all zeros, on which a monitor never locks, so the
  run passed without checking that part.

This diagnosis comes from reading the testbench and the change that fixed
it. The old failure was not run again, and why only ports 2 and 3 failed
was not traced. The driver now returns its
history with the word, and the monitors start after the compliance command.
The same change made the read side follow the write pointer for 48 core
cycles at compliance entry, for a separate fault of the RTL. A buffer that
had filled during training still held words from before its last drop, and
the checker seeded on them. The results of the two builds before the fix
are listed below.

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

This run gave no coverage figure. The coverage build passes every run
after the fix, and the figures are given in ``port-coverage-2``.
