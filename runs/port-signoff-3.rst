.. =============================================================================
.. port-signoff-3.rst - partition sign-off with the landed testbench
.. =============================================================================

====================
Run port-signoff-3
====================

1. Result
=========

The routed database, GDS and netlists of ``port-signoff-2`` were judged
again by the whole sign-off run, now with the testbench of commit
``8d0f457``, the constant link bits listed under ``[[allow]]`` and no
pending row for the partition. Every check passed::

    PASS  slack        42 of 42 items passed, 88 s
    PASS  ir           2 of 2 items passed, 676 s
    PASS  gatesim      20 of 20 items passed, 690 s
    PASS  rtl          6 of 6 items passed, 705 s
    PASS  mutants      2 of 2 items passed, 798 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rtmr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures equal those of ``port-signoff-2``: setup +17.1 ps, hold
+10.7 ps, static drop 0.68%, power 45.69 mW at the workload, no router or
deck violation. The antenna check is not applicable, since the kit has no
antenna rules.

2. Not checked
==============

The DRC deck ran on 36 of the die's 120 windows, as the tool does by
default, and the markers of the rules that stock blocks also break were not
judged. The register files have typical views only, so every path through
them and their share of power and drop are estimates. Flat timing with the
top has not been run.
