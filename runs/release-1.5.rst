.. =============================================================================
.. release-1.5.rst - clean build and sign-off of release 1.5
.. =============================================================================

=================
Run release-1.5
=================

1. Build
========

Release 1.5 is release 1.4 with the rate check of ``rtmr_eb_read``
(commit ``ce97670``, run ``defects-4``): a lock counts only once a window
in lock has written the selected rate's symbols, so no read starts on a
partner that still sends another rate. The RTL change alters the
netlist, so both levels were laid out afresh. In a clean clone of commit
``ce97670`` with an empty build folder::

    make -j2 THREADS=8 rtmr_port.final rtmr_port.abstract rtmr_top.final

ran from 15:14 UTC. The partition took 27 minutes to GDS and its abstract
one more, and the top 34::

    rtmr_port 5_1_global_route took 342 s
    rtmr_port 5_route took 983 s
    rtmr_top 5_1_global_route took 316 s
    rtmr_top 5_route took 1215 s

The commits after ``ce97670`` change the testbench, documents and records
only, and neither is an input of any layout stage. The same clone was
then moved to commit ``c527bd0``, whose testbench holds the new phase of
``rate_skew`` and the moved set of ``min_count``, and::

    make -j2 THREADS=8 SIGNOFF_FLAGS=--record signoff

ran there from 16:19 UTC. The stamps of every stage were unchanged, so make
rebuilt no layout, and the run ended at 17:36.

2. Sign-off
===========

Both runs with ``--record`` passed::

    SIGNOFF PASS rtmr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtmr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With ``--record`` the ``record`` check writes the figures to
``runs/signoff.csv`` and compares none, so it is not applicable. The main
figures are listed below, beside release 1.4's.

==========================================  ==============  ==============  ==============  ==============
Figure                                      rtmr_port 1.4   rtmr_port 1.5   rtmr_top 1.4    rtmr_top 1.5
==========================================  ==============  ==============  ==============  ==============
Setup slack, worst mode and corner          +20.4 ps        +26.9 ps        +23.3 ps        +5.5 ps
Hold slack, worst mode and corner           +10.5 ps        +12.2 ps        +7.7 ps         +11.3 ps
Static drop, worst rail                     0.64%           0.64%           1.92%           1.92%
Coverage, lines and branches                99.3%, 98.8%    99.4%, 99.0%    98.3%, 97.2%    98.4%, 97.3%
Mutants, whole and control draw             28/30, 18/20    28/30, 17/20    28/30, 15/20    28/30, 14/20
Synthesized cells                           41,069          41,681          34,587          34,587
Placed standard cells                       45,333          45,950          39,693          39,648
SLVT share                                  22.2%           21.5%           0.6%            0.6%
Utilization, routed                         57.1%           57.7%           n/a             n/a
Power (workload, TT)                        47.2 mW         47.2 mW         212.6 mW        212.3 mW
Routing and rule markers                    0               0               0               0
Bench runs together                         63 s            58 s            59 s            54 s
==========================================  ==============  ==============  ==============  ==============

Release 1.4's figures are those of ``release-1.4``. The slack, drop and
power figures rest on typical-only or abstract SRAM views and are
estimates. The partition's worst setup path runs from lane 3's register
file output to the EB read's ``cap_q`` (+26.9 ps at SS), and its worst
hold path is receive data of lane 3 into its input register at FF
(+12.2 ps). The top's RTL is unchanged, and its worst setup path is again
``select_source_q`` inside the event log (+5.5 ps at SS, +9.5 ps in
release 1.3 and +23.3 ps in release 1.4 on another path), so the top's
margin moved with its placement and the partition's new abstract. Its
worst hold path is a scan step in a sideband CRC at FF (+11.3 ps). The
command ran its rule deck on its own sample, 36 of the partition's 120
windows and 125 of the top's 624, and judged no marker there; its routing
check, which reads every net, found no violation.

The top's control draw caught 14 of 20, the least that its limit of 70%
allows. Its survivors are a constant of the synchronizer reset, the EB
write clock inverted, the sideband ``request_valid`` stuck at 1, lane
alignment's ``pending_q != 0`` stuck at 1 and a bit of its ``window_q``
inverted, the EB read's ``target_locked`` term stuck at 0, ``!jump``
inverted in the EB read's ``launch_read`` (port 3, lane 3), and the reset
of one lane's rate epoch and hold stuck on. The partition's draw leaves
``park_at_write``'s ``!running_q`` stuck at 1 and ``!lock_reached_q``
inverted and stuck at 1, a bit of ``difference_settle_q`` stuck at 1, and
``!tx_enable`` stuck at 0 in the EB read's ``drain``, which the rate check
hides, because a lane of a disabled link now counts as unlocked and parks
its read at EB_START. The top's ``!jump`` mutant delays the landing read after a
removal by one cycle, which the RAB covers, and changes more only at the
removal hold, which no test reaches (``survivors-2``).

