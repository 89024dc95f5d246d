.. =============================================================================
.. README.rst - table of the runs
.. =============================================================================

================
Tenrec-RTMR Runs
================

Every run that decided something is listed below, failed runs included,
and runs that need more than a line have a record of their own in this
folder, named after the run. WNS and TNS are the worst and total negative
setup slack in ps at the run's last stage, at SS with 5% OCV derates and
the setup uncertainty, with ideal clocks before the clock tree. Hold is the
worst hold slack in ps, overflow the global-routing overflow in tracks and
DRC the count of routing violations. Area is the standard-cell area in um².
For a synthesis run the area and cell count are the Yosys totals, which
include the four EB register files (329.7 um²). For a placed run they cover
standard cells without taps, fill or macros. Runs of the sign-off command
that check the testbench give no layout figures.

The runs are listed below.

===================  =================================  ======  ========  =======  ==========  =======  ==========  ======
Run                  Stage reached                      WNS     TNS       Hold     Overflow    DRC      Area (um²)  Cells
===================  =================================  ======  ========  =======  ==========  =======  ==========  ======
``port-synth-1``     synthesis, depth 8, LVT only       n/a     n/a       n/a      n/a         n/a      5,246.8     42,028
``port-place-1``     placement, design repair only      -611.9  -150,967  not run  not routed  not run  5,298.8     42,576
``port-synth-2``     synthesis, depth 4, LVT and SLVT   n/a     n/a       n/a      n/a         n/a      4,779.8     37,618
``port-place-2``     detailed placement, setup repair   -0.2    -0.2      not run  not routed  not run  4,807.3     38,191
``top-mutants-1``    sign-off mutants, stopped early    n/a     n/a       n/a      n/a         n/a      n/a         n/a
``top-mutants-2``    sign-off mutants, below limits     n/a     n/a       n/a      n/a         n/a      n/a         n/a
``top-mutants-3``    sign-off mutants, all draw open    n/a     n/a       n/a      n/a         n/a      n/a         n/a
``port-coverage-1``  sign-off coverage, ``prbs`` fails  n/a     n/a       n/a      n/a         n/a      n/a         n/a
``top-mutants-4``    sign-off mutants, both draws pass  n/a     n/a       n/a      n/a         n/a      n/a         n/a
``port-coverage-2``  sign-off coverage and mutants      n/a     n/a       n/a      n/a         n/a      n/a         n/a
``top-coverage-1``   sign-off coverage, lines 98.1%     n/a     n/a       n/a      n/a         n/a      n/a         n/a
``port-signoff-1``   routed, whole sign-off, 3 misses   +16.1   0         +12.0    0           0        5,142.7     41,705
``port-signoff-2``   routed, whole sign-off passes      +17.1   0         +10.7    0           0        5,197.1     41,761
``port-signoff-3``   routed, ``SIGNOFF PASS``           +17.1   0         +10.7    0           0        5,197.1     41,761
``top-place-1``      placement, placed partition view   +0.3    0         not run  not routed  not run  4,571.4     34,630
``top-cts-1``        clock tree                         +22.7   0         +12.3    not routed  not run  4,997.9     38,796
``top-grt-1``        global route                       -1.9    -1.9      +14.9    0           not run  5,005.0     38,874
``top-ir-1``         drop estimate 2.02% / 2.11%        n/a     n/a       n/a      n/a         n/a      n/a         n/a
``top-flat-1``       flat timing, clock tree stages     +180.9  0         +5.3     n/a         n/a      n/a         n/a
``top-route-1``      routed top, final stage            +17.7   0         +3.5     0           1        4,899.4     38,478
``top-signoff-1``    routed, whole sign-off, 5 misses   +21.2   0         +0.2     0           1        4,900.1     38,508
``top-signoff-2``    routed again, 4 misses             +12.9   0         +4.7     0           0        4,900.5     38,504
``port-signoff-4``   ``SIGNOFF PASS``, GDS rewritten    +17.1   0         +10.7    0           0        5,197.1     41,761
``top-ir-2``         command's drop 1.90% / 1.98%       n/a     n/a       n/a      n/a         n/a      n/a         n/a
``top-signoff-3``    rebuilt, stale rows and record     +17.4   0         +2.7     0           0        4,910.3     38,519
``top-signoff-4``    recorded, ``SIGNOFF PASS``         +17.4   0         +2.7     0           0        4,910.3     38,519
``top-flat-2``       flat timing, routed both levels    +192.2  0         +33.6    n/a         n/a      n/a         n/a
``eb-sweep-1``       testbench sweep, EB_THRESH bands   n/a     n/a       n/a      n/a         n/a      n/a         n/a
``closure-1``        clean build, partition, FAIL       +15.4   0         +8.3     0           0        5,447.1     43,617
``closure-1``        clean build, top, FAIL             +10.3   0         +4.7     0           0        4,902.9     38,517
``eco-bench-1``      ECO testbench, ECO'd and frozen    n/a     n/a       n/a      n/a         n/a      n/a         n/a
``eco-flow-1``       ECO on routed partition, misses    -33.5   -312.9    +17.7    0           0        n/a         43,809
``top-slew-1``       top with fanout limit, timing      -1.9    -3.1      +7.0     0           not run  5,033.0     39,728
``restart-skew-1``   testbench, stream origin fixed     n/a     n/a       n/a      n/a         n/a      n/a         n/a
``top-slew-2``       top, setup margin, global route    +15.2   0         +15.0    0           not run  5,033.2     39,729
``survivors-1``      sign-off mutants, new checks       n/a     n/a       n/a      n/a         n/a      n/a         n/a
``eco-flow-2``       ECO cut at armed_q's loads         +15.9   0         +7.2     0           0        n/a         43,746
``eco-top-1``        ECO sign-off, reassembly, flat     -33.5   -312.9    n/a      0           0        n/a         43,809
``closure-2``        clean build, partition, PASS       +14.9   0         +10.0    0           0        5,450.4     43,652
``closure-2``        clean build, top, PASS             +26.7   0         +7.6     0           0        5,033.4     39,727
``eco-signoff-1``    ECO on closure-2, partition OPEN   +15.1   0         +10.0    0           0        5,463.8     43,776
``survivors-2``      sign-off mutants, 99, 92 caught    n/a     n/a       n/a      n/a         n/a      n/a         n/a
``eb-start-1``       probe, underrun at band bottom     n/a     n/a       n/a      n/a         n/a      n/a         n/a
``release-1``        clean build, partition, PASS       +14.9   0         +10.0    0           0        5,450.4     43,652
``release-1``        clean build, top, PASS             +26.7   0         +7.6     0           0        5,033.4     39,727
``release-1``        ECO'd partition, PASS              +15.1   0         +10.0    0           0        5,463.8     43,776
``release-1``        reassembled top, PASS              +26.7   0         +7.6     0           0        5,033.4     39,727
``flat-chip-1``      flat timing, every path, 1.0       +25.0   0         +7.6     n/a         n/a      n/a         n/a
``gates-99-1``       gate-level runs, mutant-99 phase   n/a     n/a       n/a      n/a         n/a      n/a         n/a
``eco-except-1``     ECO except list, stray removal     n/a     n/a       n/a      n/a         n/a      n/a         n/a
``review-probe-1``   review findings on the RTL         n/a     n/a       n/a      n/a         n/a      n/a         n/a
``eco2-flow-1``      release 1.1 change, before repair  -100.4  -767.0    +10.1    0           0        n/a         n/a
``eco2-flow-1``      release 1.1 change, repair round   -70.8   n/a       +10.1    0           0        n/a         n/a
``release-1.1``      release 1.1 partition, FAIL        -70.8   -291.1    +10.1    0           0        n/a         44,162
``release-1.1``      release 1.1 top, FAIL              +26.7   0         +7.6     0           0        5,033.4     39,727
``eco2-flow-2``      lock point change, before repair   -48.1   -358.7    +10.1    0           0        n/a         n/a
``eco2-flow-2``      repair round and SLVT swaps        +10.2   0         +11.4    0           0        n/a         n/a
``release-1.1b``     clean build of release 1.0, PASS   +14.9   0         +7.6     0           0        n/a         n/a
``release-1.1b``     release 1.1 partition, PASS        +10.2   0         +11.4    0           0        5,574.5     44,960
``release-1.1b``     release 1.1 top, PASS              +26.7   0         +7.6     0           0        5,033.4     39,727
``fresh-layout-1``   folded RTL, partition, slew miss   +15.4   0         +10.3    0           0        5,475.3     43,877
``fresh-layout-1``   long nets buffered at 80 um        +14.9   0         +9.2     0           0        n/a         n/a
``flat-sdc-1``       hand-off SDC, flat timing at 10%   +15.4   0         +5.6     n/a         n/a      n/a         n/a
``defects-1``        defect phases, 1.1 fails, 1.2 ok   n/a     n/a       n/a      n/a         n/a      n/a         n/a
``release-1.2``      release 1.2 partition, PASS        +18.5   0         +12.6    0           0        5,635.0     45,237
``release-1.2``      release 1.2 top, 1 rule marker     +22.4   0         +7.5     0           1        5,029.5     39,677
``defects-2``        rate-change phase, 1.2 fails       n/a     n/a       n/a      n/a         n/a      n/a         n/a
``release-1.3``      clean build, partition, PASS       +15.2   0         +9.2     0           0        5,643.1     45,249
``release-1.3``      clean build, top, PASS             +9.5    0         +9.9     0           0        5,029.6     39,686
``defects-3``        ``rate_skew``, 1.3 fails, 1.4 ok   n/a     n/a       n/a      n/a         n/a      n/a         n/a
``release-1.4``      clean build, partition, PASS       +20.4   0         +10.5    0           0        5,676.1     45,333
``release-1.4``      clean build, top, PASS             +23.3   0         +7.7     0           0        5,030.7     39,693
``defects-4``        ``rate_skew``, 1.4 fails, 1.5 ok   n/a     n/a       n/a      n/a         n/a      n/a         n/a
``release-1.5``      clean build, partition, PASS       +26.9   0         +12.2    0           0        5,749.9     45,950
``release-1.5``      clean build, top, PASS             +5.5    0         +11.3    0           0        5,027.4     39,648
``survivors-3``      mutant checks, release run         n/a     n/a       n/a      n/a         n/a      n/a         n/a
``survivors-4``      receive pauses, lock point fault   n/a     n/a       n/a      n/a         n/a      n/a         n/a
``defects-5``        ``resets_alone``, 1.5 fails        n/a     n/a       n/a      n/a         n/a      n/a         n/a
``release-1.6``      clean build, partition, PASS       +27.5   0         +9.8     0           0        5,819.9     46,449
``release-1.6``      clean build, top, PASS             +15.2   0         +9.6     0           0        5,028.1     39,662
===================  =================================  ======  ========  =======  ==========  =======  ==========  ======

