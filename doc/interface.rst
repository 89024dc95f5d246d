.. =============================================================================
.. interface.rst - Tenrec-RTMR ports, formats and registers
.. =============================================================================

=====================
Tenrec-RTMR Interface
=====================

1. Partition Ports
==================

The partition ``rtmr_port`` has the ports listed below, grouped as in its
module header. Lane ports repeat for ``h1_``, ``d0_`` and ``d1_`` with the
same directions, widths and timing as ``h0_``. Edges are those of the
unmirrored master, whose inner long edge is west.

=======================  ====  =====  ==================  =====  ======================================================
Port                     Dir   Width  Clock               Edge   Function
=======================  ====  =====  ==================  =====  ======================================================
``core_clk``             in    1      none                inner  core clock, 1.0625 GHz
``core_rst_n``           in    1      async               inner  core reset, active low
``ring_clk``             in    1      none                inner  ring clock, 125 MHz
``ring_rst_n``           in    1      async               inner  ring reset, active low
``h0_rx_clk``            in    1      none                north  recovered clock of receive lane 0 (host side)
``h0_rx_rst_n``          in    1      async               north  reset of receive lane 0, active low
``h0_rx_data``           in    20     ``h0_rx_clk``       north  receive symbol, bit 0 first in time
``h0_rx_valid``          in    1      ``h0_rx_clk``       north  ``h0_rx_data`` holds a symbol
``h0_tx_data``           out   20     ``core_clk``        north  transmit symbol of lane 2, registered
``h0_tx_valid``          out   1      ``core_clk``        north  ``h0_tx_data`` holds a new symbol, registered
``link_up_data``         out   32     ``core_clk``        inner  up-link word, registered
``link_up_valid``        out   1      ``core_clk``        inner  up-link word valid, registered
``link_up_ready``        in    1      ``core_clk``        inner  the top accepts up-link words
``link_dn_data``         in    32     ``core_clk``        inner  down-link word
``link_dn_valid``        in    1      ``core_clk``        inner  down-link word valid
``link_dn_ready``        out   1      ``core_clk``        inner  the partition accepts down-link words, registered
``ring_in_data``         in    8      ``ring_clk``        inner  ring byte from the previous node
``ring_in_valid``        in    1      ``ring_clk``        inner  ``ring_in_data`` holds a byte
``ring_out_data``        out   8      ``ring_clk``        inner  ring byte to the next node, registered
``ring_out_valid``       out   1      ``ring_clk``        inner  ``ring_out_data`` holds a byte, registered
``scan_en``              in    1      none                inner  scan shift enable, test enable of every clock gate
``scan_in``              in    9      chain clock         inner  scan chain inputs
``scan_out``             out   9      chain clock         inner  scan chain outputs, 0 until scan insertion
=======================  ====  =====  ==================  =====  ======================================================

The device-side lane ports ``d0_*`` and ``d1_*`` are on the south edge.
``h0_tx_*`` carries lane 2, ``h1_tx_*`` lane 3, ``d0_tx_*`` lane 0 and
``d1_tx_*`` lane 1. The parameter ``TX_REALIGN_DEPTH`` (4, allowed from 4
to 16) sets the realignment buffer depth and changes neither a port nor the
behaviour at the ports (specification, section 2.3).


2. Top Ports
============

The top ``rtmr_top`` has the ports listed below. The lane ports of partition
N, side S (``h`` or ``d``) and lane L (0 or 1) appear in the order N, then
S, then L, and reach ``u_portN``'s ``SL_*`` ports unchanged.