3. Flat timing
==============

Flat timing of the assembly under the flat chip's hand-off constraints
(register files at ±10%) passed in both modes at SS and FF. The worst
paths are listed below, in ps.

======  ======  =================  =================  ==============  ==============
Mode    Corner  Setup, chip        Hold, chip         Setup, pins     Hold, pins
======  ======  =================  =================  ==============  ==============
func    SS      +5.5               +30.8              +161.5          +30.8
func    FF      +310.0             +4.2               +345.9          +4.2
shift   SS      +592.8             +30.8              +592.8          +30.8
shift   FF      +719.0             +4.2               +719.0          +4.2
======  ======  =================  =================  ==============  ==============

The worst chip setup path is the top's own ``select_source_q``, as in the
top's sign-off, and the worst hold path enters at ``p2_h1_rx_data[8]``,
counted from the top's ideal receive clock edge. The worst setup path
through partition pins is the top link from ``u_port0`` into the column's
link receiver.

4. Project checks
=================

The project's checks ran inside the ``make signoff`` of the record and
passed:

* ``make figures``: partition 45,950 cells, 57.7% utilization, 21.5% SLVT,
  port-register clock skew 23.1 ps on ``core_clk`` and at most 25.8 ps on a
  receive clock; top 39,648 cells, 0.6% SLVT, 26.4 ps on ``core_clk``.
* ``make unit-cells``: 41,681 synthesized cells in the partition (EB read
  2,567 an instance, against 2,426 in release 1.4).
* ``make rtmr_top.check-routed``: partitions mirrored about the column,
  channels 10.368 um with no row or cell, keep-out with no cell, row, grid
  or signal wire inside (40,717 nets read), ``core_clk`` pin on the
  keep-out's north side, pin sides and routing layers pass.
* ``make four-state``: no control output unknown after reset at either
  level.
* ``make scan-shift``: every chain of both levels shifts the pattern (4,679
  scan flip-flops in the partition's chains and 4,847 in the top's).
* ``make rtmr_top.flat-timing``: passes in both modes at SS and FF
  (section 3).
* ``make handoff-sdc``: all six hand-off SDCs pass, every receive crossing
  of the 16 lanes bounded (22 and 8 ends each way per lane) and all 16
  register files derated to 1.10 and 0.90 in the flat chip's files.

After the run, ``make -j2 THREADS=8 handoff`` built 10 files for the
partition and 12 for the top (with the flat chip's SDC of both modes),
``make THREADS=8 pin-plan`` left ``doc/pin_plan.rst`` unchanged, and ``make
THREADS=8 pictures`` drew both placement pictures again, in the same clone
at commit ``c527bd0``, whose stamps left every stage as built.

5. Release run
==============

The clone was then moved to commit ``00191df``, which holds the record of
``runs/signoff.csv``, the checks of ``survivors-3`` for the partition's
mutant 99 and the top's mutant 110, and the interface's note on lost
events, and::

    make -j2 THREADS=8 SIGNOFF_FLAGS=--release signoff

ran there from 17:58 UTC. The stamps of every stage were unchanged, so make
rebuilt no layout, and the run ended at 19:05. Both release runs passed
with nothing open::

    SIGNOFF PASS rtmr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rtmr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each ``report.json`` carries ``"release": true``, and the ``record`` check
passed at both levels (16 of 16 figures within 2%). The slack, drop,
power and coverage figures equal the recorded ones, and flat timing gave
the same worst paths. The mutant draws caught 28 of 30 and 18 of 20 at the
partition and 28 of 30 and 16 of 20 at the top, three more than in the
record run (``survivors-3``). The bench runs took 55 and 56 s. Every
project check passed again.

A clean-clone CI run (``.ci/run``) passed 14 of 14 steps on commit
``00191df`` in about 37 minutes beside the release run, at the lowest
priority, and its three cases that must fail (the misplaced floorplan,
the cut scan chain and the four-state run with the core reset held off)
failed as they must.