1. Testbench
============

All ten sign-off runs of the top-level testbench (``workload``, ``rates``,
``resets_alone``, ``resets_min``, ``skip_align``, ``prbs``, ``training``,
``ring``, ``sideband`` and ``events``) pass on the RTL and, in
``port-signoff-2``, on the partition's synthesized and routed netlists from
three random states and from all ones. The ``workload`` run gives
``bench_lane_gbps=20.627`` at both levels.

The top's mutant draw caught 27 of 30 (whole) and 16 of 20 (control) in
``top-mutants-4``, and the partition's 30 of 30 and 19 of 20 in
``port-coverage-2``. Coverage is 99.1% of lines and 98.7% of branches at the
partition and 98.1% and 96.9% at the top, with no exclusion, and it runs in
CI at both levels.

2. Layout
=========

The routed partition is signed off: its whole sign-off run gave
``SIGNOFF PASS`` in ``port-signoff-3``, on the layout of ``port-signoff-2``,
after ``port-signoff-1`` had found the unbuffered scan
enable, the drop at the register files and the two link bits that the RTL
registered and synthesis tied. WNS, TNS and hold in the table are the
sign-off command's, with extracted parasitics, at the worst mode and corner.

3. Open
=======

The following items failed or were not checked, as of ``release-1.6``:

