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

The top's run passed every check but two::

    FAIL  routing      5 of 6 items passed
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt:
            u_sideband3/u_host_frame_rx/u_crc/_004_ and u_sideband3/u_host_frame_rx/u_crc/_095_
            at 227.583 75.267 um
    FAIL  drc          3 of 4 items passed
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm'
            at (227.58, 75.27) in rtmr_top; stock blocks have none
    figures: setup_slack_ns=0.022361 hold_slack_ns=0.007489 power_mw=211.7
    SIGNOFF FAIL rtmr_top (not signed off): 27 passed; failed: routing, drc

The router's own check reported no violation after detailed routing. Its
other figures are listed below, beside release 1.1's.

==========================================  ==============  ==============
Figure                                      Release 1.1     Release 1.2
==========================================  ==============  ==============
Setup slack, worst mode and corner          +26.7 ps        +22.4 ps
Hold slack, worst mode and corner           +7.6 ps         +7.5 ps
Static drop, worst rail                     1.91%           1.91%
Coverage, lines and branches                98.2%, 97.2%    98.2%, 97.0%
Mutants, whole and control draw             28/30, 16/20    28/30, 15/20
Placed standard cells                       39,727          39,677
Bench runs together                         31.0 s          35.1 s
==========================================  ==============  ==============

A repair was tried in the top's final stage: the wires of the 116 nets
whose route guides lie within 1.5 um of the marker were destroyed and
``detailed_route`` run again on the routed database. It reached 39
violations after its first optimization pass and then stopped::

    [ERROR DRT-1231] Pin u_event_log/g_link_queue\[0\].u_queue/count_q\[2\]$_SDFFE_PN0P_/SI
      does not have access point

A second try rerouted the two nets alone and stopped with the same error
on the same pin. Neither repair is in the flow, and the marker stays open
(row ``top_corner_spacing`` of ``signoff/pending``). The next try destroys
the wires of that pin's net as well, as the router's message suggests.

4. Flat timing
==============

Flat timing of the assembly under the flat chip's hand-off constraints
(register files at ±10%) passed in both modes at SS and FF. The commands of
``make rtmr_top.flat-timing`` and of the constraint rules were run by hand
on the same databases, beside the top's sign-off run, not through make. The worst
paths are listed below, in ps.

======  ======  =================  =================  ==============  ==============
Mode    Corner  Setup, chip        Hold, chip         Setup, pins     Hold, pins
======  ======  =================  =================  ==============  ==============
func    SS      +18.5              +29.7              +191.8          +35.5
func    FF      +308.5             +5.7               +347.6          +5.7
shift   SS      +621.1             +29.7              +621.1  +35.5
shift   FF      +742.6             +5.7               +742.6          +5.7
======  ======  =================  =================  ==============  ==============

The worst chip setup path runs from lane 0's EB read port in ``u_port0``
to ``cap_q[7]``, as in release 1.1, and the worst hold path enters at
``p2_h1_rx_data[13]``, counted from the top's ideal receive clock edge.


5. Project checks
=================

The project's checks ran on the same databases, each by its make target
after the layouts were built:

* ``make handoff``: 10 files for the partition and 12 for the top,
  with the generated SDCs of both modes and the flat chip's.
* ``make handoff-sdc``: all six hand-off SDCs pass, every receive crossing
  of the 16 lanes bounded (21 and 7 ends each way) and all 16 register
  files derated to 1.10 and 0.90. With
  ``CASE=tests/cases/handoff_sdc_dropped_rules.tcl`` it fails, ``3
  problems in build/constraints/rtmr_port.func.sdc``.
* ``make rtmr_top.check-routed``: keep-out, channels (10.368 um), clock
  pin, pin sides and routing layers pass; no signal wire in the keep-out.
* ``make four-state`` and ``make scan-shift``: pass (4,515 scan flip-flops
  in the partition's chains and 4,847 in the top's).
* ``make figures``: partition 56.7% utilization and 22.3% SLVT, top 0.6%
  SLVT; port-register clock skew 20.0 ps (partition, ``core_clk``) and
  23.8 ps (top).
* ``make pin-plan``: the pin plan is unchanged.

The cells per unit were taken from the synthesis report with
``scripts/unit_cells.py``, the script of ``make unit-cells``, run by hand.
