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
19.7, describes. It adds three ``core_clk`` registers per lane, a withholding
term per lane that is common to the direction in paired mode, an effective
action in front of each lane's armed register, the read and clear path of
``LANE_STATUS`` bit 24 and the ECO'd limit of EB_HIGH. The receive side and
the EB tag codes are unchanged. Every new gate reads registers of the frozen
design or other new gates. The spare clusters of the specification, section
19, carry most of it, and the rest is placed as new cells beside them
(section 4).

2. RTL Change
=============

The RTL change is kept as a patch against the frozen RTL. The changes are
listed below by module.

+-----------------------+------------------------------------------------------------+------------------------------------+
| Module                | Change                                                     | New registers                      |
+=======================+============================================================+====================================+
| ``rtmr_pkg``          | ``DEFER_GUARD`` = 44, ``LANE_STATUS_MIN_COUNT`` = 24 and   | none                               |
|                       | ``EB_HIGH_MAX`` = 40 in place of 43.                       |                                    |
+-----------------------+------------------------------------------------------------+------------------------------------+
| ``rtmr_lane``         | ``count_minimum`` is ``skip_count_q`` <= ``SKIP_MIN_COUNT``| ``new_count_q``, ``minimum_q``,    |
|                       | on the core side. ``new_count_q`` loads                    | ``min_count_q``, all on            |
|                       | ``toggle_edges[1]`` and ``read_running``. ``minimum_q``    | ``core_clk``                       |
|                       | loads ``count_minimum`` when ``new_count_q`` is 1, loads 0 |                                    |
|                       | when ``os_pass`` is 1 or ``read_running`` is 0, and holds  |                                    |
|                       | otherwise. ``min_count_q`` is set by ``os_pass`` with      |                                    |
|                       | ``minimum_q`` and cleared by ``min_count_clear`` or the    |                                    |
|                       | core-only reset. New ports ``minimum``, ``armed_remove``,  |                                    |
|                       | ``min_count`` (out), ``withhold_removal``,                 |                                    |
|                       | ``insert_instead``, ``min_count_clear`` (in).              |                                    |
+-----------------------+------------------------------------------------------------+------------------------------------+
| ``rtmr_eb_read``      | New inputs ``withhold_removal`` and ``insert_instead``,    | none                               |
|                       | new output ``armed_remove`` (``armed_q`` is REMOVE).       |                                    |
|                       | ``armed_effective`` is NONE when ``armed_q`` is REMOVE and |                                    |
|                       | ``withhold_removal`` is 1, INSERT when ``armed_q`` is NONE |                                    |
|                       | and ``insert_instead`` is 1, and ``armed_q`` otherwise.    |                                    |
|                       | Every read of ``armed_q`` uses it, and the hold branch of  |                                    |
|                       | ``armed_q`` loads it.                                      |                                    |
+-----------------------+------------------------------------------------------------+------------------------------------+
| ``rtmr_lane_align``   | New inputs ``minimum[1:0]`` and ``armed_remove[1:0]``, new | none                               |
|                       | outputs ``withhold_removal[1:0]`` and ``insert_instead``.  |                                    |
|                       | ``withhold_common`` is 1 when either ``minimum`` is 1,     |                                    |
|                       | both fills are below ``DEFER_GUARD``, both ``os_pass`` are |                                    |
|                       | 0 and ``pending_q[0] ^ pending_q[1]`` is 0. Each           |                                    |
|                       | ``withhold_removal`` is ``withhold_common`` while          |                                    |
|                       | ``paired_q`` is 1, and the lane's own ``minimum`` with its |                                    |
|                       | own fill below ``DEFER_GUARD`` otherwise.                  |                                    |
|                       | ``insert_instead`` is ``paired_q`` and                     |                                    |
|                       | ``withhold_common`` with the two ``armed_remove`` bits     |                                    |
|                       | different. A new assertion compares the actions of the two |                                    |
|                       | passes of each pair.                                       |                                    |
+-----------------------+------------------------------------------------------------+------------------------------------+
| ``rtmr_port_regs``    | ``LANE_STATUS`` bit 24 reads ``lane_min_count`` of the     | none                               |
|                       | selected lane. New output ``lane_min_count_clear[lane]``,  |                                    |
|                       | a write to that lane's ``LANE_STATUS`` with bit 24 at 1.   |                                    |
|                       | The refusal of ``EB_THRESH`` writes uses the new           |                                    |
|                       | ``EB_HIGH_MAX``.                                           |                                    |
+-----------------------+------------------------------------------------------------+------------------------------------+
| ``rtmr_port``         | Wiring of the new ports.                                   | none                               |
+-----------------------+------------------------------------------------------------+------------------------------------+

