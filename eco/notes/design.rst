.. =============================================================================
.. design.rst - minimum-count SKIP ECO, planned change and test
.. =============================================================================

===============================
Tenrec-RTMR ECO Design Notes
===============================

1. Design
=========

The ECO withholds an armed removal from SKIP ordered sets that carry the
minimum count and sets a sticky bit, as the specification, sections 19.1 to
19.7, describes. It adds three ``core_clk`` registers per lane, one
withholding term per direction and the read and clear path of
``LANE_STATUS`` bit 24. The receive side and the EB tag codes are unchanged.
Every new gate reads registers of the frozen design or other new gates, so
the change is made from the spare clusters of the specification, section 19,
on the routed partition.

2. RTL Change
=============

The RTL change is kept as a patch against the frozen RTL. The changes are
listed below by module.

+-----------------------+------------------------------------------------------------+------------------------------------+
| Module                | Change                                                     | New registers                      |
+=======================+============================================================+====================================+
| ``rtmr_pkg``          | ``DEFER_GUARD`` = 44 and ``LANE_STATUS_MIN_COUNT`` = 24.   | none                               |
+-----------------------+------------------------------------------------------------+------------------------------------+
| ``rtmr_lane``         | ``count_minimum`` is ``skip_count_q`` <= ``SKIP_MIN_COUNT``| ``seen_toggle_q``, ``minimum_q``,  |
|                       | on the core side. ``seen_toggle_q`` loads ``toggles_q[1]`` | ``min_count_q``, all on            |
|                       | when ``os_pass`` is 1 or ``read_running`` is 0.            | ``core_clk``                       |
|                       | ``minimum_q`` loads ``count_minimum`` and the difference   |                                    |
|                       | of ``toggles_q[1]`` and ``seen_toggle_q``.                 |                                    |
|                       | ``min_count_q`` is set by ``os_pass`` with ``minimum_q``   |                                    |
|                       | and cleared by ``min_count_clear`` or the core-only reset. |                                    |
|                       | New ports ``minimum``, ``min_count`` (out),                |                                    |
|                       | ``withhold_removal``, ``min_count_clear`` (in).            |                                    |
+-----------------------+------------------------------------------------------------+------------------------------------+
| ``rtmr_eb_read``      | New input ``withhold_removal``. ``armed_effective`` is     | none                               |
|                       | NONE when ``armed_q`` is REMOVE and the input is 1, and    |                                    |
|                       | ``armed_q`` otherwise. Every read of ``armed_q`` uses it,  |                                    |
|                       | and the hold branch of ``armed_q`` loads it.               |                                    |
+-----------------------+------------------------------------------------------------+------------------------------------+
| ``rtmr_lane_align``   | New input ``minimum[1:0]`` and output ``withhold``, one    | none                               |
|                       | bit to both lanes. ``withhold`` is 1 when either           |                                    |
|                       | ``minimum`` is 1, both fills are below ``DEFER_GUARD``,    |                                    |
|                       | both ``os_pass`` are 0 and ``pending_q[0] ^ pending_q[1]`` |                                    |
|                       | is 0.                                                      |                                    |
+-----------------------+------------------------------------------------------------+------------------------------------+
| ``rtmr_port_regs``    | ``LANE_STATUS`` bit 24 reads ``lane_min_count`` of the     | none                               |
|                       | selected lane. New output ``lane_min_count_clear[lane]``,  |                                    |
|                       | a write to that lane's ``LANE_STATUS`` with bit 24 at 1.   |                                    |
+-----------------------+------------------------------------------------------------+------------------------------------+
| ``rtmr_port``         | Wiring of the new ports.                                   | none                               |
+-----------------------+------------------------------------------------------------+------------------------------------+

Three details follow the gate netlist, so that equivalence between the
patched RTL and the changed netlist holds register for register:

* The pending term is written as the XOR of the two ``pending_q`` bits. Both
  are never 1 together, so it equals their OR, and the XOR takes the spare
  XOR2 in place of a NAND2 and an inverter.
* In ``min_count_q`` the set wins over the clear and over the reset. The
  core reset asserts the lane's read side in the same cycle, so no pass can
  meet it after the first reset cycle.
* ``seen_toggle_q`` and ``minimum_q`` have no reset of their own. The read
  side is stopped during reset, so ``seen_toggle_q`` copies the cleared
  ``toggles_q[1]`` and ``minimum_q`` is 0 from the second reset cycle.

The patch does not depend on how a restarted lane's reads start. It reads
``os_pass``, ``read_running``, ``armed_q``, ``fill`` and ``pending_q``, and
it must be rebased if that change renames or retimes one of them. A refusal
of out-of-range ``EB_THRESH`` writes leaves the patch unchanged.

3. Netlist Change
=================

