.. =============================================================================
.. eco-signoff-1.rst - ECO on the closure-2 databases, both levels
.. =============================================================================

=================
Run eco-signoff-1
=================

1. Result
=========

The ECO ran on copies of the routed partition and top of ``closure-2``
(commit ``e265a69``), with the scripts of commit ``78701ef``, at 4 threads::

    make -f Makefile -f eco/eco.mk ECO_BUILD=build/rtmr_port_eco ECO_FROZEN=build/rtmr_port THREADS=4 rtmr_port_eco.final rtmr_port_eco.abstract
    make -f Makefile -f eco/eco.mk -f eco/eco_top.mk THREADS=4 rtmr_eco.designs rtmr_top_eco.final build/rtmr_port_eco/frozen_except.toml
    signoff run signoff/rtmr_port_eco.toml -j 4 --out build/signoff/rtmr_port_eco
    signoff run signoff/rtmr_top_eco.toml -j 4 --out build/signoff/rtmr_top_eco
    make -f Makefile -f eco/eco.mk -f eco/eco_top.mk THREADS=4 rtmr_top_eco.flat-timing

The partition's ECO stage took 52 minutes and the reassembly 3 minutes.
Every check of the sign-off command passed at the partition, the
``[frozen]`` check included, and only ``record`` is open, because
``runs/signoff.csv`` has no row for the ECO yet::

    PASS  frozen       6 of 6 items passed, 141 s
            note: placement: frozen.except allows 60 changes
    SIGNOFF OPEN rtmr_port_eco (not signed off): 29 passed; open: record; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN rtmr_top_eco (not signed off): 29 passed; open: levels, record; not applicable: antenna, rebuilt, faults

At the top every check passed, ``frozen`` included (ports, pins, pin
order, outline, placement and netlist of the top's own logic unchanged,
every figure zero), and only ``levels``, which follows the partition's
open run, and ``record`` are open.

2. The change on the routed partition
=====================================

The stage cut the change at the loads of ``armed_q`` in every lane, as in
``eco-flow-2``::

    compare: changed 176, only in changed 24, only in frozen 0
    cut_compare: 176 changed before the cut, 20 after
    cone cells to copy: 179, new registers: 12
    routing violations: 0
    routed_compare: compared 9776, proven equal 9767

The nine endpoints not proven by the stage's own comparison are the scan
outputs, which synthesis ties low. The sign-off command's ``equiv`` and
``rtl`` checks passed on the ECO'd netlist. The figures are listed below.

==========================================  ====================  ====================
Figure                                      Frozen (closure-2)    ECO
==========================================  ====================  ====================
Cells copied from the ECO'd synthesis       n/a                   191
Cells on spares (lane 1, lane 3, ring)      n/a                   25 (3, 3, 19)
Cells added, removed, moved, resized        n/a                   184, 60, 0, 0
Nets routed again                           n/a                   569
Setup, func, SS                             +14.9 ps              +15.1 ps
Hold, func, FF                              +10.0 ps              +10.0 ps
Static drop, VDD and VSS                    0.58% and 0.64%       0.58% and 0.64%
Coverage, lines and branches                99.2% and 98.8%       99.2% and 98.9%
Mutants, whole and control draw             30 of 30, 20 of 20    30 of 30, 19 of 20
==========================================  ====================  ====================

The figures of added, removed and rerouted items are those of the command's
``[frozen]`` check. The removed cells are the eight ``armed_q`` flip-flops,
renamed with their new type in place, five spare flip-flops renamed after
new registers and 47 gates swept behind the cut, as
``scripts/eco_removed.py`` listed them. The run ``min_count`` passes on
the synthesized and the routed netlist from every start state of
``gatesim``.

3. Flat timing
==============

Flat timing across both levels (both ECO'd netlists and their extracted
parasitics) passes in every mode at both corners. The worst slack over the
four placements is compared below with the frozen assembly of
``closure-2``.

=====  ======  ==============  ==============  ==============  ==============
Mode   Corner  Setup, frozen   Setup, ECO      Hold, frozen    Hold, ECO
=====  ======  ==============  ==============  ==============  ==============
func   SS      +182.8 ps       +184.7 ps       +77.9 ps        +77.2 ps
func   FF      +340.7 ps       +340.9 ps       +34.4 ps        +34.0 ps
shift  SS      +599.2 ps       +598.7 ps       +77.9 ps        +77.2 ps
shift  FF      +723.6 ps       +723.2 ps       +34.4 ps        +34.0 ps
=====  ======  ==============  ==============  ==============  ==============

4. Open
=======

Neither ECO configuration is signed off, because ``record`` has no row for
either. A run of the partition's configuration with ``--record`` on the
same build wrote its figures (29 checks passed, and ``record`` failed only
because the pending row then still covered it); the final runs of both ECO
configurations without the record row have not been made. Mutant 92 of the ECO'd partition's control draw survived
(``pair_lost`` stuck at 0 in ``paired_q`` of direction 0's lane
alignment) and has neither a test nor a reason yet. The ECO testbench does not write the
dropped-set case of the specification's Counts phase (an EB overflow
during training that drops a set with C = 2).
