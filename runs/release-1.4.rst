.. =============================================================================
.. release-1.4.rst - clean build and sign-off of release 1.4
.. =============================================================================

=================
Run release-1.4
=================

1. Build
========

Release 1.4 is release 1.3 with the start rules of ``rtmr_eb_read`` mended
(commits ``0836ca7`` and ``339c9c6``, run ``defects-3``): every rate change
drops lock and holds both reads until lock at the new rate, and a start at
the partner's delay needs 40 EB words since the last drop in both lanes.
The RTL change alters the netlist, so both levels were laid out afresh. The
whole of::

    make -j2 THREADS=8 SIGNOFF_FLAGS=--record signoff

ran in a clean clone of commit ``339c9c6`` with an empty build folder, from
02:33 UTC. A first build of commit ``0836ca7`` was stopped at the
partition's global route, because the review of the changed rules found
the hold that could wait for good (design review, R2), and ``339c9c6``
changed the RTL again. The partition took 34 minutes to GDS and the top 51,
beside the partition's sign-off run and a clean-clone CI run::

    rtmr_port 5_1_global_route took 383 s
    rtmr_port 5_route took 1236 s
    rtmr_top 5_1_global_route took 495 s
    rtmr_top 5_route took 1640 s

The commits after ``339c9c6`` change the testbench, documents and records
only, and the testbench is no input of any layout stage. The same clone was
then moved to commit ``dacf8b1``, which holds the record of
``runs/signoff.csv`` and the testbench's overflow check, and::

    make -j2 THREADS=8 handoff
    make THREADS=8 pin-plan
    make THREADS=8 pictures
    make -j2 THREADS=8 SIGNOFF_FLAGS=--release signoff

ran there from 05:04 UTC. The stamps of every stage were unchanged, so make
rebuilt no layout.

2. Sign-off
===========

Both runs with ``--record`` passed::

    SIGNOFF PASS rtmr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtmr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With ``--record`` the ``record`` check writes the figures to
``runs/signoff.csv`` and compares none, so it is not applicable. Both
release runs at ``dacf8b1`` passed with nothing open::

    SIGNOFF PASS rtmr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rtmr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each ``report.json`` carries ``"release": true``, and the ``record`` check
passed at both levels (16 of 16 figures within 2%). The release runs gave
the same slack, drop, coverage and mutant figures as the recorded ones,
with the testbench's overflow check in ``rate_skew``; their bench runs took
52 and 63 s. The main figures are listed below, beside release 1.3's.

==========================================  ==============  ==============  ==============  ==============
Figure                                      rtmr_port 1.3   rtmr_port 1.4   rtmr_top 1.3    rtmr_top 1.4
==========================================  ==============  ==============  ==============  ==============
Setup slack, worst mode and corner          +15.2 ps        +20.4 ps        +9.5 ps         +23.3 ps
Hold slack, worst mode and corner           +9.2 ps         +10.5 ps        +9.9 ps         +7.7 ps
Static drop, worst rail                     0.64%           0.64%           1.92%           1.92%
Coverage, lines and branches                99.2%, 98.8%    99.3%, 98.8%    98.2%, 97.2%    98.3%, 97.2%
Mutants, whole and control draw             29/30, 18/20    28/30, 18/20    28/30, 16/20    28/30, 15/20
Synthesized cells                           40,964          41,069          34,587          34,587
Placed standard cells                       45,249          45,333          39,686          39,693
SLVT share                                  22.5%           22.2%           0.6%            0.6%
Utilization, routed                         56.8%           57.1%           n/a             n/a
Power (workload, TT)                        47.1 mW         47.2 mW         212.0 mW        212.6 mW
Routing and rule markers                    0               0               0               0
Bench runs together                         46 s            63 s            49 s            59 s
==========================================  ==============  ==============  ==============  ==============

Release 1.3's figures are those of ``release-1.3``. The slack, drop and
power figures rest on typical-only or abstract SRAM views and are
estimates. The partition's worst setup path is the EB read of lane 0, from
the register file's output to ``insert_left_q`` (+20.4 ps at SS), and its
worst hold path is the EB write data into the register file at FF
(+10.5 ps). The top's worst setup path runs from the ring entry's
``state_q`` into an event queue (+23.3 ps), and its worst hold path is a
scan step in a sideband framer at FF (+7.7 ps). The command ran its rule
deck on its own sample, 36 of the partition's 120 windows and 125 of the
top's 624, and judged no marker there; its routing check, which reads
every net, found no violation. The bench ran the twelve runs with
``rate_skew`` in place of ``rates`` and took 63 and 59 s beside the other
runs of the machine, over the command's guide of 40 s, which is a note.