The ECO script finds each frozen register by its instance name and uses its
QN net, or the net of the inverter that the frozen netlist already drives
from that QN. The count assumes the true value of ``os_pass_q``,
``running_q``, ``armed_q[1]``, ``fill_q``, ``reg_address_q``,
``reg_request_q``, ``reg_write_q``, ``reg_write_data_q[24]`` and the lane's
core-only reset. In the frozen routed netlist an inverter already drives it
for each of these registers but the reset, which was read for lane 0 and the
ring node only. The script must confirm it for every lane and spend a spare
inverter where it is missing. ``skip_count_q``, ``toggles_q[1]``,
``pending_q`` and the new registers are used through their QN nets.

Two frozen nets are cut:

* The QN net of ``armed_q[1]`` in each lane keeps only its scan-in load. Its
  functional loads move to the output of the withholding NAND2, which drives
  the complement of ``armed_effective[1]``. The scan chain stays as it was,
  so shift mode is unaffected.
* The D pin of ``reg_read_data_q[24]`` moves to an AO21 that ORs the frozen
  D net with the read of bit 24. The frozen read word has bit 24 at 0 for
  ``LANE_STATUS``, and the term is gated by ``reg_request``, so the register
  holds as before between requests.

The new flip-flops are spare ``DFFHQNx1`` cells, which have a QN output and
no reset and stay outside the scan chains. Each is given the polarity that
suits its readers: ``seen_toggle_q`` and ``minimum_q`` keep their value
inverted at QN, and ``min_count_q`` keeps it true at QN by loading the
complement.

4. Spare Cells
==============

4.1 Lane clusters
-----------------

Each lane cluster carries its own lane's logic. The withholding term of a
direction is split between the two clusters of that direction, and its
signals cross between them. The cells of one lane are listed below.

=====================================  ==================================================  =====
Function                               Cells                                               Count
=====================================  ==================================================  =====
Count compare, C <= 2                  2 NAND3, 1 NOR2, 1 AOI22                            4
Seen toggle, next state                1 NOR2, 1 NAND2, 1 OAI22                            3
Outstanding minimum count              1 XNOR2, 1 NOR2                                     2
Fill guard, fill >= 44                 2 AO21                                              2
Bit 24 register, next state            1 AOI22, 1 NAND2, 2 INV                             4
Withholding gate on ``armed_q[1]``     1 NAND2                                             1
=====================================  ==================================================  =====

The withholding term takes seven more cells per direction, as listed below.

=====================================  ==================================================  ===========
Function                               Cells                                               Cluster
=====================================  ==================================================  ===========
Either minimum flag                    1 NAND2                                             lower lane
Neither fill at the guard              1 NOR2                                              lower lane
Neither lane passing                   1 OAI22                                             lower lane
A pass pending                         1 XOR2                                              upper lane
Combination and output                 1 NAND2, 1 NOR2, 1 OAI22                            upper lane
=====================================  ==================================================  ===========

The use of one direction's two clusters against their spares is listed
below. The receive-clock flip-flops are not used.

===========  =====  =====  ===  =====  =====  ====  =====  ====  =====  ======  ===========  ==========
Cluster      NAND2  NOR2   INV  AOI22  OAI22  AO21  NAND3  XOR2  XNOR2  Gates   core_clk FF  rx FF
===========  =====  =====  ===  =====  =====  ====  =====  ====  =====  ======  ===========  ==========
Spares       4      4      4    2      2      2     2      1     1      22      4            4
Lower lane   4      4      2    2      2      2     2      0     1      19      3            0
Upper lane   4      4      2    2      2      2     2      1     1      20      3            0
===========  =====  =====  ===  =====  =====  ====  =====  ====  =====  ======  ===========  ==========

Every kind but the inverter and the XOR2 is used up. The two inverters left
in each cluster cover a register whose true value turns out to have no
frozen inverter.

4.2 Ring cluster
----------------

The ring cluster decodes ``LANE_STATUS`` from ``reg_address_q``, forms the
four clearing strobes and reads bit 24 from the four lane clusters. The
strobes go to the lane clusters as active-low levels. The use is listed
below.

===================================  ===============================================  =====
Function                             Cells                                            Count
===================================  ===============================================  =====
Address 0x04 to 0x07                 2 NAND3, 1 NOR2                                  3
Request and write strobes            2 NAND2, 1 NOR2, 2 INV                           5
Clearing strobe per lane             2 NAND2, 2 NOR2, 1 OAI22, 1 AO21, 1 INV          7
Lane select of bit 24                2 AOI22, 1 OAI22                                 3
Read data bit 24                     1 AO21                                           1
===================================  ===============================================  =====

The ring cluster uses 19 of its 22 gates, with one inverter, the XOR2 and
the XNOR2 left, and none of its six flip-flops. The bit 24 registers sit in
the lane clusters, next to the logic that sets them.

5. Timing
=========

The new paths are listed below with their ends. None has been timed. The
ECO's own timing run decides them.

