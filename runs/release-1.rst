.. =============================================================================
.. release-1.rst - clean make signoff of both designs, release bars
.. =============================================================================

=============
Run release-1
=============

1. Result
=========

One ``make`` run from a clean checkout of commit ``0ba9a2a`` with an empty
build folder rebuilt the frozen design and the ECO at both levels to GDS
and ran every sign-off configuration as a release run, then the project's
own checks::

    make -j2 THREADS=8 SIGNOFF_FLAGS=--release signoff
    make -j2 THREADS=8 handoff
    make THREADS=8 pin-plan

It started at 07:34 UTC. The frozen partition took 25 minutes to GDS and
the frozen top 33, while the ECO stage ran beside them (43 minutes at its
pinned four threads) and the sign-off runs began as their inputs were
built. Every configuration passed with nothing open::

    SIGNOFF PASS rtmr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rtmr_port_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rtmr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rtmr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each ``report.json`` carries ``"release": true``. The ``record`` check
passed in all four (16 of 16 figures within 2% of ``runs/signoff.csv``),
so no figure moved and nothing was recorded again. The project's checks
passed: the figures of both routed levels, cells per unit, the top's
floorplan and keep-out checks on the routed top, the four-state simulation
and the scan shift through every chain of both levels, and flat timing of
both assemblies in both modes at SS and FF.

2. Figures
==========

The databases equal those of ``closure-2`` and ``eco-signoff-1``: every
figure of the command is the same, and so are the ECO stage's counts (191
cells copied, 184 added, 60 removed, 569 nets rerouted). The main figures
are listed below.

==========================================  ==============  ==============  ==============  ==============
Figure                                      rtmr_port       rtmr_port_eco   rtmr_top        rtmr_top_eco
==========================================  ==============  ==============  ==============  ==============
Setup slack, worst mode and corner          +14.9 ps        +15.1 ps        +26.7 ps        +26.7 ps
Hold slack, worst mode and corner           +10.0 ps        +10.0 ps        +7.6 ps         +7.6 ps
Static drop, VDD and VSS                    0.58%, 0.64%    0.58%, 0.64%    1.82%, 1.90%    1.82%, 1.90%
Coverage, lines and branches                99.2%, 98.8%    99.2%, 98.9%    98.1%, 97.1%    98.2%, 97.2%
Mutants, whole and control draw             30/30, 20/20    30/30, 20/20    29/30, 16/20    29/30, 16/20
Synthesized cells                           39,570          39,366          34,587          34,587
Placed standard cells                       43,652          43,776          39,727          39,727
SLVT share                                  21.3%           21.3%           0.6%            0.6%
Power (workload, TT)                        46.6 mW         46.6 mW         210.0 mW        209.9 mW
Slowest lane                                20.627 Gb/s     20.627 Gb/s     20.627 Gb/s     20.627 Gb/s
==========================================  ==============  ==============  ==============  ==============

Flat timing across both levels, the worst slack over the four placements,
is compared below for the frozen and the ECO'd assembly.

=====  ======  ==============  ==============  ==============  ==============
Mode   Corner  Setup, frozen   Setup, ECO      Hold, frozen    Hold, ECO
=====  ======  ==============  ==============  ==============  ==============
func   SS      +182.8 ps       +184.7 ps       +77.9 ps        +77.2 ps
func   FF      +340.7 ps       +340.9 ps       +34.4 ps        +34.0 ps
shift  SS      +599.2 ps       +598.7 ps       +77.9 ps        +77.2 ps
shift  FF      +723.6 ps       +723.2 ps       +34.4 ps        +34.0 ps
=====  ======  ==============  ==============  ==============  ==============

3. Hand-off
===========

``make handoff`` then built the top's LEF and its Liberty views at SS,
TT and FF for both assemblies, each Liberty view timed flat from both
levels' netlists and parasitics in a session of its own corner (about six
minutes each), and collected ten files per level and design under
``build/handoff``::

    hand-off frozen rtmr_port: 10 files in build/handoff/frozen/rtmr_port
    hand-off eco rtmr_port: 10 files in build/handoff/eco/rtmr_port
    hand-off frozen rtmr_top: 10 files in build/handoff/frozen/rtmr_top
    hand-off eco rtmr_top: 10 files in build/handoff/eco/rtmr_top

The sign-off target took 169 minutes and the hand-off 25. ``make pin-plan``
wrote ``doc/pin_plan.rst`` from the routed databases equal to the committed
copy, so the checkout stayed clean. The hand-off views themselves were not
read back by any tool beyond their own writers and the sign-off runs,
which read the partitions' views and GDS.

4. Not covered
==============

The release ran on commit ``0ba9a2a``. The testbench phase that catches the
top's mutant 99 (``survivors-2``) came later and has run on the RTL only.
The open items of ``signoff/pending`` are project rows, which the command
does not judge: the pairing allowance (``pair_window_skew``), the
dropped-set case of the ECO testbench (``eco_counts_dropped_set``) and the
start at the bottom of the band (``eb_start_low_band``, record
``eb-start-1``, found after the run started).
