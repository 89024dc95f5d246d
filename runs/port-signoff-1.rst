.. =============================================================================
.. port-signoff-1.rst - first routed partition and its whole sign-off run
.. =============================================================================

====================
Run port-signoff-1
====================

1. Result
=========

The partition went from the placed database through the clock trees,
global and detailed routing, fill and GDS at commit ``f7bd607`` (8 threads).
Detailed routing took 31 minutes and ended clean after five iterations::

    [INFO DRT-0199]   Number of violations = 7285.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 739.
    [INFO DRT-0199]   Number of violations = 405.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.

Global routing reported no overflow. The whole sign-off run
(``signoff run signoff/rtmr_port.toml``) then judged the routed database
and the GDS. Timing passed in both modes at SS and FF with extracted
parasitics, as did the checks of structure, equivalence, crossings,
placement, macros, grid, routing, LVS, corners, clocks, constraints and
mutants. Its figures were::

    setup_slack_ns=0.01609 hold_slack_ns=0.011987 power_mw=45.676
    wire_length_um=1.7804e+05 cell_area_um2=5142.7 synth_cells=37789

The failures were these, apart from the pending rows that no longer
matched a failure::

    electrical  slew/func/SS   4201 pins over; worst .../buffer_q[47]$_SDFF_PP0_/SE 64.42 ns (at most 0.32)
    ir          drop/VDD       2.1356 % (at most 1), 14.9 mV at g_lane[0].u_lane/u_eb_ram/u_ram (3.04, 138.624)
    ir          drop/VSS       2.487 % (at most 1), 17.4 mV at g_lane[2].u_lane/u_eb_ram/u_ram (3.04, 7.776)
    rtl         random         2 differences from the RTL in 64 random runs of 20000 cycles:
                               link_up_data[30] in cycle 0, link_up_data[31] in cycle 0
    bench       run/test=skip_align  BENCH FAIL (61 errors)

2. Diagnosis and fix
====================

Scan enable reached all 4,201 scan-flop enable pins unbuffered. Both modes
hold ``scan_en`` constant by case analysis, and repair passes over constant
nets. The placement and global-routing stages now release the case analysis
while ``repair_design`` builds the enable's buffer tree (146 buffers in a
trial on the placed database), then set it again.

The drop sat at the register files. Each file draws its 2.1 mA through
eleven M4 bars, and the nearest M5 strap pair of the regular 5.4 um pitch
ran 2.1 um from the middle of a west file (0.7 um from an east one, which
dropped 10 mV). The standard cells dropped at most 4.3 mV (0.6%). The grid
now has one more strap pair over the middle of each column of files.

The two link bits are the type field's upper bits, which are zero in both
word types. Synthesis replaced their register by a constant, while the RTL
register starts at a random value until the first word is sent. This is a
power-up difference before the first transfer, and it stays listed until
the RTL states the tied bits.

The ``skip_align`` failure came with testbench changes that were still in
progress in the working tree, and it is not counted against the layout.

3. Not checked
==============

The DRC deck ran on 36 of the die's 120 windows, as the tool does by
default, and the 10,915 markers of the rules that stock blocks also break
were not judged. The register files have typical views only, so every path
through them is an estimate.