+------------------------------------------+----------------------------------------------+------------------------------------------+
| Path                                     | Route                                        | Note                                     |
+==========================================+==============================================+==========================================+
| ``minimum_q``, ``fill_q``, ``os_pass_q``,| Four gate levels across both clusters of a   | Starts with register outputs, ahead of   |
| ``pending_q`` to the loads of            | direction, about half the partition's width, | the EB read data that start the align    |
| ``armed_q[1]``                           | then the withholding NAND2 and the frozen    | stage's longest paths. The frozen cone   |
|                                          | cone to ``cap_q``, ``remove_pending_q``,     | behind ``armed_q[1]`` is the risk.       |
|                                          | ``os_pass_action_q`` and ``armed_q``         |                                          |
+------------------------------------------+----------------------------------------------+------------------------------------------+
| ``skip_count_q``, ``toggles_q[1]`` to    | Five gate levels inside one cluster          | Short.                                   |
| ``minimum_q``                            |                                              |                                          |
+------------------------------------------+----------------------------------------------+------------------------------------------+
| ``reg_address_q`` to                     | Four gate levels in the ring cluster, then   | The longest wire of the change, from the |
| ``min_count_q`` of each lane             | to the lane cluster                          | inner edge to the far lane.              |
+------------------------------------------+----------------------------------------------+------------------------------------------+
| ``min_count_q`` to                       | Lane cluster to the ring cluster, three gate | As long as the previous path.            |
| ``reg_read_data_q[24]``                  | levels                                       |                                          |
+------------------------------------------+----------------------------------------------+------------------------------------------+

If the first path fails, the withholding term can be registered only
together with the pass term that masks it, because a registered term alone
would reach the partner lane one cycle after the first lane has read the
set. That needs a change of the rule of the specification, section 19.3, and
is not planned.

6. Testbench Run
================

The planned run ``skip_min_count`` of the self-checking testbench drives the
ECO'd design and checks it against the model with its minimum-count rule
enabled (``DEFER_MIN_COUNT_REMOVAL``). Every lane that is not under test
sends sets of three blocks, because the testbench's default set has two
blocks and would otherwise carry the minimum count on every lane. The other
runs of the testbench move to three-block sets in the ECO'd configuration
for the same reason. The phases are listed below.

+--------------------+------------------------------------------------+------------------------------------------------+
| Phase              | Stimulus                                       | Checked                                        |
+====================+================================================+================================================+
| Both lanes         | Port 0 at 20.625 Gb/s and port 1 at 20.0 Gb/s, | No removal at a set with C = 2, a removal at   |
|                    | receive clocks of both host-to-device lanes    | the next set with C = 3 on both lanes, the     |
|                    | 3,000 ppm fast so that removals are due. Both  | same set on both lanes, no added lane-to-lane  |
|                    | lanes of each direction under test alternate   | skew, ``SKIP_COUNT`` against the transmitted   |
|                    | sets with C = 2 and C = 3.                     | removals.                                      |
+--------------------+------------------------------------------------+------------------------------------------------+
| Status after both  | Ring reads of ``LANE_STATUS`` on all 16 lanes, | Bit 24 set on the four lanes under test and    |
| lanes              | then a write of 1 to bit 24 of each.           | clear on the other twelve. All clear after the |
|                    |                                                | write.                                         |
+--------------------+------------------------------------------------+------------------------------------------------+
| One lane           | As above, but only lane 0 of each port sends   | As in the first phase. Bit 24 set on lane 0 of |
|                    | C = 2, lane 1 sends C = 3, and lane 1 receives | ports 0 and 1 only, clear on every other lane, |
|                    | 28 ns after lane 0.                            | and clear after a write of 1.                  |
+--------------------+------------------------------------------------+------------------------------------------------+
| Guard              | Port 1 host-to-device lanes 4,000 ppm fast     | No ``EV_OVERFLOW`` and no overflow bit, no     |
|                    | with every set at C = 2.                       | added skew, ``LANE_STATUS`` fill never above   |
|                    |                                                | 50, and a removal at a set with C = 2 only     |
|                    |                                                | after the fill has read 44.                    |
+--------------------+------------------------------------------------+------------------------------------------------+

The frozen design fails this run. It removes a block from sets with C = 2,
which the model reports as an illegal set, and bit 24 reads 0 on every lane.
The run does not aim a clearing write at the cycle of a pass, so the outcome
of that meeting (interface specification, section 11.3) is not covered by
it.

7. Open Items
=============

The items below were decided in the specification without a product rule
behind them, or remain to be measured.

* The guard at 44 symbols shortens a minimum-count set when the fill has
  reached it. A partner that sends only minimum-count sets with a faster
  clock then sees every removal shorten one of its sets. Deferring without a
  guard would make the buffer overflow with such a partner instead.
* C of 0 or 1 in a first block counts as a minimum count.
* Bit 24 is set at every minimum-count set that the lane reads, whether or
  not a removal was due there.
* With ``CONTROL`` bit 0 at 0 a minimum count on one lane also defers the
  other lane's removal.
* The rule needs set starts more than 100 symbols apart.
* The timing of the withholding path (section 5) is not known until the ECO
  is routed.