==========================  ====  =====  ==================  ===================  ======================================
Port                        Dir   Width  Clock               Side                 Function
==========================  ====  =====  ==================  ===================  ======================================
``core_clk``                in    1      none                keep-out north side  core clock from the PLL
``core_rst_n``              in    1      async               column north         core reset, active low
``ring_clk``                in    1      none                column north         ring clock
``ring_rst_n``              in    1      async               column north         ring reset, active low
``pN_SL_rx_clk``            in    1      none                partition N          receive clock
``pN_SL_rx_rst_n``          in    1      async               partition N          lane reset, active low
``pN_SL_rx_data``           in    20     ``pN_SL_rx_clk``    partition N          receive symbol
``pN_SL_rx_valid``          in    1      ``pN_SL_rx_clk``    partition N          receive symbol valid
``pN_SL_tx_data``           out   20     ``core_clk``        partition N          transmit symbol
``pN_SL_tx_valid``          out   1      ``core_clk``        partition N          transmit symbol valid
``pN_sbh_rx``               in    1      async               column north         host-side sideband receive line
``pN_sbh_tx``               out   1      ``core_clk``        column north         host-side sideband transmit line
``pN_sbd_rx``               in    1      async               column north         device-side sideband receive line
``pN_sbd_tx``               out   1      ``core_clk``        column north         device-side sideband transmit line
``ring_in_data``            in    8      ``ring_clk``        column north         ring byte from the tester
``ring_in_valid``           in    1      ``ring_clk``        column north         ring byte valid
``ring_out_data``           out   8      ``ring_clk``        column north         ring byte to the tester
``ring_out_valid``          out   1      ``ring_clk``        column north         ring byte valid
``scan_en``                 in    1      none                column north         scan shift enable
``scan_in``                 in    39     chain clock         column north         scan chain inputs
``scan_out``                out   39     chain clock         column north         scan chain outputs
==========================  ====  =====  ==================  ===================  ======================================

Host-side lane pins (S = ``h``) are on the north die edge above their
partition and device-side lane pins on the south die edge below it. Scan
bits 9N to 9N+8 belong to partition N and bits 36 to 38 to the top
(integration notes, section 5).


3. Port Timing
==============

3.1 PHY ports
-------------

A receive symbol is taken on the rising edge of the lane's receive clock when
``rx_valid`` is 1. The PHY's data arrive 340 ps after that clock at the top's
pins. A transmit symbol is new in every cycle in which ``tx_valid`` is 1, and
``tx_valid`` is 1 once per active cadence slot (specification, section 2.1).
``tx_data`` holds its value while ``tx_valid`` is 0. The PHY takes 380 ps of
the ``core_clk`` period after the top's pins.

3.2 Top link
------------

The sender launches a word only in a cycle in which its registered copy of
the receiver's ready is 1. Every cycle in which ``link_up_valid`` or
``link_dn_valid`` is 1 therefore carries one word, and the receiver must
take it. Up to three words arrive after the receiver's ready falls
(specification, section 2.4). Words are delivered in the order sent and
none is lost.

3.3 Register ring
-----------------

A byte is transferred in every ``ring_clk`` cycle in which its valid is 1.
Gaps between the bytes of a frame are allowed. A node sends a frame as 8
consecutive valid bytes. At the top's pins the ring has 3.6 ns of input
delay and 4.0 ns of output delay.

3.4 Sideband lines
------------------

Each line idles high and carries 8N1 bytes (a start bit of 0, eight data
bits LSB first and a stop bit of 1), one bit lasting ``SB_DIVISOR``
``core_clk`` cycles. The receive lines are asynchronous. The receiver samples
each bit in its middle. A stop bit of 0 is a framing error and drops the
frame in progress, and so does a line that stays high for 20 bit times
inside a frame, counted from the middle of the last stop bit. After a bad SOF, a LEN above 4 or a framing error the
receiver discards every byte until the line has been idle for 20 bit times,
so one bad frame gives exactly one ``EV_SB_DROP``. ``SB_DIVISOR`` must be at
least 4. The transmit lines have 470 ps of output delay at the top's
pins.


4. Top Link Words
=================

The word formats of the down link (top to partition) are listed below. Bits
that the table does not name are 0.

===========  =============  ==============================================================
[31:28]      Name           Fields
===========  =============  ==============================================================
``4'h1``     ``LDN_CMD``    [3:0] command: 0 LINK_DISABLE, 1 LINK_ENABLE,
                            2 LINK_COMPLIANCE. Codes 3 to 15 are ignored, with no
                            EV_STATE and no change. [5:4] rate code, which
                            LINK_DISABLE ignores. [9:8] PRBS pattern: 0 PRBS7,
                            1 PRBS15, 2 PRBS31, and 3 runs PRBS31. Only
                            LINK_COMPLIANCE reads the pattern.
``4'h2``     ``LDN_PING``   [27:0] any value, returned in ``LUP_PONG``
===========  =============  ==============================================================

The top sends no ``LDN_PING``. The partition answers one with ``LUP_PONG``,
which the top discards, so a ping serves a test of the partition alone. The
word formats of the up link (partition to top) are listed below.

===========  =============  ==============================================================
[31:28]      Name           Fields
===========  =============  ==============================================================
``4'h1``     ``LUP_EVENT``  [27:20] event code, [19:16] lane (0 to 3, or 15 for the port),
                            [15:0] event data
