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
===================  =================================  ======  ========  =======  ==========  =======  ==========  ======

1. Testbench
============

All ten runs of the top-level testbench (``workload``, ``rates``,
``resets_alone``, ``resets_min``, ``skip_align``, ``prbs``, ``training``,
``ring``, ``sideband`` and ``events``) pass on the RTL. The sign-off bench
check passed 30 of 30 items at the top in ``top-mutants-2`` and 18 of 18
at the partition in ``port-coverage-1``, and the ``workload`` run gave
``bench_lane_gbps=20.627`` at both levels. No gate-level run has been made.

The mutant checks stand as follows. The partition's draw caught 28 of 30
(all) and 18 of 20 (control) in ``port-coverage-1``, which meets both
limits. The top's draw caught 21 of 30 and 13 of 20 in ``top-mutants-2``.
After the testbench was extended to every lane of every port it caught 24
of 30 and 15 of 20 in ``top-mutants-3``, so the control draw meets its
limit and the whole draw is still two short of 26.

2. Open
=======

The following items failed or were not checked:

* ``core_clk`` misses by 0.2 ps at placement in ``port-place-2``. Hold,
  the clock tree, routing and DRC have not been run.
* The coverage build fails run ``prbs`` (``port-coverage-1``), so coverage
  is not yet part of CI. It joins at RTL freeze.
* A bench check from a random RTL state failed run ``resets_min`` with
  ``Assertion failed in rtmr_tb.dut.u_port0.u_ring_node.u_ring_hop:
  rtmr_ring_hop: register done without a request``. The assertion fired
  before reset had acted, and the fix is open. Random starts are covered by
  the gate-level runs of the sign-off command, which use netlists only.
* The top is synthesized by the flow with the partitions as black boxes
  (35,003 cells of its own), and its early sign-off runs in CI. It is not
  yet placed with the partition's abstract, which needs the routed
  partition.