``armed_remove`` comes from the register and not from ``armed_effective``,
so ``insert_instead`` does not loop back through the lane that it changes.
It is 1 only in paired mode, where the decision arms the two lanes alike
except under fill matching, so two different ``armed_remove`` bits in a
cycle of ``withhold_common`` always mean a matching removal that no lane
has applied yet.

Three details follow the gate netlist, so that equivalence between the
patched RTL and the changed netlist holds register for register:

* The pending term is written as the XOR of the two ``pending_q`` bits. Both
  are never 1 together, so it equals their OR, and the XOR takes the spare
  XOR2 in place of a NAND2 and an inverter.
* In ``min_count_q`` the set wins over the clear and over the reset. The
  core reset asserts the lane's read side in the same cycle, so no pass can
  meet it after the first reset cycle.
* ``new_count_q`` and ``minimum_q`` have no reset of their own. The read
  side is stopped during reset, so ``new_count_q`` is 0 from the second reset
  cycle and ``minimum_q`` from the third, well inside the minimum length of
  every reset that stops the read side.

The patch reads ``os_pass``, ``read_running``, ``armed_q``, ``fill``,
``pending_q``, ``paired_q`` and the refusal of ``EB_THRESH`` writes, and it
must be rebased if the landing of the restart and register-range fixes
renames or retimes one of them.

3. Netlist Change
=================

The ECO script compares the frozen and the ECO'd synthesis register by
register and finds 176 changed endpoints, 156 of them in ``rtmr_eb_read``
and ``rtmr_tx_realign``. Those 156 change only because ``armed_effective``
replaces ``armed_q`` at every read, so the script cuts at the loads of
``armed_q`` instead of copying their cones.

The ``armed_q`` registers are found by name. For each bit the script takes
the nets within four gates of the register in the ECO'd synthesis that also
read a signal other than ``armed_q``, and keeps the net whose random patterns,
in place of the register's QN, give the ECO'd value at every endpoint behind
the register. Yosys then compares the 176 endpoints again with the frozen
loads on the chosen nets and proves the 156 of the lanes equal. The nets are
those of the ECO'd synthesis:

* ``armed_q[1]``: the AO21 that drives the complement of
  ``armed_effective[1]``. Its QN loads move to it directly.
* ``armed_q[0]``: the AO21 that drives ``armed_effective[0]``. The synthesis
  has no complement of it, so the loads move to an added inverter. No spare
  inverter lies within 20 um, so each lane takes one new inverter.

Every load of the QN net moves except the scan-in pin, which keeps the chain
as it was. A buffer that feeds only scan-in pins would stay as well. In each
lane three loads of ``armed_q[0]`` and four of ``armed_q[1]`` move, and the
frozen cells behind them keep their places. Frozen nets behind the cut change
function, so they are never reused for new logic.

The new logic is copied from the ECO'd synthesis. It is the effective-action
gates and the withholding term, the new registers and their cones, and the
20 endpoints that the cut leaves changed, all in ``rtmr_port_regs``:
``reg_read_data_q[24]``, ``reg_refused_q`` and the 18 ``EB_THRESH`` field
registers, whose write enable reads the changed EB_HIGH limit. Their cones
stop at registers, at nets built from the same cells as frozen ones, and at
nets proved equal to frozen ones. The limit and the bit 24 read are
therefore copied with the synthesis' own gates and not changed at a single
pin.

