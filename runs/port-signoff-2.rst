.. =============================================================================
.. port-signoff-2.rst - partition rebuilt after the first sign-off's fixes
.. =============================================================================

====================
Run port-signoff-2
====================

1. Result
=========

The partition was rebuilt from synthesis at commit ``95467e3`` (8 threads),
with the fixed link bits, the scan-enable buffer tree and the extra strap
pairs over the register files. Placement inserted 144 buffers on the scan
enable. Global routing ended without overflow, and detailed routing took
19 minutes to reach zero violations::

    M2              256218         84964           33.16%             0 /  0 /  0
    M3              355001        174332           49.11%             0 /  0 /  0
    M4              272388         14441            5.30%             0 /  0 /  0
    M5              261158         29201           11.18%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

The whole sign-off run (``signoff run signoff/rtmr_port.toml --record``)
passed every check except one, apart from the pending rows that no longer
matched a failure::

    ir          drop/VDD   pass 0.67786 % (at most 1), 4.74 mV at clkbuf_leaf_27_d0_rx_clk (7.074, 16.2)
    ir          drop/VSS   pass 0.63957 % (at most 1), 4.48 mV at g_lane[2].u_lane/u_eb_ram/u_ram (3.04, 7.776)
    coverage    lines      pass 99.128 % (at least 90), 1023 of 1032 covered
    coverage    branches   pass 98.745 % (at least 90), 472 of 478 covered
    structure   constant_output: 2 constant outputs not listed under [[allow]]: link_up_data[30], link_up_data[31]
    figures: setup_slack_ns=0.017091 hold_slack_ns=0.010723 power_mw=45.69 drc_violations=0

The two constant outputs are the intended result of the RTL change. They are
now listed in the configuration with their reason. The run wrote the
figures of ``runs/signoff.csv``.

The figures before and after are listed below.

===============================  ==================  ==================
Figure                           ``port-signoff-1``  ``port-signoff-2``
===============================  ==================  ==================
Placed cells                     41,705              41,761
Utilization                      52.1%               52.6%
Setup slack, worst mode/corner   +16.1 ps            +17.1 ps
Hold slack, worst mode/corner    +12.0 ps            +10.7 ps
Slew failures                    4,201 pins          0
Static drop, VDD / VSS           2.14% / 2.49%       0.68% / 0.64%
RTL compare, random runs         2 differences       0
Router violations                0                   0
DRC deck violations              0                   0
Power (workload, TT)             45.68 mW            45.69 mW
===============================  ==================  ==================

2. Not checked
==============

The testbench, coverage, gate-level and mutant checks ran on the testbench
of the working tree, which held uncommitted tests for the top's mutant draw;
those tests are judged again when they land. The DRC deck ran on 36 of the
die's 120 windows, and the 11,614 markers of the rules that stock blocks
also break were not judged. The register files have typical views only, so
every path through them and their share of power and drop are estimates.