* The start cases F5, F7, O1 and G5 of the design review of release 1.1
  hold in release 1.5 (``review-probe-1``), and so do R5 of the review of
  release 1.4 and W6 of the review of the rate check (link training on the
  old rate's lock for a few cycles, and ACTIVE with nothing forwarded
  beside a partner that stays on another rate). R1 is fixed
  (``defects-4``), F3, F4 and G2 (``defects-3``), O2 (``defects-1``), and
  F1 and G1 by the lock point.
* No run aims at the rate check's offset limit of 11,000 ppm, at a partner
  that leaves the selected rate within the first window after a command,
  or at a 64b/66b stream of control blocks alone at 128b/132b
  (``defects-4``).
* No run shows that the 40-word drop count of release 1.4 is needed
  (``defects-3``).
* A lane that restarts at its partner's delay after an ``rx_valid`` gap
  drops what the partner sends before it is steady, 59 to 259 bits on lane
  1 beside a paused lane 0 and up to 240 bits beside a forwarding partner
  with a SKIP set at the restart, as specification 5.9's start rule gives
  (``defects-5``).
* A partner that comes back from a gap at another rate of the framing is
  forwarded (design review, P2), and no run of the testbench aims at P1, P2
  or P3 of that review, at gaps longer than 66 receive cycles, or at gaps
  in the first window after a lock or a command (``defects-5``).
* The partition's mutant draws leave four survivors, two of them in the
  gap rule of the rate check, and the top's seven, listed in
  ``release-1.6``.
* The retire pointer's mend also covers a jump to the write pointer of a
  full buffer at compliance entry or at LINK_DISABLE, which no run aims at
  (``defects-2``).
* The lone-insertion phase catches the defect of release 1.1 at 64b/66b on
  2 of 12 seeds only (``defects-1``).
* The removal hold of the EB read is never reached by a test, and the
  derivation that it cannot act in range rests on a measured bound
  (``survivors-2``).
* Earlier items of this list (the ECO's sign-off, the out-of-range
  ``EB_THRESH`` writes, the top's slew, the skew probe at power-up, the
  gate-level run of the mutant-99 phase, ``gates-99-1``, the start at the
  bottom of the band, the pairing allowance of release 1.0, and release
  1.2's routing marker and missing clean release run) are closed; their
  records say how.