The scan chains stay as they were, so shift mode is unaffected. The new
flip-flops are spare ``DFFHQNx1`` cells, which have a QN output and no reset
and stay outside the scan chains. ``new_count_q`` keeps its value inverted
at QN, and ``minimum_q`` and ``min_count_q`` keep theirs true at QN by
loading the complement.

4. Spare Cells
==============

4.1 Lane clusters
-----------------

Each lane cluster carries its own lane's logic. The common term of a
direction is split between the two clusters of that direction, and its
signals cross between them. The cells of one lane are listed below.

=====================================  ==================================================  =====
Function                               Cells                                               Count
=====================================  ==================================================  =====
Count compare, C <= 2                  2 NAND3, 1 NOR2, 1 AOI22                            4
New-count strobe                       1 XNOR2, 1 NOR2                                     2
Minimum flag, next state               1 NAND3, 1 OAI22, 2 INV                             4
Fill guard, fill >= 44                 2 AO21                                              2
Bit 24 register, next state            1 AOI22, 1 NAND2, 2 INV                             4
Own term, flag and fill below 44       1 NOR2, 1 INV                                       2
Term select by ``paired_q``            1 OAI22                                             1
Effective REMOVE on ``armed_q[1]``     1 NAND2                                             1
Effective INSERT on ``armed_q[0]``     2 NOR2                                              2
=====================================  ==================================================  =====

The common term and the fill-matching insertion take ten more cells per
direction, as listed below.

=====================================  ==================================================  ===========
Function                               Cells                                               Cluster
=====================================  ==================================================  ===========
Either minimum flag                    1 NAND2                                             lower lane
Neither fill at the guard              1 NOR2                                              lower lane
Neither lane passing                   1 OAI22                                             lower lane
A pass pending                         1 XOR2                                              upper lane
Combination and output                 1 NAND2, 1 NOR2, 1 OAI22                            upper lane
Fill-matching insertion                1 XOR2, 1 NAND3                                     upper lane
Complement of ``paired_q``             1 INV                                               upper lane
=====================================  ==================================================  ===========

The need of one direction is set against the spares of its two clusters
below. The receive-clock flip-flops are not used, and each lane uses three
of its four ``core_clk`` flip-flops.

=========  ======  ======  ===========  =========
Kind       Spares  Needed  From spares  New cells
=========  ======  ======  ===========  =========
NAND2      8       6       6            0
NOR2       8       12      8            4
INV        8       11      8            3
AOI22      4       4       4            0
OAI22      4       6       4            2
AO21       4       4       4            0
NAND3      4       7       4            3
XOR2       2       2       2            0
XNOR2      2       2       2            0
Total      44      54      42           12
=========  ======  ======  ===========  =========

The spares do not suffice. The per-lane effective action, the fill-matching
insertion and the terms outside paired mode need 15 gates per direction
beyond the 39 of the first count, and only 5 spares were left. Each
direction therefore needs 12 new cells, 24 in the partition, and two NAND2
of each direction stay unused. The new cells are placed by the ECO in free
sites next to the clusters, at the partition's 52.6% utilization, and
routed with the change. The change is therefore no longer metal-only, but
the outline, the pins and every frozen cell keep their places.

4.2 Ring cluster
----------------

The ring cluster decodes ``LANE_STATUS`` from ``reg_address_q``, forms the
four clearing strobes, reads bit 24 from the four lane clusters and changes
the EB_HIGH limit. The strobes go to the lane clusters as active-low levels.
The use is listed below.

