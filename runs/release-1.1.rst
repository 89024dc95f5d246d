.. =============================================================================
.. release-1.1.rst - sign-off of release 1.1
.. =============================================================================

==================
Run release-1.1
==================

1. Run
======

Release 1.1 was built by make on the build folder of ``release-1``, which
holds release 1.0's routed databases of commit ``0ba9a2a``: the twice-
patched synthesis, the change on the ECO'd partition and its repair round
(``eco2-flow-1``), the abstract views, the reassembled top, the except list
from ``eco/rtl2.cuts`` and the design descriptions with both testbench
patches. Both configurations were then run once with ``--record``, which
wrote their first rows of ``runs/signoff.csv``::

    signoff run signoff/rtmr_port_eco2.toml --record -j 8
    signoff run signoff/rtmr_top_eco2.toml --record -j 6

No clean build of the six configurations was run for release 1.1.

2. Partition
============

The partition's run ends ``SIGNOFF FAIL``: 21 checks pass, 8 fail::

    FAIL  slack        fail setup/func/SS: -0.070798 ns ... 7 of 9213 endpoints miss
    FAIL  electrical   fail slew/func/SS: 7 pins over; worst g_lane[3].u_lane/u_eb_read/_2991_/A2 0.3273 ns (at most 0.32)
    FAIL  frozen       fail placement: 1 changes: g_lane[1].u_lane.u_eb_read._2634_ (was 46.224 116.91 R0, is 46.17 116.91 R0)
    FAIL  bench        fail run/test=eb_thresholds: BENCH FAIL (1 errors), after: [59986.655 ns] ERROR p2_h1_rx->p2_d1_tx: SKIP set at block 8850 sent with counts 3 3 3, forwarded as 3
    FAIL  gatesim      the same run on both netlists
    ERROR coverage     run test=eb_thresholds of rtmr_tb does not pass
    ERROR mutants      with no mutant on, run test=eb_thresholds of rtmr_tb does not pass
    FAIL  goals        cells_added 823, nets_rerouted 2236 against the placeholders of 0

Equivalence with the twice-patched synthesis, the RTL check, structure,
crossings, placement, grid, routing, DRC, LVS, power, IR drop (0.64%),
clocks, constraints and exceptions pass, and hold is +10.1 ps. The goals
now hold the figures of this run. The one wrong set of ``eb_thresholds`` is
review finding F1, a start at the partner's delay from words written
before lock, which release 1.0's RTL has as well and which this change does
not reach. The slack, slew and placement misses come from the change's
size: 768 copied cells that load base nets of the EB read's cap logic.

3. Top and flat timing
======================

The reassembled top's run and the flat timing of release 1.1's assembly
are given below, with release 1.0's beside them.

The reassembled top's run ends ``SIGNOFF FAIL``: 23 checks pass. Its
slack (+26.7 ps setup, +7.6 ps hold), electrical checks, ``[frozen]``
against release 1.0's ECO'd top (netlist, placement, pins and outline
unchanged, 0 cells added), equivalence, LVS, DRC and routing pass.
``bench``, ``gatesim``, ``coverage`` and ``mutants`` fail on the same run of
``eb_thresholds`` as the partition's. ``power``, ``ir`` and ``levels`` could
not read the partition's report, because the top's run was started before
the partition's had ended. Run again alone afterwards, ``power`` and ``ir``
pass (drop 1.82% VDD and 1.91% VSS, against 2%) and ``levels`` fails because
the partition's run failed::

    PASS  power        20 of 20 items passed, 176 s
    PASS  ir           2 of 2 items passed, 270 s
    FAIL  levels       fail rtmr_port: build/signoff/rtmr_port_eco2/report.json says FAIL

The flat timing of release 1.1's assembly (``make
rtmr_top_eco2.flat-timing``) is listed below beside release 1.0's
(``flat-chip-1``), worst over the four instances, in ps.

==========  ======  ======  ===========  ===========  ===========  ===========
Assembly    Mode    Corner  Chip setup   Chip hold    Pin setup    Pin hold
==========  ======  ======  ===========  ===========  ===========  ===========
1.0 frozen  func    SS      +25.8        +29.5        +182.8       +77.9
1.0 frozen  func    FF      +315.9       +7.6         +340.7       +34.4
1.0 frozen  shift   SS      +599.2       +29.5        +599.2       +77.9
1.0 frozen  shift   FF      +723.6       +7.6         +723.6       +34.4
1.0 ECO     func    SS      +25.0        +29.5        +184.7       +77.2
1.0 ECO     func    FF      +316.0       +7.6         +340.9       +34.0
1.0 ECO     shift   SS      +598.7       +29.5        +598.7       +77.2
1.0 ECO     shift   FF      +723.2       +7.6         +723.2       +34.0
1.1         func    SS      -70.8        +29.5        +182.5       +76.2
1.1         func    FF      +312.8       +7.6         +341.0       +33.4
1.1         shift   SS      +596.4       +29.5        +596.4       +76.2
1.1         shift   FF      +721.5       +7.6         +721.5       +33.4
==========  ======  ======  ===========  ===========  ===========  ===========

Release 1.1 fails in ``func`` at SS on the partition's own path, from
``chunk_length_q`` of lane 1's realignment buffer into ``cap_q`` of its EB
read in ``u_port1``::

    flat timing failed in func at slow: chip setup -70.8 ps

Every path through a partition pin passes in every mode and corner.

4. Status
=========

Release 1.1 is not signed off. Each miss stands in ``signoff/pending`` with
its figure. The RTL change fixes the defects it was made for (the start at
the bottom of the band and the pairing window, ``eb-start-1``); the
implementation on the routed partition still misses setup by 70.8 ps.