``4'h2``     ``LUP_PONG``   [27:0] from the ping
===========  =============  ==============================================================

The link events are listed below.

=========  ==================  ======  =====================================================
Code       Name                Lane    Data and cause
=========  ==================  ======  =====================================================
``8'h01``  ``EV_STATE``        15      [1:0] new state, [3:2] rate. Sent on every
                                       accepted command, including one that
                                       re-enters the present state, and on
                                       every automatic transition.
``8'h02``  ``EV_LOCK``         0 to 3  [0] locked. A lock change of the receive lane.
``8'h03``  ``EV_TS2``          0 to 3  0. The first TS2 of the lane in TRAINING.
``8'h04``  ``EV_OVERFLOW``     0 to 3  0. The EB write side dropped a word.
``8'h05``  ``EV_UNDERRUN``     0 to 3  0. A forwarding slot found the EB empty.
=========  ==================  ======  =====================================================


5. Register Ring Frames
=======================

A ring frame is 8 bytes, as listed below. Data are sent least significant
byte first.

=====  ==========  ===============================================================
Byte   Name        Content
=====  ==========  ===============================================================
B0     hop         hops to the addressed node (0 is the next node), ``8'hFF`` done
B1     command     ``8'h01`` read, ``8'h02`` write
B2     address     register address
B3-B6  data        write data, or read data in the answer
B7     status      0 in a request, the node's status in the answer
=====  ==========  ===============================================================

The entry node at the top is hop 0, and ``u_port0`` to ``u_port3`` are hops
1 to 4. A node receives the whole frame and then acts on B0:

* B0 = 0: the node executes the access, puts the read data (for a write,
  the written data) into B3 to B6 and its status into B7, sets B0 to
  ``8'hFF`` and sends the frame on.
* B0 = ``8'hFF``: the node sends the frame on unchanged.
* Any other B0: the node lowers it by one and sends the frame on.

A frame that leaves the chip with B0 other than ``8'hFF`` addressed no node.
A node holds one frame at a time and can receive the next while it holds
one, so frames may follow each other without gaps. The status codes are
listed below.

=========  ==================  ==================================================
B7         Name                Meaning
=========  ==================  ==================================================
``8'h01``  ``RING_OK``         the access was made
``8'h02``  ``RING_ERR_RESET``  the node's core side is in reset, nothing was done
``8'h03``  ``RING_ERR_ADDR``   no register at that address, or a command other
                               than read and write. Nothing was done.
``8'h04``  ``RING_ERR_VALUE``  the write data lie outside the register's range.
                               Nothing was done.
=========  ==================  ==================================================

With ``RING_ERR_RESET``, ``RING_ERR_VALUE``, and ``RING_ERR_ADDR`` for an
unknown command, B3 to B6 return as they were sent. For an unknown address
they carry the write data of a write and 0 for a read. The registers with a
range are ``EB_THRESH`` (section 6) and ``SB_DIVISOR`` (section 7), and a
refused write leaves them at their previous value.


6. Partition Registers
======================

Every partition has the 32-bit registers listed below, on ``core_clk`` and
reached at its hop. Index i is the lane (specification, section 1.3). A
write to a read-only register is answered ``RING_OK`` and changes nothing.
Other addresses are answered ``RING_ERR_ADDR``.

==========  ====================  ==========  ===============  ===================================================
Address     Name                  Access      Reset            Content
==========  ====================  ==========  ===============  ===================================================
``0x00``    ``ID``                RO          ``0x5254_0001``  partition identifier
``0x01``    ``CONTROL``           RW          ``0x0000_0001``  [0] lane alignment enable
``0x02``    ``EB_THRESH``         RW          ``0x0020_2818``  [5:0] EB_LOW, [13:8] EB_HIGH, [21:16] EB_START,
                                                               in symbols
``0x03``    ``LINK_STATE``        RO          0                [1:0] state, [3:2] rate, [5:4] PRBS pattern.
                                                               LINK_DISABLE keeps the last rate in [3:2] (and
                                                               in EV_STATE). [5:4] holds the pattern code of
                                                               the last LINK_COMPLIANCE, 3 included, through
                                                               LINK_ENABLE and LINK_DISABLE.
