.. =============================================================================
.. top-signoff-3.rst - top rebuilt with slew margin and pad-wide feed
.. =============================================================================

=================
Run top-signoff-3
=================

1. Change
=========

The top was rebuilt from synthesis at commit ``4b7df20`` against the
partition of ``port-signoff-4``. Its electrical repair now aims 20% below the
slew limit and 10% below the capacitance limit at placement and at global
route, and the bump points feed each M9 strap along the whole pad
(``top-ir-2``). A first attempt raised the hold margin from 15 to 25 ps; the
clock-tree stage then stopped after 7,525 hold buffers, mostly on scan
inputs::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 7525 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The margin went back to 15 ps, with its reason in the top's settings.
Detailed routing ended with no violation, and the final stage gave 38,519
cells and +17.4 ps of setup on its own estimate.

2. Result
=========

The whole sign-off run gave::

    FAIL  electrical   13 of 14 items passed, 276 s
            fail pending/*: nothing fails under the pending row rtmr_top:electrical: remove the row
    PASS  slack        42 of 42 items passed, 278 s
    PASS  ir           2 of 2 items passed, 688 s
    PASS  drc          3 of 3 items passed, 1762 s
    PASS  mutants      2 of 2 items passed, 1854 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row rtmr_top:levels: remove the row
    PASS  goals        2 of 2 items passed, 0 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL rtmr_top (not signed off): 27 passed; failed: electrical, levels; open: record; not applicable: frozen, antenna, rebuilt, faults

Both failures are pending rows that the fixes made stale: no pin is over
the slew limit, and the levels check found that ``port-signoff-4`` judged the
partition GDS that the top reads (``build/signoff/rtmr_port/report.json says
PASS``). The record check is open because the top had never been recorded.
The three rows are removed, and the top is run again with ``--record``.
The DRC deck found nothing, mutants caught 27 of 30 and 16 of 20, coverage
is 98.1% of lines and 96.9% of branches, and both die-area and throughput
goals are met.

The worst slacks, read from
the slack check's path tables, are listed below beside ``top-signoff-2``.

===================  ================  ================
Figure               top-signoff-2     top-signoff-3
===================  ================  ================
Setup, func SS       +12.9 ps          +17.4 ps
Hold, worst corner   +4.7 ps           +2.7 ps (func TT)
Hold, func FF        not recorded      +4.5 ps
Slew over the limit  1 pin             0 pins
Drop VDD / VSS       1.99% / 2.10%     1.78% / 1.86%
===================  ================  ================

Hold at the top is now 2.7 ps, thinner than before. The top's own hold
margin of 15 ps is what its repair aims at, and the extracted top reads up to
12 ps below it. Flat timing was not run on this top.

3. Recorded run
===============

With the three rows removed, the whole run was made again with ``--record``
on the same database and gave::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS rtmr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures (setup +17.4 ps, hold +2.7 ps, 206.26 mW, 38,519 placed cells)
are now in ``runs/signoff.csv``. This signs off the top of the frozen RTL at
commit ``95467e3``. The closing milestone's single clean ``make signoff`` from
an empty build folder has not been run, and flat timing was not run on this
top.
