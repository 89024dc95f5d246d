.. =============================================================================
.. eco-flow-2.rst - ECO cut at the loads of armed_q, timing kept
.. =============================================================================

================
Run eco-flow-2
================

1. Result
=========

The ECO stage ran again on a copy of the routed partition of ``closure-1``,
now cut at the loads of ``armed_q`` as the ECO design notes, section 3,
describe. It was started with
``make -f Makefile -f eco/eco.mk ECO_BUILD=build/rtmr_port_eco ECO_FROZEN=build/rtmr_port THREADS=4 rtmr_port_eco.final rtmr_port_eco.abstract``
after the ECO synthesis had been built by the same command line with the
target ``rtmr_port_eco.synth``. Every OpenROAD session ran at 4 threads::

    rtmr_port_eco 1_synth took 56 s
    rtmr_port_eco 6_final took 3895 s
    rtmr_port_eco 6_final_gds took 6 s
    rtmr_port_eco timing_shift_before took 69 s
    rtmr_port_eco timing_shift_after took 62 s
    rtmr_port_eco abstract_SS took 33 s
    real    68m56.497s

The change now copies 191 cells in place of 1,195, routes 435 nets again in
place of 2,500, and keeps setup at SS at +15.9 ps against the frozen
+15.4 ps. Detailed routing and the antenna check end clean, and no start
cell moved or changed size. Die, core, rows and every pin of the DEF are
identical to the frozen ones (287 pins, compared by a scratch script).

2. Cause and Fix
================

In ``eco-flow-1`` the cone copy stopped only at registers and at nets proved
equal to frozen ones, so every cone behind the changed armed action was
rebuilt. The stage now finds the ``armed_q`` registers by name, finds in the
ECO'd synthesis the net that replaces each one at its loads, and moves the
frozen loads of its QN net to that net. The scan-in pin stays, so the chains
are unchanged. The frozen cones behind the loads keep their cells and
places, and the frozen nets behind the cut are barred from reuse, because
their function changes. The comparison is then repeated with the frozen
loads on the chosen nets::

    compare: changed 176, only in changed 24, only in frozen 0
    cut g_lane[2].u_lane/u_eb_read/armed_q[0]: loads move to g_lane[2].u_lane/u_eb_read/_1681_ through an inverter
    cut g_lane[2].u_lane/u_eb_read/armed_q[1]: loads move to g_lane[2].u_lane/u_eb_read/_1682_
    cut_compare: compared 176, proven equal 156
    cut_compare: 176 changed before the cut, 20 after
    cone cells to copy: 179, new registers: 12
    loads moved to the new terms: 28

The 20 endpoints left are in ``rtmr_port_regs`` (``reg_read_data_q[24]``,
``reg_refused_q`` and the 18 ``EB_THRESH`` field registers). Their cones are
still copied whole back to registers and to nets equal to frozen ones, and
47 frozen cells behind them are swept. ``armed_effective[0]`` exists in the
synthesis only in its true form, so each lane adds one inverter.

Two attempts failed before this run. With the first choice rule the random
patterns could not tell the register's own inverter from the new term in
lane 0, since the insertion term is seldom active, and the proof then left
56 endpoints changed::

    cut g_lane[0].u_lane/u_eb_read/armed_q[0]: loads move to g_lane[0].u_lane/u_eb_read/_1700_ through an inverter
    cut_compare: 176 changed before the cut, 56 after

Rejecting nets that are equal to the register under the patterns then
rejected the true term in lane 2 as well, and the stage stopped::

    cut g_lane[2].u_lane/u_eb_read/armed_q[0]: 74 candidates, 0 hold at 2 own endpoints
    Error: eco.tcl, 986 no net of the changed synthesis replaces the registers of g_lane[2].u_lane/u_eb_read at their loads

A candidate must now read a signal other than the group's registers, which
is a structural rule, and the proof of every changed endpoint decides.

3. Figures
==========