``0x04+i``  ``LANE_STATUS[i]``    RO, W1C     0                lane status, listed below
``0x08+i``  ``PRBS_ERRORS[i]``    RO, write   0                PRBS bit errors, saturating at ``0xFFFF_FFFF``
                                  clears
``0x0C+i``  ``SKIP_COUNT[i]``     RO, write   0                [15:0] insertions, [31:16] removals
                                  clears
``0x10``    ``SCRATCH``           RW          0                no function
==========  ====================  ==========  ===============  ===================================================

The thresholds in ``EB_THRESH`` must satisfy 12 <= EB_LOW,
EB_LOW + 13 <= EB_HIGH <= 40 and EB_LOW + 4 <= EB_START <= EB_HIGH, the
range derived in the specification, section 2.2. A write whose three fields
break any of these rules is answered ``RING_ERR_VALUE``, and the register
keeps its value. The unnamed bits of the write data take no part in the
check. The sum EB_LOW + 4 is formed in six bits and wraps only for EB_LOW of
60 or more, which the rule EB_LOW + 13 <= EB_HIGH refuses, because that sum
is formed in seven bits. Writes such as ``0x0000_093C`` and ``0x0003_283F``
are therefore refused. The reset value (EB_LOW 24, EB_HIGH 40, EB_START 32)
is in range.

Unnamed bits of the RW registers read 0 and ignore writes. The fields of
``LANE_STATUS[i]`` are listed below.

=======  ================  ========  =========================================================
Bits     Field             Access    Content
=======  ================  ========  =========================================================
0        locked            RO        receive lane block-locked
1        framing           RO        1 for 128b/132b
2        overflow          W1C       sticky, the EB write side dropped a word
3        underrun          W1C       sticky, a forwarding slot found the EB empty
4        paired            RO        lane alignment of this direction is paired
7:5      none              RO        0
15:8     fill              RO        EB fill in symbols, 0 to 64
23:16    skip count        RO        C of the latest SKIP ordered set received
24       min count         W1C       sticky, the lane's read side passed a SKIP ordered set
                                     whose C was 2 or less (specification, section 7.4)
31:25    reserved          RO        0
=======  ================  ========  =========================================================

A W1C bit is cleared by writing 1 to it. Writing 0 leaves it. The sticky
bits 2, 3 and 24 are cleared by the core reset, and a lane reset leaves
them.

Bit 24 is set whether or not a removal was due at that set. A set that was
already in the EB when the lane's read side started, at link enable, after
an underrun or after a lane reset, sets no bit (specification, section
7.9). A set whose removal was withheld counts in neither half of
``SKIP_COUNT[i]``. A removal made at a minimum-count set because a fill had
reached the deferral guard counts as a removal, and an insertion made in
place of a withheld fill-matching removal counts as an insertion.


7. Top Entry-Node Registers
===========================

The entry node (hop 0) has the registers listed below, on ``core_clk``.
Other addresses are answered ``RING_ERR_ADDR``.

========  ===================  ======  ===============  ===========================================================
Address   Name                 Access  Reset            Content
========  ===================  ======  ===============  ===========================================================
``0x00``  ``ID``               RO      ``0x5254_0100``  top identifier
``0x01``  ``SB_DIVISOR``       RW      1062             [15:0] ``core_clk`` cycles per sideband bit, at
                                                        least 4
``0x02``  ``LOG_COUNT``        RO      0                [15:0] events written since reset, wrapping
``0x03``  ``LOG_RADDR``        RW      0                [7:0] log entry. A write starts a read of that entry.
``0x04``  ``LOG_RDATA_LO``     RO      none             bits 31:0 of the entry read
``0x05``  ``LOG_RDATA_HI``     RO      none             bits 63:32 of the entry read
``0x06``  ``RS_ADDR``          RW      0                [7:0] register-space word. A write starts a read of it.
``0x07``  ``RS_DATA``          RW      0                read: the word read at ``RS_ADDR``. Write: writes the
                                                        register-space word at ``RS_ADDR``, and RS_DATA then
                                                        reads the value written.
``0x08``  ``SCRATCH``          RW      0                no function
``0x09``  ``TIMESTAMP``        RO      0                [31:0] of the free-running timestamp
``0x0A``  ``LOG_DROPPED``      RO      0                [15:0] events dropped at full source queues, wrapping
========  ===================  ======  ===============  ===========================================================