===================================  ===============================================  ======
Function                             Cells                                            Count
===================================  ===============================================  ======
Address 0x04 to 0x07                 2 NAND3, 1 NOR2                                  3
Request and write strobes            2 NAND2, 1 NOR2, 2 INV                           5
Clearing strobe per lane             2 NAND2, 2 NOR2, 1 OAI22, 1 AO21, 1 INV          7
Lane select of bit 24                2 AOI22, 1 OAI22                                 3
Read data bit 24                     1 AO21                                           1
EB_HIGH limit of 40                  1 NAND3, or 1 NAND3 and 3 NAND2 if rebuilt       1 to 4
===================================  ===============================================  ======

Bit 24 uses 19 of the cluster's 22 gates and none of its six flip-flops. The
inverter, the XOR2 and the XNOR2 that are left cannot form the limit, so it
takes one to four new cells. The bit 24 registers sit in the lane clusters,
next to the logic that sets them.

4.3 Use by the script
---------------------

The script does not map the change onto the clusters by the tables above. It
places each copied cell at the mean of the cells that it connects to and then
takes the nearest free spare of the same function within 20 um, or a spare
flip-flop on the same clock root. The use that results is listed below.

===========  ============  ================  =====
Cluster      Spare gates   Spare flip-flops  Total
===========  ============  ================  =====
ring         14            3                 17
lane1        1             1                 2
lane3        1             0                 1
lane0, 2     0             0                 0
===========  ============  ================  =====

The lane clusters sit beside the ordered-set decoder, while the new logic
lands between ``rtmr_eb_read``, ``rtmr_lane_align`` and the ring node. The
eight new registers that are new cells end 24 to 37 um from the nearest
spare flip-flop of their lane. ``min_count_q`` of lanes 0 and 1 and
``minimum_q`` of lane 1 take spare flip-flops of the ring cluster, which
shares their clock root, and ``new_count_q`` of lane 1 takes one of its own
lane.

5. Timing
=========

The new paths are listed below with their ends. In the routed ECO the
worst setup path at SS ends at ``insert_left_q[0]`` of lane 2 through the
effective action, with +15.9 ps, and no new path is worse than the frozen
partition's +15.4 ps.

+------------------------------------------+----------------------------------------------+------------------------------------------+
| Path                                     | Route                                        | Note                                     |
+==========================================+==============================================+==========================================+
| ``minimum_q``, ``fill_q``, ``os_pass_q``,| Four gate levels across both clusters of a   | Must reach the loads of ``armed_q`` no   |
| ``pending_q``, ``paired_q`` and          | direction, about half the partition's width, | later than the EB read data, about 220   |
| ``armed_q`` to the loads of              | then the term select and the effective       | ps after the edge, so that the align     |
| ``armed_q[1]`` and ``armed_q[0]``        | action, six to seven levels in all, and the  | stage's longest path is unchanged. The   |
|                                          | frozen cone to ``cap_q``,                    | frozen cone behind ``armed_q`` is the    |
|                                          | ``remove_pending_q``,                        | risk.                                    |
|                                          | ``insert_pending_q``,                        |                                          |
|                                          | ``os_pass_action_q`` and ``armed_q``         |                                          |
+------------------------------------------+----------------------------------------------+------------------------------------------+
| ``skip_count_q``, ``toggles_q[1]``,      | Five gate levels inside one cluster          | Short.                                   |
| ``status_sync[1]`` to ``minimum_q``      |                                              |                                          |
+------------------------------------------+----------------------------------------------+------------------------------------------+
| ``reg_address_q`` to                     | Four gate levels in the ring cluster, then   | The longest wire of the change, from the |
| ``min_count_q`` of each lane             | to the lane cluster                          | inner edge to the far lane.              |
+------------------------------------------+----------------------------------------------+------------------------------------------+
| ``min_count_q`` to                       | Lane cluster to the ring cluster, three gate | As long as the previous path.            |
| ``reg_read_data_q[24]``                  | levels                                       |                                          |
+------------------------------------------+----------------------------------------------+------------------------------------------+
| ``reg_write_data_q`` to the write        | One more gate level in the ``EB_THRESH``     | The refusal gates every register write,  |
| enables of the port registers            | refusal                                      | so its slack must be read in the run.    |
+------------------------------------------+----------------------------------------------+------------------------------------------+

