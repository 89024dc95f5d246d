.. =============================================================================
.. release-1.3.rst - clean build of release 1.3 and its release runs
.. =============================================================================

=================
Run release-1.3
=================

1. Build
========

Release 1.3 is commit ``a1b6ebc``: release 1.2 with the retire pointer of
``rtmr_eb_read`` mended (commit ``8a847b6``, run ``defects-2``) and the
testbench phase for it. The layouts were built by make at eight threads in
a clean clone with an empty build folder, from release 1.2's commit with
the mended ``rtmr_eb_read.sv`` in place, whose content equals that of
``8a847b6``. The clone was then moved to ``a1b6ebc``; the stamps of every
stage, which hash their inputs' content, were unchanged, so make rebuilt
nothing. The partition took 26 minutes to GDS and the top 36::

    rtmr_port 5_1_global_route took 309 s
    rtmr_port 5_route took 915 s
    rtmr_top 5_1_global_route took 322 s
    rtmr_top 5_route took 1253 s

A first build was stopped at the partition's detailed routing, because
its RTL still held an assertion that was then taken out (``defects-2``) and
synthesis gave a different netlist without it.

Both levels were first signed off with ``--record`` on these databases
(commit ``d360385`` holds the figures), and then the whole of::

    make -j2 THREADS=8 SIGNOFF_FLAGS=--release signoff
    make -j2 THREADS=8 handoff
    make THREADS=8 pin-plan

ran in the clone at ``a1b6ebc``, from 22:10 UTC.

2. Sign-off
===========

Both release runs passed with nothing open::

    SIGNOFF PASS rtmr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rtmr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each ``report.json`` carries ``"release": true``, and the ``record`` check
passed at both levels (16 of 16 figures within 2%). The main figures are
listed below, beside release 1.2's.

==========================================  ==============  ==============  ==============  ==============
Figure                                      rtmr_port 1.2   rtmr_port 1.3   rtmr_top 1.2    rtmr_top 1.3
==========================================  ==============  ==============  ==============  ==============
Setup slack, worst mode and corner          +18.5 ps        +15.2 ps        +22.4 ps        +9.5 ps
Hold slack, worst mode and corner           +12.6 ps        +9.2 ps         +7.5 ps         +9.9 ps
Static drop, worst rail                     0.64%           0.64%           1.91%           1.92%
Coverage, lines and branches                99.2%, 98.8%    99.2%, 98.8%    98.2%, 97.0%    98.2%, 97.2%
Mutants, whole and control draw             28/30, 18/20    29/30, 18/20    28/30, 15/20    28/30, 16/20
Synthesized cells                           40,977          40,964          34,587          34,587
Placed standard cells                       45,237          45,249          39,677          39,686
SLVT share                                  22.3%           22.5%           0.6%            0.6%
Utilization, routed                         56.7%           56.8%           n/a             n/a
Power (workload, TT)                        47.0 mW         47.1 mW         211.7 mW        212.0 mW
Routing and rule markers                    0               0               1               0
Bench runs together                         41 s            46 s            35 s            49 s
==========================================  ==============  ==============  ==============  ==============

Release 1.2's figures are those of ``release-1.2``. The slack, drop and
power figures rest on typical-only or abstract SRAM views and are
estimates. The top's worst setup path is now inside the event log
(``select_source_q[2]`` to ``select_source_q[0]``, +9.5 ps), and its worst
hold path is a scan step inside a sideband CRC register at FF (+9.9 ps). The
command ran its rule deck on 125 of the top's 624 windows, its own sample,
and judged no marker there; its routing check, which reads every net, found
no violation, where release 1.2's top had one M3 corner-to-corner marker.
The twelve bench runs took 46 and 49 s, over the command's guide of 40 s,
which is a note; the rate-change phase of ``rates`` adds about 4.5 s.

3. Flat timing
==============

Flat timing of the assembly under the flat chip's hand-off constraints
(register files at ±10%) passed in both modes at SS and FF, as the release
run's ``make rtmr_top.flat-timing``. The worst paths are listed below, in
ps.

======  ======  =================  =================  ==============  ==============
Mode    Corner  Setup, chip        Hold, chip         Setup, pins     Hold, pins
======  ======  =================  =================  ==============  ==============
func    SS      +9.5               +27.6              +163.6          +34.4
func    FF      +308.5             +5.6               +342.0          +5.6
shift   SS      +594.8             +30.9              +594.8          +34.4
shift   FF      +726.3             +5.6               +726.3          +5.6
======  ======  =================  =================  ==============  ==============

The worst chip setup path is the top's own (``select_source_q`` in the
event log), the same as in the top's sign-off, and the worst hold path
enters at ``p2_d1_rx_data[16]``, counted from the top's ideal receive clock
edge. Release 1.2's chip figures were +18.5 ps and +5.7 ps.

4. Project checks
=================

The project's checks ran inside the release run's ``make signoff`` and
passed, and the hand-off and pin plan followed:

* ``make figures``: partition 45,249 cells, 56.8% utilization, 22.5% SLVT,
  port-register clock skew 17.3 ps on ``core_clk`` and at most 25.2 ps on a
  receive clock; top 39,686 cells, 0.6% SLVT, 26.9 ps on ``core_clk``.
* ``make unit-cells``: 40,964 synthesized cells in the partition, 34,591 in
  the top's units.
* ``make rtmr_top.check-routed``: partitions mirrored about the column,
  channels 10.368 um, keep-out with no cell, row, grid or signal wire
  inside, ``core_clk`` pin on the keep-out's north side, pin sides and
  routing layers pass.
* ``make four-state``: no control output unknown after reset at either
  level.
* ``make scan-shift``: every chain of both levels shifts the pattern (4,515
  scan flip-flops in the partition's chains and 4,847 in the top's).
* ``make rtmr_top.flat-timing``: passes in both modes at SS and FF
  (section 3).
* ``make handoff-sdc``: all six hand-off SDCs pass, every receive crossing
  of the 16 lanes bounded (21 and 7 ends each way per lane) and all 16
  register files derated to 1.10 and 0.90 in the flat chip's files.
* ``make handoff``: 10 files for the partition and 12 for the top.
* ``make pin-plan``: ``doc/pin_plan.rst`` unchanged.

The case runs that must fail were not part of this run. CI ran three of
them on commit ``a1b6ebc`` (the misplaced floorplan, the cut scan chain and
the four-state run with the core reset held off), and each failed as it
must. After the run, ``make handoff-sdc
CASE=tests/cases/handoff_sdc_dropped_rules.tcl`` on release 1.3's SDCs
failed as it must::

    register files: 4 derated 1.050 late and 0.950 early, not 1.10 and 0.90, such as g_lane[0].u_lane/u_eb_ram/u_ram
    hand-off constraints failed: 3 problems in build/constraints/rtmr_port.func.sdc

and ended with make's error. The case's rules reach both partition files
(3 problems each) and both flat chip files (9 each), and the top's own two
files passed.