A write of ``SB_DIVISOR`` below 4 is answered ``RING_ERR_VALUE`` and leaves
the divisor unchanged, because the receiver then has no middle sample of a
bit. Bits 31:16 of the write data take no part in the check. A write to
``LOG_RADDR``, ``RS_ADDR`` or ``RS_DATA`` is answered when its SRAM access
has completed. ``LOG_RDATA_LO`` and ``LOG_RDATA_HI`` read the
SRAM's output, which no reset clears, so they are undefined until the first
write to ``LOG_RADDR``. The newest log entry is at
(``LOG_COUNT`` - 1) mod 256.


8. Sideband Transactions
========================

8.1 Frame
---------

A sideband transaction is the byte sequence listed below.

===========  ==========================================================================
Byte         Content
===========  ==========================================================================
SOF          ``8'hA5``
DEST         hops to the addressed retimer, 0 for this one
CMD          ``8'h01`` read, ``8'h02`` write, ``8'h81`` read response, ``8'h82`` write
             response. Bit 6 set in a response marks an error.
ADDR         register address
LEN          number of data bytes, 0 to 4
DATA         LEN bytes, least significant first
CRC_LO       CRC-16 bits 7:0
CRC_HI       CRC-16 bits 15:8
===========  ==========================================================================

The CRC is CRC-16/CCITT-FALSE (polynomial ``0x1021``, start ``0xFFFF``, no
reflection, no final inversion) over DEST to the last DATA byte. A frame with
a bad SOF, a LEN above 4, a bad CRC or a framing error is dropped.

8.2 Relay and local access
--------------------------

A frame received on ``pN_sbh_rx`` with DEST 0 is a local access to port N.
A read carries LEN 0 and a write LEN 4. The answer goes out on ``pN_sbh_tx``
with DEST 0, CMD | ``0x80``, the same ADDR, LEN 4 and the data read or
written. The local addresses are listed below.

===============  =============  =============================================================
ADDR             Name           Access
===============  =============  =============================================================
``0x00-0x2F``    data words     RW, register-space word 64N + ADDR
``0x30``         LINK_CONTROL   RW, register-space word 64N + ``0x30``. A write also sends
                                ``LDN_CMD`` with [9:0] of the data to partition N.
``0x31``         LINK_STATUS    RO, [7:4] lock of lanes 3 to 0, [3:2] rate, [1:0] state, kept
                                from the port's events. A write is an error.
``0x32`` and up  none           error
===============  =============  =============================================================

A request that cannot be served is answered with DEST 0, CMD | ``0xC0``,
the same ADDR and LEN 0, and it changes nothing. The errors are these:

* an ADDR of ``0x32`` or above,
* a write to ``0x31``,
* a read with LEN other than 0,
* a write with LEN other than 4,
* a CMD other than ``8'h01`` and ``8'h02``.

A frame on ``pN_sbh_rx`` with DEST other than 0 is sent on ``pN_sbd_tx``
with DEST lowered by one and a new CRC. A frame on ``pN_sbd_rx`` is sent on
``pN_sbh_tx`` unchanged.

8.3 Sideband events
-------------------

Every frame that an engine receives writes an event with source 4+N into
the event log. A good frame whose destination is still occupied is dropped:
a local access while the previous one is being answered, or a relay while
the previous frame in that direction is still waiting to be sent. The
events are listed below.

=========  ======================  ===========================================
Code       Name                    Cause
=========  ======================  ===========================================
``8'h10``  ``EV_SB_LOCAL``         local access answered
``8'h11``  ``EV_SB_RELAY_DN``      frame relayed toward the device side
``8'h12``  ``EV_SB_RELAY_UP``      frame relayed toward the host side
``8'h13``  ``EV_SB_DROP``          frame dropped
=========  ======================  ===========================================


9. Event Log Entries
====================

A log entry is 64 bits, laid out as listed below.

=======  ==========  ==========================================================
Bits     Field       Content
=======  ==========  ==========================================================
63:24    timestamp   ``core_clk`` count when the log's queue accepted the event
23:20    source      0 to 3 port N link events, 4 to 7 sideband engine of port
                     N-4
19:12    code        event code
11:0     data        link events: [11:8] lane, [7:0] event data [7:0].
                     Sideband events: [11:10] CMD [7:6], [9:8] CMD [1:0],
                     [7:0] ADDR.
=======  ==========  ==========================================================


10. Requests That Meet
======================

The outcome of requests that meet on one address or resource is listed
below. Where the table says that the order is free, a testbench must accept
either order.

