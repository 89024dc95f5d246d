.. =============================================================================
.. release-1.6.rst - clean build and sign-off of release 1.6
.. =============================================================================

=================
Run release-1.6
=================

1. Build
========

Release 1.6 is release 1.5 with the gap rule of the rate check in
``rtmr_eb_read`` (commit ``7728f57``, run ``defects-5``): an ``rx_valid``
gap is left out of the rate window that holds it, so a read stopped by the
gap restarts by the rules of specification 5.4 and 5.9. The RTL change
alters the netlist, so both levels were laid out afresh. In a clean clone
of commit ``7728f57`` with an empty build folder::

    make -j2 THREADS=8 rtmr_port.final rtmr_port.abstract rtmr_top.final

ran from 15:19 UTC at nice 5, beside bench builds. The partition took 46
minutes to GDS and its abstract one more, and the top 41::

    rtmr_port 5_1_global_route took 538 s
    rtmr_top 5_1_global_route took 353 s

Both routed with no violation in the router's own check. At global route
the partition's worst ``core_clk`` slack was +0.2 ps with ideal clocks, and
+131.0 ps after routing with propagated clocks in the flow's report.

2. Sign-off
===========

The same clone was moved to commit ``ed006ce``, which changes only the
specification and the interface, and::

    make -j2 THREADS=8 SIGNOFF_FLAGS=--record signoff

ran there from 17:09 UTC. The stamps of every stage were unchanged, so make
rebuilt no layout. Both runs with ``--record`` passed::

    SIGNOFF PASS rtmr_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtmr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clone did not sit beside the lock folder, so the ``lock`` check had
nothing to compare there. It was run on its own in the main checkout
(``signoff run signoff/NAME.toml --only lock``) and passed at both levels,
2 of 2 items each. The main figures are listed below, beside release 1.5's.

==========================================  ==============  ==============  ==============  ==============
Figure                                      rtmr_port 1.5   rtmr_port 1.6   rtmr_top 1.5    rtmr_top 1.6
==========================================  ==============  ==============  ==============  ==============
Setup slack, worst mode and corner          +26.9 ps        +27.5 ps        +5.5 ps         +15.2 ps
Hold slack, worst mode and corner           +12.2 ps        +9.8 ps         +11.3 ps        +9.6 ps
Static drop, worst rail                     0.64%           0.64%           1.92%           1.93%
Coverage, lines and branches                99.4%, 99.0%    99.4%, 98.7%    98.4%, 97.3%    98.4%, 97.2%
Mutants, whole and control draw             28/30, 17/20    27/30, 18/20    28/30, 14/20    28/30, 15/20
Synthesized cells                           41,681          42,159          34,587          34,587
Placed standard cells                       45,950          46,449          39,648          39,662
SLVT share                                  21.5%           22.0%           0.6%            0.6%
Utilization, routed                         57.7%           58.4%           n/a             n/a
Power (workload, TT)                        47.2 mW         47.3 mW         212.3 mW        212.9 mW
Routing and rule markers                    0               0               0               0
Bench runs together                         58 s            97 s            54 s            84 s
==========================================  ==============  ==============  ==============  ==============

Release 1.5's figures are those of its record run. The slack, drop and
power figures rest on typical-only or abstract SRAM views and are
estimates. The record run's testbench is that of ``ed006ce``, which holds
the receive pauses of ``survivors-4`` but not the gap phase of
``defects-5``. Its runs took 97 and 84 s against the command's guide of 40
s (a note, not a failure), with bench builds sharing the machine. The top's worst setup path is again
``select_source_q`` inside the event log, at +15.2 ps. The command ran its
rule deck on its own sample, 36 of the partition's 120 windows and 125 of
the top's 624, and judged no marker there.

The partition's draw of mutants left three survivors in the whole draw
(``park_at_write``'s ``!running_q`` stuck at 1, and two in the new gap
rule: bit 4 of ``rate_gaps_q`` stuck at 1, and bit 0 of ``rate_idle_q``
inverted in the compare that holds a window still) and two in the control
draw (``!lock_reached_q`` stuck at 1 in ``park_at_write`` and a bit of
``difference_settle_q`` stuck at 1). The top's draw left the survivors of
release 1.5 but two (``!jump`` in the EB read and the reset of one lane's
rate epoch): a constant of the synchronizer reset, the EB write clock
inverted, the sideband ``request_valid`` stuck at 1, lane alignment's
``pending_q != 0`` stuck at 1 and a bit of its ``window_q`` inverted, and
the EB read's ``target_locked`` term stuck at 0, and one more, block lock's
``locked_q`` stuck at 0 in the condition of its search (port 3, lane 1).

