.. =============================================================================
.. release-1.1b.rst - clean rebuild of release 1.0, sign-off of release 1.1
.. =============================================================================

===================
Run release-1.1b
===================

1. Release 1.0 from a clean checkout
====================================

A clean clone of commit ``2b210e6`` with an empty build folder rebuilt
release 1.0, frozen and ECO'd, at both levels and ran its four
configurations as release runs::

    make -j2 THREADS=8 SIGNOFF_FLAGS=--release signoff.rtmr_port signoff.rtmr_top \
         signoff.rtmr_port_eco signoff.rtmr_top_eco

The machine ran out of memory once while the top was in detailed routing,
with the release 1.1 stages of section 2 running beside it, and the kernel
ended that router. The same command was started again in the same folder,
and make redid that stage from its unchanged inputs. Every configuration
passed::

    SIGNOFF PASS rtmr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rtmr_port_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rtmr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rtmr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The DEF and the netlists of the four routed databases and the ECO'd
partition's synthesis equal those of ``release-1`` (commit ``0ba9a2a``) byte
for byte, so the settings that ``eco.tcl`` gained for release 1.1 keep
release 1.0's ECO stage as it was. The figures are those of ``release-1``:
setup +14.9, +15.1, +26.7 and +26.7 ps and hold +10.0, +10.0, +7.6 and
+7.6 ps. The workload power moved from 46.6 to 46.8 mW at the partition,
because the testbench now runs shorter phases (``record`` passed within its
2%).

2. Release 1.1
==============

Release 1.1's stages were built by make on the main build folder, whose
release 1.0 databases are those same files: the change and repair round of
``eco2-flow-2``, the abstract views, the except list, the reassembled top
and the design descriptions with both testbench patches. Both
configurations then ran with ``--record``, which the command does not allow
together with ``--release``::

    make -j2 THREADS=8 SIGNOFF_FLAGS=--record signoff.rtmr_top_eco2
    make rtmr_top_eco2.flat-timing

The partition's run ends ``SIGNOFF PASS``::

    SIGNOFF PASS rtmr_port_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +10.2 ps (func, SS) and hold +11.4 ps (FF). The testbench runs
take 32.2 s in all, every run passes on the RTL and on both netlists,
coverage is 99.2% of lines and 98.9% of branches, and the mutant draws
catch 28 of 30 and 19 of 20. The ``[frozen]`` check against release 1.0's
ECO'd partition passes (1,802 cells added with the fill, 618 removed, 35
resized, 0 moved, 4,384 nets rerouted), as do equivalence with the
twice-patched synthesis, the RTL check, routing, DRC, LVS and the drop
(0.64%). The project's figures (``make eco2-figures``) give 44,960 cells,
21.2% SLVT and 56.1% utilization.

The reassembled top's run ends ``SIGNOFF PASS``::

    SIGNOFF PASS rtmr_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup is +26.7 ps and hold +7.6 ps, as in release 1.0. Its ``[frozen]``
check against release 1.0's ECO'd top passes with the netlist unchanged and
no cell added, ``levels`` reads the partition's passing report, the drop is
1.91% on the worse rail against 2%, coverage is 98.2% of lines and 97.2% of
branches, the mutant draws catch 28 of 30 and 16 of 20, and the testbench
runs take 31.0 s.

Flat timing of the release 1.1 assembly passes in both modes at SS and
FF. It is listed below beside release 1.0's (``flat-chip-1``), worst over
the four instances, in ps.

===========  ======  ======  ===========  ===========  ===========  ===========
Assembly     Mode    Corner  Chip setup   Chip hold    Pin setup    Pin hold
===========  ======  ======  ===========  ===========  ===========  ===========
1.0 ECO      func    SS      +25.0        +29.5        +184.7       +77.2
1.0 ECO      func    FF      +316.0       +7.6         +340.9       +34.0
1.1          func    SS      +14.3        +26.2        +185.9       +104.6
1.1          func    FF      +314.1       +7.6         +345.6       +45.8
1.1          shift   SS      +594.7       +28.8        +594.7       +104.6
1.1          shift   FF      +720.3       +7.6         +720.3       +45.8
===========  ======  ======  ===========  ===========  ===========  ===========

The worst chip setup path runs inside ``u_port3`` into ``cap_q`` of lane
1's EB read, the path that the repair round mended, and the worst chip hold
path is the top's own, as in release 1.0.

3. Not covered
==============

Release 1.1 was not built in one ``make signoff`` from a clean checkout,
and its runs are not release runs. The mutant draw of the partition left
three survivors in the new stopped-read logic of ``rtmr_eb_read``
(``!running_q`` stuck at 1 in ``park_at_write``, and ``!lock_reached_q``
inverted or stuck at 1), which a run that checks the start order of the two
lanes and a lock loss while forwarding would catch. They are not yet
written. The top's draws left five survivors: a reset constant of the
write pointer synchronizer, an inverted write clock of an EB register file,
the sideband local responder's ``request_valid`` stuck at 1, and two in the
window counter of ``rtmr_lane_align`` (``pending_q != 2'b00`` stuck at 1, a
bit of ``window_q + 1`` inverted). No better test was written for them in
this run. ``make handoff`` was not run for release 1.1.
