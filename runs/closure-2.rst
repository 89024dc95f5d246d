.. =============================================================================
.. closure-2.rst - clean make signoff of the closure RTL, signed off
.. =============================================================================

=============
Run closure-2
=============

1. Result
=========

``make THREADS=8 signoff`` ran from a clean checkout of commit ``e265a69``
with an empty build folder. It rebuilt both levels to GDS, the partition
first (30 minutes), then the top (40 minutes), wrote the partition's
abstract and its Liberty views one corner per session, ran ``signoff`` on
both levels and then the project's own checks. Every check of the command
passed at both levels except two rows of ``signoff/pending`` that no
longer described a miss::

    SIGNOFF OPEN rtmr_port (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL rtmr_top (not signed off): 27 passed; failed: electrical; open: levels, record; not applicable: frozen, antenna, rebuilt, faults
        fail pending/*: nothing fails under the pending row rtmr_top:electrical: remove the row

The slew misses of ``closure-1`` are gone, so the row ``rtmr_top:electrical``
was removed. The figures of ``runs/signoff.csv`` were those of the frozen
RTL, so each level was run once more on the same build with ``--record``,
which wrote this build's figures, and then once more without the record
row, each run in a folder of its own. The partition's passing run then
took the place of the first under ``build/signoff``, where the top's
``levels`` check reads it. Both levels are signed off::

    SIGNOFF PASS rtmr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rtmr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks passed: the figures of both routed levels, the
cells per unit, the top's floorplan and keep-out checks, the four-state
simulation of both levels, the scan shift through every chain of both
levels and flat timing in both modes at SS and FF.

2. Fixes since closure-1
========================

The changes below were made for this run, each for a failing check or
test.

===============================  ==============================================  ==================
Miss in closure-1                Fix                                             Record
===============================  ==============================================  ==================
``gatesim``, restart skew        The testbench counted stream positions from     ``restart-skew-1``
                                 time zero; it now counts from the core reset,
                                 and the exact skew rule applies from power-up.
``electrical``, slew at the top  Fanout limit 24 and wire limit 80 um in the      ``top-slew-1``,
                                 top's repair, setup repaired with 15 ps to       ``top-slew-2``
                                 spare.
PRBS count after compliance      The PRBS clock gate stays open two cycles        ``survivors-1``
(found for mutant 110)           after compliance ends.
===============================  ==============================================  ==================

3. Figures
==========

The figures of the sign-off command and of the project's checks are listed
below, from this run.

=====================================  =====================  =====================
Figure                                 ``rtmr_port``          ``rtmr_top``
=====================================  =====================  =====================
Setup slack, func, SS                  +14.9 ps               +26.7 ps
Hold slack, func, FF                   +10.0 ps               +7.6 ps
Slowest lane                           20.627 Gb/s            20.627 Gb/s
Static drop, VDD and VSS               0.58% and 0.64%        1.82% and 1.90%
Power (SS, workload)                   46.6 mW                210.0 mW
Coverage, lines and branches           99.2% and 98.8%        98.1% and 97.1%
Mutants, whole and control draw        30 of 30, 20 of 20     29 of 30, 16 of 20
Placed cells                           43,652                 39,727
Synthesized cells                      39,570                 34,587
Cell area                              5,450.4 um²            5,033.4 um²
SLVT share                             21.3%                  0.6%
Utilization                            55.0%                  56.2% of the column
core_clk insertion at port registers   193.5 to 217.2 ps      258.0 to 281.5 ps
core_clk skew at port registers        23.8 ps                23.5 ps
Scan flip-flops in chains              4,392 (9 chains)       4,847
=====================================  =====================  =====================

The chip holds 4 x 43,652 + 39,727 = 214,335 placed cells, 17.5% of them
SLVT. The drop of both levels adds up to 2.40% on VDD and 2.54% on VSS,
against 3%. The channels are 10.368 um wide with no row or cell, and the
keep-out holds no cell, row, grid or signal wire.

Flat timing across both levels (``make rtmr_top.flat-timing``, both
levels' netlists and extracted parasitics) gave the worst slack over the
four placements below.

=====  ======  ================  ===============
Mode   Corner  Setup             Hold
=====  ======  ================  ===============
func   SS      +182.8 ps         +77.9 ps
func   FF      +340.7 ps         +34.4 ps
shift  SS      +599.2 ps         +77.9 ps
shift  FF      +723.6 ps         +34.4 ps
=====  ======  ================  ===============

4. Not checked or open
======================

The top's mutant survivors 33, 93, 94 and 102 have written reasons in
``survivors-1``; survivor 99 has neither a test nor a proof. The pairing
at a receive skew of 30 ns less one block (``pair_window_skew``) is not
simulated.