3. Flat timing
==============

Flat timing of the assembly under the flat chip's hand-off constraints
(register files at ±10%) passed in both modes at SS and FF. The worst
paths are listed below, in ps.

======  ======  =================  =================  ==============  ==============
Mode    Corner  Setup, chip        Hold, chip         Setup, pins     Hold, pins
======  ======  =================  =================  ==============  ==============
func    SS      +15.2              +27.1              +175.4          +27.1
func    FF      +315.3             +4.2               +345.0          +4.2
shift   SS      +594.0             +27.1              +594.0          +27.1
shift   FF      +720.0             +4.2               +720.0          +4.2
======  ======  =================  =================  ==============  ==============

The worst chip setup path is the top's own ``select_source_q``, and the
worst hold path enters at ``p2_h1_rx_data[1]``, counted from the top's
ideal receive clock edge. The worst setup path through partition pins is
the top link from ``u_port0`` into the column's link receiver.

4. Project checks
=================

The project's checks ran inside the ``make signoff`` of the record and
passed:

* ``make figures``: partition 46,449 cells, 58.4% utilization, 22.0% SLVT,
  port-register clock skew 17.6 ps on ``core_clk`` and at most 23.3 ps on a
  receive clock; top 39,662 cells, 0.6% SLVT, 27.1 ps on ``core_clk``.
* ``make unit-cells``: 42,159 synthesized cells in the partition (EB read
  2,675 an instance, against 2,567 in release 1.5).
* ``make rtmr_top.check-routed``: channels 10.368 um with no row or cell,
  keep-out with no signal wire inside (40,731 nets read), pin sides and
  routing layers pass.
* ``make four-state``: no control output unknown after reset at either
  level.
* ``make scan-shift``: every chain of both levels shifts the pattern (4,711
  scan flip-flops in the partition's chains and 4,847 in the top's).
* ``make rtmr_top.flat-timing``: passes in both modes at SS and FF
  (section 3).
* ``make handoff-sdc``: all six hand-off SDCs pass, every receive crossing
  of the 16 lanes bounded and all 16 register files derated to 1.10 and
  0.90 in the flat chip's files.

The placement pictures of both levels were drawn from the new placed
databases with the commands of ``make pictures``, run by hand so that make
would not rebuild the top (section 5). ``make handoff`` and ``make
pin-plan`` were not run on these layouts, so the hand-off folders of
release 1.6 were not built and the pin plan was not written again; the
partition's pins are placed by the same script from the same outline.

5. Release run
==============

A second clone at commit ``cde5e1e``, which holds the testbench of
``defects-5`` and the record of ``runs/signoff.csv``, was given the same
build folder. There ``make signoff`` began by writing the partition's
abstract views again, because the clone's files were newer than them, and
the top's floorplan stamp then differed, so make began to lay out the top
again. It was stopped in the floorplan stage, before any database was
written. The release runs were then started with the command itself, as
``make signoff`` starts them, in that clone::

    signoff run signoff/NAME.toml --release -j 8 --out build/signoff/NAME

ran from 19:04 UTC (partition) and 19:34 (top) and ended at 20:20. Both
passed with nothing open::

    SIGNOFF PASS rtmr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rtmr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each ``report.json`` carries ``"release": true``, the ``lock`` check
compared the limits and passed, and the ``record`` check passed at both
levels (16 of 16 figures within 2%). The slack, drop, power and coverage
figures equal the recorded ones. The bench, gate-level and mutant checks
ran the gap phase of ``defects-5``, and the runs took 88 and 90 s. The
mutant draws caught 28 of 30 and 18 of 20 at the partition and 28 of 30
and 15 of 20 at the top. The partition's survivors are bit 4 of
``rate_gaps_q`` stuck at 1 and bit 0 of ``rate_idle_q`` inverted in the
compare that holds a window still (whole draw), and ``park_at_write``'s
``!lock_reached_q`` stuck at 1 and a bit of ``difference_settle_q`` stuck at
1 (control draw); the top's are those of the record run. The project's
own checks were not run again in this clone, since they passed in the
record on the same layouts and none reads the testbench.

Clean-clone CI (``.ci/run``) passed 14 of 14 steps on commit ``6aef63a``
in about 70 minutes at the lowest priority, beside the release runs.