+------------------------------------------+--------------------------------------------------------------------+
| Case                                     | Outcome                                                            |
+==========================================+====================================================================+
| Ring write (``RS_DATA``) and sideband    | Both writes are made, the ring's first, so the sideband value      |
| write to one register-space word in one  | stays.                                                             |
| cycle                                    |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Read and write of one register-space     | The read returns the old value when it is granted first (the ring  |
| word in one cycle                        | before an engine) and the new value otherwise.                     |
+------------------------------------------+--------------------------------------------------------------------+
| Sideband requests of several ports in    | Served in engine order, one per cycle. They never share a word,    |
| one cycle                                | because each engine reaches only its own port's 64 words.          |
+------------------------------------------+--------------------------------------------------------------------+
| Two or more events into the event log in | Written in order of source number, lower first, all with the same  |
| one cycle                                | timestamp.                                                         |
+------------------------------------------+--------------------------------------------------------------------+
| Log read from the ring and a pending log | The read takes the SRAM and the write follows one cycle later.     |
| write                                    |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Two link events of one partition in one  | Sent lower code first, then lower lane.                            |
| cycle                                    |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Event into a full source queue           | Dropped and counted in ``LOG_DROPPED``. ``LOG_COUNT`` does not     |
|                                          | count it.                                                          |
+------------------------------------------+--------------------------------------------------------------------+
| Relayed frame and local response on one  | Whole frames never interleave. They go in the order in which they  |
| ``pN_sbh_tx``                            | completed, and the local response goes first when both completed   |
|                                          | in one cycle.                                                      |
+------------------------------------------+--------------------------------------------------------------------+
| Sideband frame whose destination is      | Dropped with ``EV_SB_DROP`` (section 8.3).                         |
| occupied                                 |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Ring access to a node whose core side is | Answered ``RING_ERR_RESET`` at once. No register changes, and the  |
| in reset                                 | access is not made later.                                          |
+------------------------------------------+--------------------------------------------------------------------+
| Core reset that starts during a ring     | Answered ``RING_OK`` with the access made, or ``RING_ERR_RESET``.  |
| access                                   | The registers then hold their reset values, and a register-space   |
|                                          | word written by the access may or may not have changed.            |
+------------------------------------------+--------------------------------------------------------------------+
| Ring reset that starts during a ring     | The frame is lost. A write may or may not have been made, and it   |
| access                                   | is never made twice.                                               |
+------------------------------------------+--------------------------------------------------------------------+
| Ring access in the first cycle after a   | Made normally on the reset values.                                 |
| reset ends                               |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Link word arriving while the consumer    | Stored in the receiver's FIFO. Ready falls while 4 or fewer        |
| stalls                                   | entries will be free, and no word is lost or reordered.            |
+------------------------------------------+--------------------------------------------------------------------+
| W1C write and a sticky bit setting in    | The new event wins, so the bit stays set.                          |
| one cycle, bit 24 of ``LANE_STATUS`` at  |                                                                    |
| a minimum-count pass included            |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Write that clears ``PRBS_ERRORS`` or     | The clear wins. The counter reads 0 afterwards, and the count of   |
| ``SKIP_COUNT`` and a new count in the    | that cycle is not kept.                                            |
| same cycle                               |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| ``EB_THRESH`` written while traffic runs | The new thresholds apply from the next cycle, to the decisions of  |
|                                          | lane alignment and to a lane that waits to start. A refused write  |
|                                          | (``RING_ERR_VALUE``) changes none of them.                         |
+------------------------------------------+--------------------------------------------------------------------+
| ``SB_DIVISOR`` written while a sideband  | A refused write (``RING_ERR_VALUE``) leaves every line at its bit  |
| frame is on a line                       | time. An accepted write gives every line the new bit time from its |
|                                          | next bit, so a frame in progress may be dropped or sent with two   |
|                                          | bit times.                                                         |
+------------------------------------------+--------------------------------------------------------------------+
| Frames ending in one cycle on both       | Both events are written, the host side's (``pN_sbh_rx``) first and |
| receive lines of one sideband engine     | the device side's (``pN_sbd_rx``) one cycle later.                 |
+------------------------------------------+--------------------------------------------------------------------+
| Sideband write to LINK_CONTROL while the | The response waits until the command has been sent. Commands reach |
| down link is stalled                     | the partition in the order written.                                |
+------------------------------------------+--------------------------------------------------------------------+
| Minimum counts on both lanes of a        | One decision for both lanes. The removal is withheld from both     |
| direction arriving at different times    | when, in some cycle up to F's align stage (section 11.3), a        |
|                                          | minimum flag is set and both fills are below 44. It is made in     |
|                                          | both otherwise.                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Minimum-count set while a fill reads 44  | The removal is made at that set in both lanes, and bit 24 is set   |
| or more in every cycle up to F's align   | on the lane that received the minimum count.                       |
| stage                                    |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Core reset and a minimum-count pass in   | Bit 24 reads 0 after the reset.                                    |
| one cycle                                |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+


