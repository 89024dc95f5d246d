.. =============================================================================
.. eco-except-1.rst - the ECO's except list from the base and the cut points
.. =============================================================================

==================
Run eco-except-1
==================

1. Cause
========

The ``except`` list of the ECO'd partition's ``[frozen]`` table was written
from the frozen and the ECO'd DEF, as every frozen cell that the ECO'd
database lacked. A stray removal of an unrelated gate would therefore have
been excepted, and the check could not fail on it.

2. Fix
======

``scripts/eco_except.tcl`` derives the list from the base database and the
patch's cut points, which ``eco/rtl.cuts`` names: the eight ``armed_q``
registers whose loads the patch moves and whose flip-flop type it changes,
the 20 endpoints in ``u_port_regs`` whose cones it rebuilds (the
``EB_THRESH`` fields, the refusal and ``LANE_STATUS`` bit 24) and the spare
flip-flops of ``core_clk``. The cut file was written from the patch and the
ECO stage's comparison of the two syntheses, not from the ECO'd database.
The script lists the named registers, the free spare flip-flops, and the
gates whose every load lies in the rebuilt cones, swept to a fixed point.

For release 1.0 it derived 80 names (8 registers, 22 spare flip-flops and
50 gates) from ``build/rtmr_port/6_final.odb``. They contain all 60 cells
that the ECO removed. The 20 others are 17 spare flip-flops that the ECO
left free and 3 gates whose nets the copied cones reused. The command
refuses an except name that matches no change::

    FAIL  frozen       5 of 6 items passed
            fail listed: 20 frozen.except names that match no change: spare_lane0_26, ...

so the rule narrows the derived list to the cells that the ECO'd database
no longer holds. The narrowing only drops names, so a cell outside the
derived list that goes missing is never excepted. The 20 names above are
the check's blind spot.

3. Result
=========

The list made by ``make build/rtmr_port_eco/frozen_except.toml`` equals the
earlier one (60 names), and the check passes on the ECO'd database of
``release-1``. The bad input, ``tests/cases/eco_stray_removal.tcl``, takes
that database and removes one gate of lane 2's PRBS checker, as an ECO run
that also removed an unrelated cell would. The check fails on it, naming
the cell::

    signoff run signoff/rtmr_port_eco.toml --only frozen
    PASS  frozen       6 of 6 items passed, 68 s

    signoff run signoff/rtmr_port_eco.toml -D eco=build/s7/stray --only frozen
    FAIL  frozen       5 of 6 items passed, 63 s
            fail placement: 1 changes: g_lane[2].u_lane.u_prbs_check._0797_ (removed)

Release 1.1 uses the same script with its own cut file (``eco/rtl2.cuts``)
on release 1.0's ECO'd database.