The mutant survivors are listed in the README. The partition's whole draw
now leaves ``park_at_write``'s ``!running_q`` stuck at 1 beside the three
of release 1.3, and the top's control draw leaves the reset of one lane's
rate epoch and hold stuck on (``rtmr_eb_read``, line 171). That mutant
also survived the runs of CI and of the release run, whose testbench
holds the overflow check.


3. Flat timing
==============

Flat timing of the assembly under the flat chip's hand-off constraints
(register files at ±10%) passed in both modes at SS and FF. The worst paths
are listed below, in ps.

======  ======  =================  =================  ==============  ==============
Mode    Corner  Setup, chip        Hold, chip         Setup, pins     Hold, pins
======  ======  =================  =================  ==============  ==============
func    SS      +20.4              +29.6              +178.6          +32.5
func    FF      +312.1             +3.7               +344.0          +3.7
shift   SS      +600.6             +29.6              +600.6          +32.5
shift   FF      +729.1             +3.7               +729.1          +3.7
======  ======  =================  =================  ==============  ==============

The worst chip setup path is the partition's EB read of lane 0 in
``u_port0``, the same path as in the partition's sign-off, and the worst
hold path enters at ``p2_h1_rx_data[0]``, counted from the top's ideal
receive clock edge. Release 1.3's chip figures were +9.5 ps and +5.6 ps.


4. Project checks
=================

The project's checks ran inside the ``make signoff`` of the record and
passed, and they passed again with the same figures inside the release
run's (flat timing gave the same worst paths to 0.1 ps):

* ``make figures``: partition 45,333 cells, 57.1% utilization, 22.2% SLVT,
  port-register clock skew 33.3 ps on ``core_clk`` and at most 21.8 ps on a
  receive clock; top 39,693 cells, 0.6% SLVT, 24.6 ps on ``core_clk``.
* ``make unit-cells``: 41,069 synthesized cells in the partition (EB read
  2,426 an instance, against 2,375 in release 1.3).
* ``make rtmr_top.check-routed``: partitions mirrored about the column,
  channels 10.368 um with no row or cell, keep-out with no cell, row, grid
  or signal wire inside (40,762 nets read), ``core_clk`` pin on the
  keep-out's north side, pin sides and routing layers pass.
* ``make four-state``: no control output unknown after reset at either
  level.
* ``make scan-shift``: every chain of both levels shifts the pattern (4,575
  scan flip-flops in the partition's chains and 4,847 in the top's).
* ``make rtmr_top.flat-timing``: passes in both modes at SS and FF
  (section 3).
* ``make handoff-sdc``: all six hand-off SDCs pass, every receive crossing
  of the 16 lanes bounded (22 and 8 ends each way per lane, one more each
  way than in release 1.3 for the rate epoch) and all 16 register files
  derated to 1.10 and 0.90 in the flat chip's files.

After the run, ``make -j2 THREADS=8 handoff`` built 10 files for the
partition and 12 for the top (with the flat chip's SDC of both modes),
``make THREADS=8 pin-plan`` left ``doc/pin_plan.rst`` unchanged, and ``make
THREADS=8 pictures`` drew both placement pictures again, in the same clone
moved to commit ``dacf8b1``, whose stamps left every stage as built.

``make handoff-sdc CASE=tests/cases/handoff_sdc_dropped_rules.tcl`` on
release 1.4's SDCs, in a copy of the build folder, failed as it must::

    register files: 4 derated 1.050 late and 0.950 early, not 1.10 and 0.90, such as g_lane[0].u_lane/u_eb_ram/u_ram
    hand-off constraints failed: 3 problems in build/constraints/rtmr_port.func.sdc

and ended with make's error. The case's rules reach both partition files
(3 problems each) and both flat chip files (9 each), and the top's own two
files passed.

The other case runs that must fail were not part of this run. CI ran three of
them on commit ``a3ea197`` (the misplaced floorplan, the cut scan chain and
the four-state run with the core reset held off), and each failed as it
must. CI passed 14 of 14 steps on that commit, whose testbench adds the
overflow check to ``rate_skew``: the command's bench, mutant and coverage
runs passed at both levels with it.

