.. =============================================================================
.. top-signoff-1.rst - first whole sign-off run of the routed top
.. =============================================================================

===================
Run top-signoff-1
===================

1. Result
=========

The top was rebuilt from synthesis to GDS on 8 threads, with the RTL of
commit ``95467e3`` and the abstract of the signed-off partition
(``port-signoff-3``). Its flow scripts were those that landed with this
record, except that the floorplan still placed the ``core_clk`` pin 0.1 um
north of the keep-out; the scripts of the clock tree and final stages
differed from the landed ones in comments and in a report only. Global
routing had no overflow on any layer (M7 0.24% used), detailed routing ended
with one violation, and the final stage reported::

    stage            6_final
    cells            38508
    cell_area_um2    4900.1
    utilization_pct  81.7
    wns_core_clk     154.5

The final-stage figure was taken without parasitics, as in
``top-route-1``. The whole sign-off run (``signoff run
signoff/rtmr_top.toml``) then gave setup slack +21.2 ps and hold slack
+0.2 ps with extracted parasitics in both modes at SS and FF. Bench,
coverage (98.1% of lines, 96.9% of branches), mutants (27 of 30 and 16 of
20), equivalence, the RTL compare, gate-level runs, DRC, LVS by trace, the
levels check and every timing check passed. The misses were these::

    routing     rules/Metal_Spacing/M7  1 ... core_clk and obstruction ... at 194.256 30.035 um
    electrical  slew/func/SS   1 pins over; worst u_sideband2/u_device_frame_rx/u_crc/crc_q[2]$_SDFF_PN1_/SI 0.3259 ns (at most 0.32)
    crossings   unlisted/func  8 crossings with no [[crossing]] entry: u_port0.link_up_data[31] (asynchronous)
                               to u_link0.u_link_rx.input_data_q[31] (core_clk), ...
    power       run            error power.macro_mw: fakeregfile_32x46 must be a macro of the layout, with a power above zero
    ir          run            error (the same)

An earlier attempt of the same run stopped on two faults of the flow: the
partition's typical Liberty view had not been written (the top's stages
need only SS and FF), and the GDS held both mirrored partitions one width
west of their places, because the GDS writer passed a relative LEF path that
KLayout resolves from the DEF's folder. ``make signoff`` now builds every
abstract view, and the GDS writer passes absolute paths and refuses a master
that no LEF defines.

2. Diagnosis
============

The routing marker is the one of ``top-route-1``; the floorplan that moves
the pin is not yet routed. The partitions' link bits 30 and 31 are the
constants that the RTL change of ``port-signoff-1`` introduced, which the
top's crossing search takes for asynchronous inputs. They now have a static
entry with its reason. The slew miss is 6 ps over on one scan input.

The power and drop checks cannot run at the top. The locked limits give a
macro power to ``fakeregfile_32x46``, which is not a macro of the top's
layout but of the hardened partition, and the command refuses that. The
project's own estimate (``make rtmr_top.ir``, ``top-ir-1``) stands in, and it
reads just over the top's 2.0% share.

Flat timing across both levels, on the final netlists and extracted
parasitics of this top and the signed-off partition, passed in both modes at
both corners (``make rtmr_top.flat-timing``)::

    flat timing passed in func at slow
    flat timing passed in func at fast
    flat timing passed in shift at slow
    flat timing passed in shift at fast

Its worst boundary paths were +192.6 ps of setup (func, SS) and +36.2 ps of
hold (shift, FF).

3. Not checked
==============

The top's hold slack of +0.2 ps leaves no margin for a later change. The DRC
deck ran on a sample of the die's windows, as the tool does by default.

4. Rerun with the moved clock pin (top-signoff-2)
=================================================

The top was rebuilt from the floorplan with the landed scripts, the
``core_clk`` pin 0.3 um north of the keep-out and the static crossing entry.
Detailed routing took 16 minutes on 10 threads and ended with no violation.
The whole sign-off run gave setup +12.9 ps and hold +4.7 ps, and the
routing and crossing checks passed. It left these misses::

    electrical  slew/func/SS  1 pins over; worst u_link0/u_link_rx/_1873_/A2 0.3797 ns (at most 0.32)
    levels      rtmr_port     no run of its own has judged this GDS
    power, ir   run           error power.macro_mw: fakeregfile_32x46 must be a macro of the layout

The levels miss came from the partition's GDS being written again in that
build (the same layout with a new file header) after the partition's own
run. The figures are compared below.

===========================  =================  =================
Figure                       ``top-signoff-1``  ``top-signoff-2``
===========================  =================  =================
Setup slack                  +21.2 ps           +12.9 ps
Hold slack                   +0.2 ps            +4.7 ps
Router violations            1                  0
Slew misses                  1 pin, 0.3259 ns   1 pin, 0.3797 ns
Placed cells                 38,508             38,504
Wire length                  197,903 um         199,587 um
===========================  =================  =================
