.. =============================================================================
.. flat-chip-1.rst - flat timing of every path of the chip, release 1.0
.. =============================================================================

================
Run flat-chip-1
================

1. Change
=========

``scripts/flat_timing.tcl`` judged only the paths through a partition pin,
so a miss inside a partition or inside the top, timed flat, could not fail
it. It now also reports the worst setup and hold path of the whole
assembly, labelled ``chip``, and fails on negative slack there as well. The
run read the routed databases of release 1.0 (commit ``0ba9a2a``, build of
``release-1``), the frozen assembly and the ECO'd one, one session per mode
and corner, with the script of this run's commit.

2. First run
============

The first run failed in ``func`` at SS on both assemblies::

    chip     setup      -429.6  u_port0/g_lane[0].u_lane/framing_132_q$_SDFF_PN0_/QN u_port0/g_lane[0].u_lane/u_lane_rx/u_framing_sync/sync_stage1_q$_SDFF_PN0_/D
    chip     hold       -175.3  u_port0/g_lane[1].u_lane/u_lane_rx/write_gray_q[5]$_SDFF_PN0_/QN u_port0/g_lane[1].u_lane/u_eb_read/u_write_pointer_sync/sync_stage1_q[5]$_SDFF_PN0_/D
    flat timing failed in func at slow: chip setup -429.6 ps, chip hold -176.0 ps

Both paths cross between ``core_clk`` and a receive clock inside a
partition. The partition's constraints bound these crossings to one core
period and drop their hold check, but the top's constraints see the
partition as a block and carry no such rule, so flat timing took them as
synchronous paths between two clocks of different periods. The script now
repeats the partition's rule for each receive clock under the top's clock
names (``p<N>_<lane>_rx_clk``). No other exception was added.

3. Result
=========

Every mode and corner passes on both assemblies. The worst paths of the
whole chip are listed below, in ps, beside the worst path through a
partition pin.

==========  ======  ======  ===========  ===========  ===========  ===========
Assembly    Mode    Corner  Chip setup   Chip hold    Pin setup    Pin hold
==========  ======  ======  ===========  ===========  ===========  ===========
frozen      func    SS      +25.8        +29.5        +182.8       +77.9
frozen      func    FF      +315.9       +7.6         +340.7       +34.4
frozen      shift   SS      +599.2       +29.5        +599.2       +77.9
frozen      shift   FF      +723.6       +7.6         +723.6       +34.4
ECO         func    SS      +25.0        +29.5        +184.7       +77.2
ECO         func    FF      +316.0       +7.6         +340.9       +34.0
ECO         shift   SS      +598.7       +29.5        +598.7       +77.2
ECO         shift   FF      +723.2       +7.6         +723.2       +34.0
==========  ======  ======  ===========  ===========  ===========  ===========

The worst setup path of the chip in ``func`` at SS lies inside a partition
(frozen: the EB read data of ``u_port0`` lane 3 into ``insert_left_q``; ECO:
``rate_q`` of ``u_port1``'s link training into ``generate_left_q`` of lane 1).
Flat, it reads 10 to 11 ps more than at the partition's own sign-off (+14.9
and +15.1 ps), where the clock reaches the partition as its own constraints
state and not through the top's tree. The difference was not traced further. The worst hold path is
the top's own scan path into ``u_sideband1``'s frame receiver, equal to the
top's own figure (+7.6 ps at FF). In ``shift`` the worst setup path is the
reset bound from ``core_rst_n``.
