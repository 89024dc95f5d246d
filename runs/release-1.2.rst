.. =============================================================================
.. release-1.2.rst - fresh layout of release 1.2 and its sign-off
.. =============================================================================

=================
Run release-1.2
=================

1. Build
========

Release 1.2 is commit ``4d5f2c1``: one RTL with both ECO patches and the
four defect fixes, laid out afresh with the flow of ``fresh-layout-1``
(long nets buffered at global routing). The layouts were built by make at
eight threads from commit ``07696c8``, whose synthesized partition netlist
equals that of ``4d5f2c1`` byte for byte (the later commit only unrolls a
loop for Icarus). The partition took 31 minutes to GDS and the top 39,
with the partition's sign-off run and CI beside the top::

    rtmr_port 5_1_global_route took 340 s
    rtmr_port 5_route took 1173 s
    rtmr_top 5_route took 1282 s

Each level was then signed off with ``--record``, which wrote its figures
into ``runs/signoff.csv``. These were not release runs, and the build was
not one clean ``make signoff``.

2. Partition
============

The partition's run gave ``SIGNOFF PASS``::

    SIGNOFF PASS rtmr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_lane_gbps=20.627 synth_cells=40977 cell_area_um2=5635 power_mw=47.024
      setup_slack_ns=0.018467 hold_slack_ns=0.012557

The command noted that the twelve runs took 41 s against its guide of 40
s. Its mutant draws left three survivors, all in ``park_at_write`` of
``rtmr_eb_read``, as in release 1.1::

    survivor 0 (all): '!running_q' stuck at 1
    survivor 31 (all): '!lock_reached_q' inverted
    survivor 92 (control): '!lock_reached_q' stuck at 1

==========================================  ==============  ==============
Figure                                      Release 1.1     Release 1.2
==========================================  ==============  ==============
Setup slack, worst mode and corner          +10.2 ps        +18.5 ps
Hold slack, worst mode and corner           +11.4 ps        +12.6 ps
Static drop, worst rail                     0.64%           0.64%
Coverage, lines and branches                99.2%, 98.9%    99.2%, 98.8%
Mutants, whole and control draw             28/30, 19/20    28/30, 18/20
Synthesized cells                           39,894          40,977
Placed standard cells                       44,960          45,237
SLVT share                                  21.2%           22.3%
Utilization, routed                         56.1%           56.7%
Power (workload, TT)                        n/a             47.0 mW
Bench runs together                         32.2 s          41.0 s
==========================================  ==============  ==============

Release 1.1's figures are those of ``release-1.1b``, on its ECO'd
partition. The slack and drop figures rest on the typical-only view of
``fakeregfile_32x46`` and are estimates.

3. Top
======

The top's sign-off run, flat timing and the project's checks were running when
this record was first written.