The figures before and after the ECO are listed below. Timing is read in
the stage from the extracted SPEF, read for each corner with
``read_spef -corner``, in the functional mode and, in sessions of their own,
in the shift mode.

==========================================  ==================  ==================
Figure                                      eco-flow-1          eco-flow-2
==========================================  ==================  ==================
Endpoints changed, after the cut            176                 20
Loads moved from ``armed_q``                none                28
Cells copied from the ECO'd synthesis       1,195               191
Cells placed on spares                      21                  20
New cells                                   1,174, 2 repair     175, 1 hold buffer
Cells removed                               984                 47
Start cells moved or resized                not counted         0
Nets routed again                           2,500               435
Cells in the partition                      43,617 frozen       43,746
Utilization                                 54.9% to 55.1%      54.9% to 55.1%
Routing violations                          0                   0
Antenna violations                          0                   0
==========================================  ==================  ==================

The spares used per cluster are listed below. No spare inverter lay within
20 um of the new terms, and the lane clusters lie 24 to 37 um from the eight
new registers that became new cells.

=======  =====  ==========  =====
Cluster  Gates  Flip-flops  Total
=======  =====  ==========  =====
ring     14     3           17
lane1    1      1           2
lane3    1      0           1
=======  =====  ==========  =====

The worst slack and total negative slack of each mode and corner, in ps, are
listed below. The frozen figures are this stage's own reading of the frozen
database.

==============  ======  ======  =======  =======  ======  ======
Check           Frozen          eco-flow-1        eco-flow-2
--------------  --------------  ----------------  --------------
Mode, corner    WNS     TNS     WNS      TNS      WNS     TNS
==============  ======  ======  =======  =======  ======  ======
func setup SS   +15.4   0       -33.5    -312.9   +15.9   0
func hold SS    +17.6   0       +17.7    0        +17.6   0
func setup FF   +302.5  0       n/a      n/a      +302.7  0
func hold FF    +7.2    0       n/a      n/a      +7.2    0
shift setup SS  +709.5  0       n/a      n/a      +707.0  0
shift hold SS   +17.6   0       n/a      n/a      +17.6   0
shift setup FF  +824.9  0       n/a      n/a      +824.9  0
shift hold FF   +7.2    0       n/a      n/a      +7.2    0
==============  ======  ======  =======  =======  ======  ======

The worst setup path now ends at ``g_lane[2]`` ``insert_left_q[0]`` through
the effective action. The worst hold paths at FF are frozen paths that the
change does not reach. Repair on global-routing estimates found no setup
miss and placed one hold buffer::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 767 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 1 hold buffers.

The 767 endpoints are below the 15 ps repair margin on the estimates and
sit on frozen nets, which repair may not touch. On the extracted SPEF every
hold check passes, with the frozen figures.

The stage compares the netlists with Yosys twice, once before placement and
once on the routed database::

    connected_compare: compared 9768, proven equal 9759
    routed_compare: compared 9768, proven equal 9759

The nine endpoints not proven are the ``scan_out`` ports, as in
``eco-flow-1``. This is the project's own sanity step. The sign-off
command's equivalence check is the real one and was not run.

4. Run Time
===========

The 6_final session took 65 minutes. About 28 minutes went to the netlist
work before placement (three Yosys comparisons of the whole partition, the
random patterns and the proof of the candidate nets), 30 minutes to detailed
routing and 6 minutes to extraction, timing and the routed comparison.

5. Not Done
===========

* The sign-off command was not run on the ECO, because its sign-off
  configuration does not exist yet. Its equivalence, [frozen], timing with
  its own extraction per corner, DRC and LVS are therefore not checked.
* The eight ``armed_q`` registers take the names of the ECO'd synthesis,
  since their flip-flop type changed. A [frozen] logic check that requires
  equal register names would list them.
* The ``EB_THRESH`` refusal and the bit 24 read are still copied as cones
  (section 2), not changed at single pins.
* The spare reach of 20 um leaves the lane clusters almost unused. A larger
  reach for flip-flops was not tried.
* The reassembly at the top and flat timing of the ECO'd assembly.