The withholding term cannot be registered, because F's pass would already
mask it for the partner lane (specification, section 19.3). If the first
path fails, the combination of the common term is built twice, once in each
lane's cluster, so that only register outputs cross between the clusters.
That costs about seven more new cells per direction.

6. Testbench
============

The run ``min_count`` and its checks are given in the specification, section
19.9. The testbench patch sets ``DEFER_MIN_COUNT_REMOVAL`` and makes three
blocks with C = 3 the default SKIP ordered set of every lane in the ECO'd
configuration (``skip_length`` at 3), because the frozen default of two
blocks carries the minimum count on every lane. The set outcome of the
monitor must then treat C of 2 or less as minimum, not only C = 2, and
accept a removal at such a set only under the guard rule of section 19.9,
which needs the held-symbol count H per lane. The model takes the
fill-matching insertion of the specification, section 19.3.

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
  not a removal was due there, and not for a set that was already in the EB
  when the read side started.
* A withheld fill-matching removal becomes an insertion on the emptier lane.
* The rule needs set starts more than 100 symbols apart.
* Most of the lane spares stay unused (section 4.3), because the lane
  clusters lie away from the logic that the change adds.


8. Release 1.1
==============

Release 1.1 (specification, section 20) is a second change on the ECO'd
partition. Its RTL is ``eco/rtl2.patch``, applied after the first patch.
The changes are listed below by module.

=====================  ===========================================================
Module                 Change
=====================  ===========================================================
``rtmr_pkg``           ``EB_START_MARGIN`` = 4 and ``PAIR_WINDOW`` = 40.
``rtmr_eb_read``       The lock point: ``lock_word_q`` (6 bits),
                       ``lock_reached_q`` and ``lock_old_q``, eight flip-flops
                       per lane. ``start_own`` needs lock and the read at or
                       after the lock point, ``start_partner`` its target
                       there. ``park_at_write`` turns ``drain`` on for a
                       stopped read that is unlocked at EB_START, locked before
                       its lock point with its partner stopped, or whose target
                       lies past the write pointer beside a running partner.
                       ``partner_place`` no longer needs ``target_written``.
``rtmr_port_regs``     The range check compares EB_LOW + 4, a six-bit sum, with
                       EB_START.
``rtmr_lane_align``    No source change. The wider window changes the constant
                       of its expiry compare.
=====================  ===========================================================

The script of the first ECO serves again with three settings
(``eco/eco2.mk``). It compares the twice-patched synthesis with the netlist
of release 1.0's ECO'd database, because the first change placed cells
there under names that no synthesis gives. The comparison found 139
changed endpoints: the read pointer, the dibits left in the word, the
running flag and the head of each lane (92), the window, pairing and
decision registers of both lane alignment units (28) and the ``EB_THRESH``
fields and refusal (19). The 32 registers of the lock point are new.

The spare cells could not hold the change. A changed module is mapped anew
as a whole, so most nets of the changed cones match no net of the base. The
change copied 1,256 cells, 7 of them onto spare gates, placed 1,249 new
cells (the 32 new flip-flops among them) with every base cell locked and
removed 618 cells that the copied cones left without a load. The new
flip-flops are on no scan chain, because the chains of the base are kept.

The copied cones take inputs from base nets, and a base driver that gained
their loads slowed the cap path of the EB read from ``rate_q`` of the link
training unit (an OR3x1 went from 2 loads to 9). A repair round on the
routed database (``flow/rtmr_port/eco_repair.tcl``) puts the added loads of
every base net on a path below 30 ps of slack behind a buffer of their own,
repairs on the global route, keeps every base cell at its place (a wider
one only where its row has room) and routes the touched nets again. The
global route's estimates read the cap paths about 200 ps faster than their
extraction, so the last misses are mended on the extracted wires by
threshold swaps of the same footprint (run ``eco2-flow-2``).