11. Transmitted Streams
=======================

The rules below can be checked at the transmit ports from the received and
transmitted streams.

11.1 Start of a lane
--------------------

* After a start, a lane transmits no symbol that it received before its
  block lock. A lane that starts alone transmits from the first word
  written at least 8 EB words after its lock counted at the selected rate
  (the end of the first matching window, third item below), once its fill
  has reached EB_START. A lane that starts at its partner's delay starts as
  the specification, section 5.9, states, with its first symbol received
  after its lock. A lane that loses lock while it forwards keeps reading,
  and after it locks again its transmit port can show the one-bit slip of
  block lock once (specification, section 5.6).
* Within the drift rule of the specification, section 2.2, and the pairing
  allowance of its section 7.1, a lane that starts alone at any EB_START
  that section 6 accepts neither underruns nor overflows, and every symbol
  after its start is transmitted except the SKIP blocks that it removes.
  Starts beside a partner and at the return to paired mode have open cases,
  which the design review lists.
* Every rate change drops lock on every lane of the port, also one that
  keeps the framing, so a locked lane logs ``EV_LOCK`` 0 after each change
  (unless its port's event queue is full, specification section 13),
  and no read restarts before its lane is locked at the new rate. A lock
  counts only once a window of 1,088 core cycles at the 20 Gb/s rates, or
  2,176 at the 10 Gb/s rates, begun after the lock and after the last
  LINK_ENABLE or rate change, has written the symbols of the selected rate
  (specification, section 5.4). A window leaves out ``rx_valid`` gaps and
  lasts longer by them, and one that leaves out more than 16 gaps gives no
  new match. A partner that still sends another rate is therefore not
  forwarded, at a rate change and at LINK_ENABLE alike. Both lanes of the
  direction wait with their buffers kept from filling. Once
  the partner sends the selected rate, the lock counts by the end of the
  second window after its change, or of the first whole window after a
  relock, and the lanes then start with the skew of the specification,
  section 5.9. ``EV_LOCK`` and the locked bit of
  ``LANE_STATUS`` show block lock alone, so a lane can read locked while it
  waits, and link training can reach ACTIVE while nothing is forwarded.
* A lane started near either end of the accepted range may make one
  adjustment against its clock offset at its first set. Every later
  adjustment follows the offset.

11.2 Lane pairing
-----------------

The lanes of a direction stay paired, adjust together and add no skew at
any receive skew up to the allowance of 30 ns less one block at the lane
rate. With the passes of a set more than 40 core cycles plus one EB word
apart the direction is unpaired and adjusts nothing (specification, section
7.1).

11.3 Minimum-count SKIP ordered sets
------------------------------------

F is the lane of a direction that reads a set first, and its align stage
(specification, section 7.5) is the reference cycle of every rule below.

* No block is removed from a set whose first block carries C of 2 or less
  while the count is in time (specification, section 7.6) and, in some
  cycle up to F's align stage, both of the direction's read-side fills are
  below 44 symbols. The testbench takes the fills from its own count of the
  symbols held by each lane, as the specification, section 18.1, states.
* In paired mode both lanes apply the same decision to the same ordered set.
  Both remove, neither does, or, under fill matching, one lane adjusts. A
  withheld fill-matching removal on the fuller lane becomes an insertion on
  the emptier lane at that set.
* A withheld removal is armed again by the decision that follows the pair of
  the withheld set, while a fill is still above EB_HIGH, and made at the
  next set that is not itself withheld. When that pair is lost, the removal
  comes at the first set armed after the next completed pair.
* A count that meets the bound of the specification, section 7.6, is
  honoured. A count that misses it may be honoured or not, and the
  testbench must accept either outcome, provided that both lanes take the
  same one.
* Outside paired mode each lane withholds only its own removal, from its own
  count and fill.
