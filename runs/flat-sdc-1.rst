.. =============================================================================
.. flat-sdc-1.rst - hand-off constraints and flat timing at 10% derate
.. =============================================================================

================
Run flat-sdc-1
================

1. Change
=========

Release 1.1 handed off each level's committed SDC as it was. Those files
source the sign-off command's SDC helper by an absolute path and call
``at_mean_arrival``, so no other installation can read them. The top's
file bounds only the ``ring_clk`` and ``core_clk`` crossings, and the
bound of the 16 lanes' receive-clock crossings existed only inside
``scripts/flat_timing.tcl``, which also read the top's derates alone, so
every ``fakeregfile_32x46`` read arc got 0.95 and 1.05 instead of the
partition's 0.90 and 1.10.

The hand-off SDCs are now written by ``scripts/handoff_sdc.tcl`` from the
routed database of each level, as plain SDC. The flat chip's file,
``rtmr_top_flat.MODE.sdc``, is the top's resolved file plus
``constraints/rtmr_top_flat.MODE.sdc`` (the receive-clock bounds and the
register-file derate), and flat timing reads exactly that file
(integration notes, section 9.1).

2. Check
========

``make handoff-sdc`` reads each handed-off file in plain ``sta`` with
every ``source`` refused, and on the partition's and the flat chip's
files judges the crossings and the derate. On the layouts of
``fresh-layout-1`` all six files passed::

    21 ends 21 bounded, 7 ends 7 bounded (each of the 16 lanes)
    register files: 16 with read arc derated 1.100 late, 0.900 early

It failed as it must on three bad inputs:

* with ``CASE=tests/cases/handoff_sdc_dropped_rules.tcl``: ``21 of 21
  ends unbounded`` on the d1 lanes and ``derated 1.050 late and 0.950
  early, not 1.10 and 0.90``,
* on release 1.1's files (commit ``290fcc2``): ``sources
  /opt/signoff/sdc.tcl, which the hand-off does not carry``, then
  ``invalid command name "at_mean_arrival"``,
* with release 1.1's top SDC taken as the flat file: every lane ``timed
  as synchronous paths`` and ``keep a hold check``, and the register files
  at 1.050 and 0.950.

3. Flat timing
==============

Flat timing of the ``fresh-layout-1`` assembly at both derates of the
register file is listed below, in ps. The SRAM paths rest on typical-only
views, so the figures are estimates.

======  ======  ==============  ==============  ==============  ==============
Mode    Corner  Setup, ±10%     Setup, ±5%      Hold, ±10%      Hold, ±5%
======  ======  ==============  ==============  ==============  ==============
func    SS      +15.4           +23.6           +28.9           +28.9
func    FF      +309.5          +320.4          +5.6            +5.6
shift   SS      +611.1          +611.1          +28.9           +28.9
shift   FF      +735.6          +735.6          +5.6            +5.6
======  ======  ==============  ==============  ==============  ==============

The worst setup path at SS runs from an EB read port (``rdata_out[42]``
of lane 3 in ``u_port0``) to ``cap_q[7]``, which the doubled derate takes
8.2 ps closer. The worst hold path at FF enters at ``p2_d1_rx_data[17]``:
the flat file counts the receive inputs from the top's own reference, the
ideal receive clock edge, as the top's sign-off does, where the old script
resolved the helper on the flat netlist and read +63.1 ps there.

The hand-off files name one reference register per port group for all
three corners, where sign-off picks one per corner. On these layouts the
clocks of the two registers arrive within 0.95 ps of each other. Every
other constraint equals what sign-off read (its ``effective.sdc``) at SS,
TT and FF in both modes, apart from the order of two derate lines.
