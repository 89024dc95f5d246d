.. =============================================================================
.. integration.rst - Tenrec-RTMR notes for chip integration
.. =============================================================================

=============================
Tenrec-RTMR Integration Notes
=============================

1. Block
========

The block handed to chip integration is ``rtmr_top``, about 378 x 159 um in
ASAP7 (an estimate until the top's first floorplan), with the four
placements of the partition ``rtmr_port`` inside it. It connects to 16 PHY
lanes, the core PLL, eight sideband lines and a register ring that a board
controller drives. The PLL and its filter sit in the keep-out at the middle
of the south edge. Its ports are specified in the
interface specification, sections 1 and 2.


2. Pins and Sides
=================

The top's pins are placed as listed below. Partition N is the N-th from the
west, and its lane pins lie directly above and below it.

+------------------------------------------+-------+----------------------------------------------------+
| Pins                                     | Count | Position                                           |
+==========================================+=======+====================================================+
| ``pN_h0_*``, ``pN_h1_*``                 | 88    | north die edge over partition N, lane 0 nearer the |
|                                          |       | column                                             |
+------------------------------------------+-------+----------------------------------------------------+
| ``pN_d0_*``, ``pN_d1_*``                 | 88    | south die edge under partition N, lane 0 nearer    |
|                                          |       | the column                                         |
+------------------------------------------+-------+----------------------------------------------------+
| ``ring_clk``, ``ring_rst_n``,            | 21    | north edge of the central column                   |
| ``ring_in_*``, ``ring_out_*``,           |       |                                                    |
| ``core_rst_n``                           |       |                                                    |
+------------------------------------------+-------+----------------------------------------------------+
| ``pN_sbh_rx``, ``pN_sbh_tx``,            | 16    | north edge of the central column                   |
| ``pN_sbd_rx``, ``pN_sbd_tx``             |       |                                                    |
+------------------------------------------+-------+----------------------------------------------------+
| ``scan_en``, ``scan_in``, ``scan_out``   | 79    | north edge of the central column                   |
+------------------------------------------+-------+----------------------------------------------------+
| ``core_clk``                             | 1     | north side of the PLL keep-out                     |
+------------------------------------------+-------+----------------------------------------------------+

The lane pin counts are per partition, and the other counts are for the
whole block. The partition's own pins follow the same plan, with the lanes on
its north and south edges and everything else on its inner long edge
(specification, section 16.3).


3. Clocks
=========

The clocks and their sources are listed below. They are mutually
asynchronous, and every one must run while a reset that reaches it is
asserted.

==================  ===================================  ===================  ==============================
Clock               Source                               Frequency            Enters at
==================  ===================================  ===================  ==============================
``core_clk``        core PLL                             1.0625 GHz           keep-out north side
``pN_SL_rx_clk``    recovered clock of the PHY lane      500 MHz to           die edge next to the lane
                                                         1.03125 GHz, by
                                                         lane rate
``ring_clk``        board controller                     125 MHz              column north edge
all, in shift       tester                               100 MHz              as above
==================  ===================================  ===================  ==============================

The core PLL must derive ``core_clk`` from the same nominal reference as the
partners' line rates, because the transmit cadence sends exactly the
nominal lane rate (specification, section 2.1). A partner's offset of up to
the specification's limit (section 2.2) is absorbed by SKIP adjustment.


4. Resets
=========

Every reset pin is active low and asynchronous, and may be asserted and
released in any order relative to the others. The minimum lengths are listed
below. Their derivation is in the specification, section 3.5, and what each
reset alone does in section 3.4.

==================  ==================================================  ========================
Pin                 Minimum low time                                    Clears
==================  ==================================================  ========================
``core_rst_n``      64 ns (8 ``ring_clk`` cycles)                       core logic of the whole
                                                                        block, both ends of
                                                                        every EB and ring
                                                                        handshake
``ring_rst_n``      64 ns (8 ``ring_clk`` cycles)                       ring byte paths and
                                                                        handshakes
``pN_SL_rx_rst_n``  16 cycles of the lane's receive clock and 16 of     one lane
                    ``core_clk``, 32 ns at every lane rate
==================  ==================================================  ========================

The registers take their reset values when ``core_rst_n`` ends. A ring
access to a partition whose core side is still in reset is answered
``RING_ERR_RESET``, so a controller can poll a partition's ``ID`` register
until it answers ``RING_OK``.


5. Scan
=======

Every chain stays inside one clock domain. In ``shift`` mode ``scan_en`` is
1 and the tester drives every clock port at 100 MHz. The chains and their
ports are listed below.

+--------------------------------------+--------------------+------------------------------------+
| Ports                                | Clock              | Logic                              |
+======================================+====================+====================================+
| ``scan_in[9N]``, ``scan_out[9N]``    | ``pN_h0_rx_clk``   | partition N, receive side of lane  |
|                                      |                    | 0                                  |
+--------------------------------------+--------------------+------------------------------------+
| ``scan_in[9N+1]``,                   | ``pN_h1_rx_clk``   | partition N, receive side of lane  |
| ``scan_out[9N+1]``                   |                    | 1                                  |
+--------------------------------------+--------------------+------------------------------------+
| ``scan_in[9N+2]``,                   | ``pN_d0_rx_clk``   | partition N, receive side of lane  |
| ``scan_out[9N+2]``                   |                    | 2                                  |
+--------------------------------------+--------------------+------------------------------------+
| ``scan_in[9N+3]``,                   | ``pN_d1_rx_clk``   | partition N, receive side of lane  |
| ``scan_out[9N+3]``                   |                    | 3                                  |
+--------------------------------------+--------------------+------------------------------------+
| ``scan_in[9N+4]`` to                 | ``core_clk``       | partition N, core logic            |
| ``scan_in[9N+7]`` and the same       |                    |                                    |
| outputs                              |                    |                                    |
+--------------------------------------+--------------------+------------------------------------+
| ``scan_in[9N+8]``,                   | ``ring_clk``       | partition N, ring byte path        |
| ``scan_out[9N+8]``                   |                    |                                    |
+--------------------------------------+--------------------+------------------------------------+
| ``scan_in[36]``, ``scan_in[37]`` and | ``core_clk``       | top logic                          |
| the same outputs                     |                    |                                    |
+--------------------------------------+--------------------+------------------------------------+
| ``scan_in[38]``, ``scan_out[38]``    | ``ring_clk``       | top ring byte path                 |
+--------------------------------------+--------------------+------------------------------------+

``scan_out`` reads 0 in the RTL and in any netlist before scan insertion.


6. Power and Keep-Out
=====================

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal and
0.63 V at the slow corner. The top's mesh is on M8 and M9 and is fed at the
bump positions that its power configuration states. The partitions have M5
straps. Of the 3% static drop allowed per rail, 1.0% is spent in the
partition and 2.0% at the top. The budget covers the block from its bumps
inward.

The keep-out is 40 x 30 um, centred on the south edge of the block. The
block has no cells, no signal routing and no power grid inside it, and
``core_clk`` leaves it at its north side. The PLL, its filter and their own
supply are placed in it at chip level.


7. Hand-Off Views
=================

The Makefile builds every view from the checkout and the installed tools,
for both levels and for the frozen and the ECO'd design. The views are
listed below.

===========  ======================================  =========================================
View         Format                                  Use
===========  ======================================  =========================================
layout       GDS                                     chip assembly
abstract     LEF                                     chip floorplan and routing
timing       Liberty, SS and FF                      chip timing without the block's netlist
netlist      Verilog, after scan insertion           chip netlist, equivalence and simulation
parasitics   SPEF                                    flat chip timing
constraints  SDC, ``func`` and ``shift``             chip timing, and the port budgets of the
                                                     partition
===========  ======================================  =========================================
