.. =============================================================================
.. specification.rst - Tenrec-RTMR design specification
.. =============================================================================

=========================
Tenrec-RTMR Specification
=========================

1. Design
=========

Tenrec-RTMR is the transport logic of a four-port USB4 board retimer that
also carries Thunderbolt 3 links. Every port has two lanes toward the device
and two toward the host. A lane is received on the PHY's recovered clock,
block-locked, written into an elastic buffer (EB), adjusted by whole SKIP
blocks for clock offset and sent again on the core clock at 1.0625 GHz. The
PHYs and the PLL are outside the block. The design is built in ASAP7 in two
levels. The partition ``rtmr_port`` holds one port and is placed four times.
The top ``rtmr_top`` holds the sideband engines, the sideband register space,
the event log and the entry node of the register ring.

1.1 Levels
----------

The levels and their planned sizes are listed below. Cell counts are placed
standard cells without fill, taps or macros. The figures are the plan's
estimates, and section 2.6 compares them with the measured counts.

=========  ==============  ==============================  =========  =========================================
Level      Module          Instances                       Own cells  SRAMs
=========  ==============  ==============================  =========  =========================================
Partition  ``rtmr_port``   ``u_port0`` to ``u_port3``,     24,000     4 x ``fakeregfile_32x46``
                           west to east
Top        ``rtmr_top``    one                             14,000     ``fakeram7_256x32``, ``fakeram_256x64``
=========  ==============  ==============================  =========  =========================================

The chip holds about 110,000 cells and 18 SRAMs. The top instantiates
``rtmr_port`` without a parameter override.

1.2 Units
---------

The partition contains four lane datapaths and the units that serve the
whole port. The split below is per lane unless the table says otherwise.

===========================================  =====================  ===============
Unit                                         Module                 Cells, estimate
===========================================  =====================  ===============
Receive register                             ``rtmr_lane_rx``       400
Block lock, 64b/66b and 128b/132b            ``rtmr_block_lock``    1,200
Ordered-set detect                           ``rtmr_os_detect``     500
Packer and EB write port                     ``rtmr_eb_write``      (in the above)
EB read, fill, SKIP step and hold            ``rtmr_eb_read``       600
Realignment buffer and generated blocks      ``rtmr_tx_realign``    1,300
PRBS generator and checker                   ``rtmr_prbs_gen``,     700
                                             ``rtmr_prbs_check``
Transmit select and output register          ``rtmr_lane_tx``       300
Transmit cadence, one per direction          ``rtmr_cadence``       (in the above)
Lane alignment, one per direction            ``rtmr_lane_align``    300 each
Link training relay, one per port            ``rtmr_link_train``    1,500
Top link endpoint and ring node              ``rtmr_top_link``,     1,300
                                             ``rtmr_ring_node``,
                                             ``rtmr_port_regs``
Hold buffers on the four EB SRAM inputs      none                   1,100
===========================================  =====================  ===============

One lane datapath is the module ``rtmr_lane``. The top contains four sideband
engines ``rtmr_sideband`` (about 2,000 cells each), the register space
``rtmr_regspace`` (1,200), the event log ``rtmr_event_log`` (1,500), the ring
entry node ``rtmr_ring_entry`` (800), four link endpoints ``rtmr_top_link``
(400 each), reset and clock control (300) and about 600 hold buffers on its
two SRAMs.

1.3 Lane numbering
------------------

Inside a partition the four lanes carry the index ``i`` that the registers and
events use. A lane is named by its receive pins and leaves on the transmit pins
of the other side, as listed below.

===  ===============  ===============  ======================
i    Receive pins     Transmit pins    Direction
===  ===============  ===============  ======================
0    ``h0_rx_*``      ``d0_tx_*``      host to device (down)
1    ``h1_rx_*``      ``d1_tx_*``      host to device (down)
2    ``d0_rx_*``      ``h0_tx_*``      device to host (up)
3    ``d1_rx_*``      ``h1_tx_*``      device to host (up)
===  ===============  ===============  ======================

Lane alignment unit 0 serves lanes 0 and 1 and unit 1 serves lanes 2 and 3.


2. Sizes and Margins
====================

2.1 Capacity and transmit cadence
---------------------------------

A lane moves one 20-bit symbol per core cycle, which is 21.25 Gb/s at
1.0625 GHz. The Thunderbolt 3 rate of 20.625 Gb/s needs 97.06% of the cycles,
which is 33 of every 34. Each lane rate therefore gets its own transmit
cadence, a fraction NUM/DEN of the core cycles, chosen so that the average
word rate equals the nominal lane rate without rounding. The rates are listed
below.

===========  ==============  ==============  =============  ================  =========
Rate code    Lane rate       Framing         Receive clock  Share of cycles   NUM/DEN
===========  ==============  ==============  =============  ================  =========
0            20.625 Gb/s     64b/66b         1.03125 GHz    97.06%            33/34
1            20.0 Gb/s       128b/132b       1.0 GHz        94.12%            16/17
2            10.3125 Gb/s    64b/66b         515.625 MHz    48.53%            33/68
3            10.0 Gb/s       64b/66b         500 MHz        47.06%            8/17
===========  ==============  ==============  =============  ================  =========

Rate 0 is Thunderbolt 3 at 20 Gb/s, rate 1 USB4 Gen3, rate 2 Thunderbolt 3 at
10 Gb/s and rate 3 USB4 Gen2. The cadence counter adds NUM to an accumulator
in every cycle. A cycle is an active slot when the sum reaches DEN, and the
accumulator then keeps the sum modulo DEN. The accumulator starts at 0 when
the cadence starts or its rate changes, so every window of DEN cycles holds
NUM active slots. The counter runs eight cycles ahead of the transmit port,
which lets the read side see the coming slots. After a start or a rate
change the cadence therefore gives eight idle cycles before its first slot.
One ``rtmr_cadence`` serves both lanes of a direction, so the two lanes send
in the same cycles. A command that follows the previous one by fewer than
eight cycles (for example LINK_DISABLE for one cycle, then LINK_ENABLE or a
new rate) can have one slot that was decided before it carry the first word
of the new stream ahead of those eight idle cycles. The top sends one
command per sideband frame, so only a partition driven alone on its top
link can see such commands.

Any difference between a partner's transmit clock and ``core_clk`` is taken
up by SKIP adjustment (section 6). The cycles outside the cadence are the
read side's spare capacity, which it uses to catch up after a removal
(section 5.4).

2.2 Elastic buffer depth and thresholds
---------------------------------------

The EB is one ``fakeregfile_32x46`` per lane. A word holds two symbols and six
tag bits, so the buffer holds 64 symbols. The derivation below shows that
this depth, with the default thresholds, covers both framings.

A SKIP block is 66 bits (3.3 symbols) at 64b/66b and 132 bits (6.6 symbols) at
128b/132b. One block can be added or removed at each SKIP ordered set, so the
buffer follows an offset of δ (as a fraction) with a SKIP ordered set every B
blocks only while the drift between two sets, δ·B blocks, is below one block.
The design point keeps it to half a block:

    δ · B ≤ 0.5

At 200 ppm, the sum of two ±100 ppm clocks, this is a SKIP ordered set at
least every 2,500 blocks. Other pairs meet the rule as well, for example
8,000 ppm with a set every 48 blocks (0.38).

The fill that the read side uses (symbols written minus symbols read, in a
register) lags the written data. A word reaches it at most five core cycles
after it is written, because the first synchronizer stage can miss an edge
and the second stage, the pointer decode and the fill register follow. The
writer adds up to five symbols in that time and one more in a half-written
word, so the read side's fill can be up to 6 symbols low. The write side sees
the read pointer through the retire pointer, its Gray register and two
synchronizer stages. The retire pointer steps one word per cycle toward the
word being read, so it trails that word. The write side can count up to 8
symbols that have already been read, so it can find the buffer full when 56
symbols are stored.

A threshold crossing acts late. The fill can pass a threshold just after a
SKIP ordered set that was left alone. The next set then arms the adjustment
(section 7) and the set after it carries it out, so two intervals of drift,
one block in all, pass before the fill turns. The worst cases at the default
thresholds are listed below, in symbols.

===========================================================  =======  =========
Quantity                                                     64b/66b  128b/132b
===========================================================  =======  =========
One SKIP block                                               3.3      6.6
Highest stored fill with no removal armed (EB_HIGH + 6)      46       46
Highest stored fill before the removal takes effect          49.3     52.6
Stored fill at which the write side drops a word             56       56
Margin to overflow                                           6.7      3.4
Lowest read-side fill with no insertion armed (EB_LOW)       24       24
Lowest read-side fill before the insertion takes effect      20.7     17.4
===========================================================  =======  =========

The read side therefore always sees at least 17 symbols, more than the 7
that a removal steps over. The band between EB_LOW (24) and EB_HIGH (40) is
16 symbols wide, which is more than one block plus the 6-symbol fill error,
so a removal never arms an insertion at the next set or the reverse. EB_START
(32) lies in the middle of the band and gives the same margin both ways when
the read side starts. All three thresholds are registers (interface
specification, section 6) with these values after reset.

Other thresholds are accepted within a range, and a write outside it is
refused (interface specification, section 6). The rules and their reasons
are listed below.

===============================  ==========================================
Rule                             Reason
===============================  ==========================================
12 <= EB_LOW                     removal hold and lowest read-side fill
EB_LOW + 13 <= EB_HIGH           one 128b/132b block plus the fill error
EB_HIGH <= 40                    room to defer a removal (section 7.8)
EB_LOW + 4 <= EB_START           fill left before the first insertion
EB_START <= EB_HIGH              the read side starts inside the band
===============================  ==========================================

Every accepted band leaves at least ten values of EB_START. The lowest band
(EB_LOW 12, EB_HIGH 25) allows EB_START from 16 to 25.

The lower end of 12 is the fill below which a removal is held (section
5.4), so that in range a removal is not held while a lane is above EB_LOW.
It also keeps the lowest read-side fill before an insertion takes effect at
5.4 symbols at 128b/132b, enough for the reads that keep the RAB at its
cap. Lower bands were run with the testbench (run ``eb_thresholds``).
EB_LOW 8 underran at 128b/132b with slow receive clocks, as did EB_HIGH 13
to 17 with fast ones, while EB_LOW 12 with EB_HIGH 25 forwarded every block
at both framings.

The first lane of a direction to start its read does so at its fill of
EB_START. A lane that starts while its partner forwards takes the partner's
delay in bits instead (section 5.9), so both fills agree to within the
content of the RAB and the lane-to-lane skew at the receivers passes through
to the transmitters.

The start rule follows from the first adjustment after a start. The first
SKIP ordered set after a start is read x intervals later, with 0 <= x < 1,
and decided at its pass. An insertion decided there is made at the second
set, less than two intervals after the start. If the first decision is NONE,
the fill was at least EB_LOW at that decision, and the second set decides
for the third. At the start the RAB takes its share of the data, which
lowers the read-side fill by up to R = 4 symbols at the 20 Gb/s rates and 2
at the 10 Gb/s rates. Under the drift rule two intervals move the fill by at
most one block b, so the lowest read-side fill before the first insertion
takes effect is the lower of EB_START - R - b and EB_LOW - b. The lowest
fills at EB_LOW 12 with a receive clock slow by the largest offset are
listed below, in symbols.

=============================================  =======  =========
Start                                          64b/66b  128b/132b
=============================================  =======  =========
One SKIP block (b)                             3.3      6.6
EB_START = EB_LOW                              4.7      1.4
EB_START = EB_LOW + 4                          8.7      5.4
=============================================  =======  =========

From EB_LOW + 4 up, a start leaves the fill of EB_LOW - b, the same as the
band analysis above, which keeps the reads that hold the RAB at its cap. A
start at EB_LOW would leave 1.4 symbols at 128b/132b.

With a fast receive clock a lane that starts alone starts when its
read-side fill reaches EB_START. That fill rises in words of two symbols,
so it can pass EB_START by one symbol, and it lags the stored fill by up to
6 symbols. Once the read runs, the RAB holds at least one symbol, so the
stored fill is at most EB_START + 6. The rule EB_START <= EB_HIGH therefore
keeps the highest stored fill before the first removal within the figures
of the first table (49.3 and 52.6 symbols at EB_HIGH 40, against 56).
Because of the same lag and of R, a lane started near either end of the
range can read a fill outside the band at its first set and make one
adjustment against its clock offset. The band of at least 13 symbols
absorbs that block, and every later decision follows the offset.

2.3 Realignment buffer depth
----------------------------

The transmit realignment buffer (RAB) of each lane holds TX_REALIGN_DEPTH
symbols of 20 bits. It joins the partial words that the read side takes
from the EB, because an adjustment moves the bit phase of the transmit
words by 66 mod 20 = 6 bits or 132 mod 20 = 12 bits, and it takes the
generated SKIP blocks.

Its depth follows from the latency bound. Counting the cycle in which its
read is issued as cycle 1, a dibit is appended in cycle 3 and must leave by
cycle 7 (section 5.7). It can use at most the five slots of cycles 3 to 7,
which pop 50 dibits. A dibit appended behind 40 dibits that remain after a
pop can therefore never meet the bound. The RAB holds at most 40 dibits (four symbols) after a pop at the
two 20 Gb/s rates and 20 dibits at the 10 Gb/s rates, and the read
scheduler keeps it at that level (section 5.4). Depth 4 is the smallest
depth that works, and it is also the most that is ever filled.

The depth is the parameter ``TX_REALIGN_DEPTH`` of ``rtmr_port`` and
``rtmr_lane``, and it is set to 4. The architects allow 4 to 16, and the plan
started from 8. Because the cap keeps every bit behind at most 80 bits (40
dibits), the entries past the fourth symbol hold no data at any depth. A
deeper buffer adds only flip-flops and a wider join shifter that carry
nothing, and depths 4 and 16 behave identically cycle by cycle. The lane
unit testbench passes 67 of 67 runs at each of the depths 4, 8 and 16
(section 18.3). Depth 4, the smallest of the range, brings the partition
nearest its estimate. The rest of the partition's size does not depend on
the depth (section 2.6).

2.4 Top link buffer
-------------------

Each end of the 32-bit link registers what it sends. The sender keeps a
registered copy of the receiver's ready and launches a word only in a cycle
in which that copy is 1, so every cycle with valid at 1 carries one word and
the receiver never refuses it. The receiver captures the word in an input
register, writes it into a FIFO of 8 entries in the next cycle, and drives
its ready from a flip-flop that it loads with 1 while more than 4 entries
will be free after the current cycle.

The cycle-by-cycle behaviour is shown below for a stream at full rate whose
consumer stops taking words in cycle 0. The count is the number of entries
held at the start of the cycle.

=====  =====  ================  ==================  ===========  ==========
Cycle  Count  Receiver ready    Sender's copy of    Valid on     Word
              flip-flop         ready               the link     written
=====  =====  ================  ==================  ===========  ==========
0      1      1                 1                   1            yes
1      2      1                 1                   1            yes
2      3      1, loads 0        1                   1            yes
3      4      0                 1, loads 0          1            yes
4      5      0                 0                   1            yes
5      6      0                 0                   0            yes
6      7      0                 0                   0            no
=====  =====  ================  ==================  ===========  ==========

Three words arrive after the ready flip-flop loads 0, one for each register
between that decision and the FIFO (the sender's copy of ready, its data
register and the receiver's input register), and the count stops at 7 of 8.
The decision includes the word written in its own cycle, which saves the
fourth entry, and the eighth entry is spare. While the consumer takes a word
in every cycle the FIFO holds one word, ready stays 1 and the link carries a
word in every cycle. When the consumer starts again after a stall, ready
returns when the count falls below 4 and the next word reaches the FIFO five
cycles later, so the consumer sees one empty cycle before the stream
continues.

2.5 Outline and die
-------------------

The partition outline is 1:2 (width to height) at 52% utilization. The plan
estimated 24,000 cells at 0.16 um² each and four SRAMs of 6.08 x 16.8 um
(102 um² each), about 4,250 um², which gave 64 x 128 um. The first synthesis
(run ``port-synth-1``, depth 8) gave 4,917 um² of standard cells, and the
scan flip-flops add 345 um². With the four SRAMs (409 um²) the partition
needs about 5,670 um², or 10,900 um² at 52%. The outline is 73.44 x
146.88 um (10,787 um²). Its width is a multiple of 0.432 um and its height
of 2.16 um, so that sites and the M4 to M7 tracks line up in every mirrored
placement. At depth 4 the placed partition fills 49.0% of this outline (run
``port-place-2``). The outline joins the sign-off limits as a die-area goal
at RTL freeze.

The die holds the four partitions, two channels of at most 12 um and the
central column. The column is 60 um wide, which takes the 40 um keep-out
with room beside it for the clock root and the top's SRAM pins. With the
synthesized outline the die is about 4 x 73.4 + 2 x 12 + 60 = 378 um wide
and 146.9 + 2 x 6 = 159 um high. The column's 8,340 um² outside the keep-out
carry the top's own cells and both SRAMs. The plan's 14,000 cells at
0.16 um² and the SRAMs (351 um² for ``fakeram7_256x32`` and 702 um² for
``fakeram_256x64``) came to about 3,300 um², or 40% utilization. The top's
synthesis holds 34,591 cells (section 2.6), 2.5 times the plan, and the
column's measured utilization is given with the routed figures of the
README.

2.6 Measured size
-----------------

Both levels are synthesized hierarchically in the flow, so every unit keeps
its own count. The counts of run ``closure-1`` are listed below against the
estimates of section 1.1, with the partition's synthesis count of run
``release-1.5``. A synthesis count covers standard cells without
macros. A routed count covers standard cells without taps, fill or macros,
with scan flip-flops, clock buffers, hold buffers and port buffers
included. The register-file and SRAM areas rest on abstract views.

=====================  ==========================  ==========  ========
Level                  Stage                       Cells       Estimate
=====================  ==========================  ==========  ========
Partition              synthesis                   41,681      24,000
Partition              routed                      43,617      24,000
Top, own logic         synthesis                   34,591      14,000
Top, own logic         routed                      38,517      14,000
Chip                   routed, four partitions     212,985     110,000
=====================  ==========================  ==========  ========

The partition is 1.7 times its estimate and the top 2.5 times. The split
of the partition by unit in run ``release-1.5`` is listed below, per instance, against the unit
estimates of section 1.2. Wrappers and glue count toward the unit that
contains them.

=========================  =====================  =========  ========  ===========
Unit                       Module                 Instances  Estimate  Synthesis
=========================  =====================  =========  ========  ===========
Receive register           ``rtmr_lane_rx``       4          400       187
Block lock                 ``rtmr_block_lock``    4          1,200     927
Ordered-set detect         ``rtmr_os_detect``     4          500       284
Packer and EB write port   ``rtmr_eb_write``      4          none      577
EB read                    ``rtmr_eb_read``       4          600       2,567
Realignment buffer         ``rtmr_tx_realign``    4          1,300     1,841
PRBS generator             ``rtmr_prbs_gen``      4          700       317
PRBS checker               ``rtmr_prbs_check``    4          none      829
Transmit select            ``rtmr_lane_tx``       4          300       506
Lane glue and resets       ``rtmr_lane``          4          none      212
Transmit cadence           ``rtmr_cadence``       2          none      164
Lane alignment             ``rtmr_lane_align``    2          300       780
Link training relay        ``rtmr_link_train``    1          1,500     2,073
Top link endpoint          ``rtmr_top_link``      1          1,300     1,622
Ring node                  ``rtmr_ring_node``     1          none      1
Partition registers        ``rtmr_port_regs``     1          none      1,696
Ring hop and handshake     ``rtmr_ring_hop``      1          none      1,396
Port glue                  ``rtmr_port``          1          none      18
=========================  =====================  =========  ========  ===========

A lane comes to 8,247 cells against 5,000 estimated. The excess lies in
the read side, which counts the partner's delay, checks the rate of the
locked stream and cuts the stream at any dibit position, in the RAB, and
in the PRBS checker, which compares 20 bits per cycle against all three
patterns. The units that serve the whole port
come to 8,694 cells against 3,400 estimated, mostly in the link endpoint's
receive FIFO, the partition registers and the ring hop with its
handshake. Block lock and ordered-set detect stay below their estimates.
Placement, the clock tree and repair add about 4,000 cells, which are
buffers, clock buffers and hold buffers.

The split of the top is listed below in the same way.

=========================  =====================  =========  ========  ===========
Unit                       Module                 Instances  Estimate  Synthesis
=========================  =====================  =========  ========  ===========
Sideband engine            ``rtmr_sideband``      4          2,000     4,548
Register space             ``rtmr_regspace``      1          1,200     511
Event log                  ``rtmr_event_log``     1          1,500     7,403
Ring entry node            ``rtmr_ring_entry``    1          800       1,401
Top registers              ``rtmr_top_regs``      1          none      920
Link endpoint              ``rtmr_top_link``      4          400       1,532
Reset and clock control    ``rtmr_top``           1          300       36
=========================  =====================  =========  ========  ===========

The sideband engines and the event log hold most of the excess. Each engine
carries two UARTs, two framers and four CRC units, and the event log merges
eight event queues into one SRAM write port. Each link endpoint holds the
same receive FIFO as the partition's.


3. Clocks, Resets and Modes
===========================

3.1 Clocks
----------

The clocks are listed below. All of them are mutually asynchronous in
functional mode, and every SDC clock is named after its source port.

==============  ===================================  ==========  ==========================================
Clock           Source                               SDC period  Logic
==============  ===================================  ==========  ==========================================
``core_clk``    PLL, entering at the keep-out's      0.9411 ns   EB read sides, realignment, transmit,
                north side                                       lane alignment, link training, link
                                                                 endpoints, ring nodes' register side,
                                                                 every top unit
``*_rx_clk``    PHY recovered clock of the lane      0.9697 ns   one lane's receive register, block lock,
                (``h0_rx_clk`` in the partition,                 ordered-set detect, packer and EB write
                ``p<N>_h0_rx_clk`` at the top)                   port
``ring_clk``    board controller, at the column's    8.0 ns      ring byte path of every ring node
                north edge
==============  ===================================  ==========  ==========================================

A receive clock runs at the lane's word rate (section 2.1). The SDC
constrains it at the fastest rate, 1.03125 GHz, which covers the others.

3.2 Modes and corners
---------------------

The design has two modes. In ``func`` the clocks are as above. In ``shift``,
``scan_en`` is 1 and every clock port is driven by the tester at 10 ns. The
setup uncertainty is 3% of each period and the hold uncertainty 8 ps, with 5%
OCV early and late. Timing is signed off at SS (0.63 V, 100 C) for setup and
hold and at FF for hold, as the product requirements, section 3, set out.

3.3 Reset structure
-------------------

Each clock domain has its own active-low reset pin: ``core_rst_n``,
``ring_rst_n`` and one ``*_rx_rst_n`` per receive lane. A pin is asserted
asynchronously and reaches its logic through ``rtmr_reset_sync``, which has
two flip-flops with an asynchronous clear followed by one plain flip-flop.
The output asserts at the first clock edge after the pin falls and releases
at the third edge after the pin rises. Logic flip-flops use a synchronous
reset from that output, because no ASAP7 scan flip-flop has an asynchronous
reset. At the top, flip-flops that hold only data (sideband frame fields,
queue entries) have no reset, and every control flip-flop has one. The
output flip-flop has no clear, so that a reset copied into a
running domain asserts on a clock edge. An asynchronous assertion there could
clear two flip-flops of one handshake in different cycles and start a false
access.

Every clock that a reset reaches must keep running while the reset is
asserted. Clock gates are held open during reset (section 15).

A reset that guards a crossing is the AND of the two pins, fed to a reset
synchronizer in each domain, so both ends of the crossing are held while
either pin is low and restart together. The synchronizer inputs are listed
below.

+----------------------------------------------+------------------------------+------------------------+
| Logic                                        | Synchronizer input           | Clock                  |
+==============================================+==============================+========================+
| Lane write side: receive register, block     | ``rx_rst_n & core_rst_n``    | the lane's receive     |
| lock, ordered-set detect, packer and EB      |                              | clock                  |
| write port                                   |                              |                        |
+----------------------------------------------+------------------------------+------------------------+
| Lane core side: EB read, realignment, PRBS   | ``rx_rst_n & core_rst_n``    | ``core_clk``           |
| and transmit                                 |                              |                        |
+----------------------------------------------+------------------------------+------------------------+
| Other core logic: link training, lane        | ``core_rst_n``               | ``core_clk``           |
| alignment, cadences, link endpoints, ring    |                              |                        |
| node registers and every top unit            |                              |                        |
+----------------------------------------------+------------------------------+------------------------+
| Ring node handshake, ring side               | ``ring_rst_n & core_rst_n``  | ``ring_clk``           |
+----------------------------------------------+------------------------------+------------------------+
| Ring node handshake, core side               | ``ring_rst_n & core_rst_n``  | ``core_clk``           |
+----------------------------------------------+------------------------------+------------------------+
| Ring node byte path                          | ``ring_rst_n``               | ``ring_clk``           |
+----------------------------------------------+------------------------------+------------------------+

3.4 A reset alone
-----------------

The effect of each reset asserted alone is listed below.

+----------------+----------------------------------------------+----------------------------------------------+
| Reset          | Restarts                                     | Keeps running                                |
+================+==============================================+==============================================+
| ``*_rx_rst_n`` | The lane's EB at both ends, block lock,      | Other lanes, the ring and the registers.     |
|                | ordered-set detect, read side and RAB. The   | Link training returns to TRAINING on the     |
|                | lane's status reads unlocked.                | lock loss (section 8), so the lane's         |
|                |                                              | transmit port sends SLOS while the lane      |
|                |                                              | reads unlocked, IDLE blocks from its lock    |
|                |                                              | until its read starts, and then forwarded    |
|                |                                              | data. The direction's lane alignment         |
|                |                                              | continues on the other lane alone (section   |
|                |                                              | 7.3), and the lane restarts at the other     |
|                |                                              | lane's delay (section 5.9).                  |
+----------------+----------------------------------------------+----------------------------------------------+
| ``core_rst_n`` | Everything on ``core_clk``: link training    | The ring byte path, which forwards frames. A |
|                | (to DISABLED), every EB at both ends, link   | frame addressed to a node whose core side is |
|                | endpoints, ring node handshakes and          | in reset is answered ``RING_ERR_RESET``.     |
|                | registers, and at the top the sideband       |                                              |
|                | engines, the register-space arbiter, the     |                                              |
|                | event log's pointers and the timestamp.      |                                              |
+----------------+----------------------------------------------+----------------------------------------------+
| ``ring_rst_n`` | The ring byte path and both ends of every    | The core registers and all lane traffic. No  |
|                | ring handshake. A frame in flight is lost.   | register access is replayed or invented.     |
+----------------+----------------------------------------------+----------------------------------------------+

The contents of the two top SRAMs and the EB SRAMs are not cleared by any
reset. After ``core_rst_n`` the event log starts again at entry 0, and the
register space keeps its words.

3.5 Minimum reset lengths
-------------------------

A reset synchronizer asserts its output within two edges of its clock after
the pin falls. When a reset reaches several domains, the slowest of them must
be in reset before the fastest leaves it, or the fast side would see the slow
side's handshake running against its own cleared state (the false access of
section 3.3). That takes two cycles of the slowest clock. The minimum lengths
are set at four times that for the core and ring resets, and at eight times
for the lane reset, whose two domains run at about the same rate. They are
listed below.

================  ================================  ===========================  ===============
Reset             Clocks it must clear              Minimum length               At the slowest
                                                                                 clock
================  ================================  ===========================  ===============
``core_rst_n``    ``core_clk``, ``ring_clk``,       8 ``ring_clk`` cycles        64 ns
                  every receive clock
``ring_rst_n``    ``ring_clk``, ``core_clk``        8 ``ring_clk`` cycles        64 ns
``*_rx_rst_n``    the lane's receive clock,         16 cycles of the receive     15.5 ns at
                  ``core_clk``                      clock and 16 of              20.625 Gb/s,
                                                    ``core_clk``                 16.0 ns at 20.0,
                                                                                 31.0 ns at
                                                                                 10.3125, 32.0 ns
                                                                                 at 10.0
================  ================================  ===========================  ===============

A 64 ns core reset is 68 ``core_clk`` cycles and at least 32 cycles of any
receive clock, so it also clears both ends of every EB.

3.6 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset. The values
held at the ports are listed below.

==========================================  ==============================  =========================================
Port                                        Reset that holds it             Value or behaviour
==========================================  ==============================  =========================================
``*_rx_data``, ``*_rx_valid``               lane write-side reset           ignored
``*_tx_data``, ``*_tx_valid``               ``core_rst_n``                  ``tx_valid`` 0
``link_up_valid`` (partition)               ``core_rst_n``                  0
``link_dn_ready`` (partition)               ``core_rst_n``                  0
``link_dn_valid``, ``link_up_ready`` (top)  ``core_rst_n``                  0
``ring_in_*``                               ring byte-path reset            bytes dropped
``ring_out_valid``                          ring byte-path reset            0
``p<N>_sbh_rx``, ``p<N>_sbd_rx``            ``core_rst_n``                  ignored
``p<N>_sbh_tx``, ``p<N>_sbd_tx``            ``core_rst_n``                  1 (line idle)
==========================================  ==============================  =========================================


4. Line Coding and Ordered Sets
===============================

Bit 0 of ``rx_data`` and ``tx_data`` is the first bit in time, and a 20-bit
word is called a symbol. A 64b/66b block is a 2-bit header H, H[0] first,
followed by a 64-bit payload P, P[0] first. A 128b/132b block has a 4-bit
header and a 128-bit payload. The header values are listed below. Any other
header is invalid.

==============  ============================  ==================================
Block           64b/66b header                128b/132b header
==============  ============================  ==================================
data            ``2'b10`` (sent 0 then 1)     ``4'b1100`` (sent 0, 0, 1, 1)
control         ``2'b01``                     ``4'b0011``
==============  ============================  ==================================

A control block's type is P[7:0]. The types are listed below, and every
payload bit that the table does not name is 0.

=========  ===========  ================================================================
Block      P[7:0]       Other payload
=========  ===========  ================================================================
SKIP       ``8'hE1``    P[15:8] = C, the SKIP count of its ordered set as the origin
                        sent it, the same in every block of the set
SLOS       ``8'h2D``    none
TS1        ``8'h4B``    P[15:8] lane number
TS2        ``8'h78``    P[15:8] lane number
IDLE       ``8'h87``    none
=========  ===========  ================================================================

A SKIP ordered set is a run of consecutive SKIP blocks, and its length is the
number of blocks. The shortest set, and the smallest C, is 2
(``SKIP_MIN_COUNT``). The retimer removes the first block of a set or inserts
a generated SKIP block directly after it. It never rewrites C, and a
generated block carries C = 0.

Block lock tests one block-start hypothesis among all bit offsets. Lock is
reached after 64 consecutive valid headers (``LOCK_GOOD_HEADERS``). While
locked, 16 invalid headers within a window of 64 blocks
(``UNLOCK_BAD_HEADERS``, ``UNLOCK_WINDOW``) drop lock, and the count starts
again with every window. While unlocked, each invalid header slips the
hypothesis by one bit. The framing follows the rate that link training
selects (section 8) and reaches the receive side through a two-stage
synchronizer. Every rate change drops lock, also one that keeps the
framing (section 5.4).


5. Lane Datapath
================

5.1 Receive side
----------------

In the receive domain ``rtmr_lane_rx`` registers ``rx_data`` and
``rx_valid``, ``rtmr_block_lock`` finds the block boundaries and
``rtmr_os_detect`` classifies each control block and reads C from SKIP
blocks. The packer ``rtmr_eb_write`` joins consecutive valid symbols into EB
words. Every valid symbol is written, locked or not, because PRBS compliance
data has no blocks.

While locked, the receive side delays the stream by one bit when the block
start lies at an odd bit offset. Every block start in the written stream then
lies at an even offset of the 40-bit word, which lets six tag bits name it.
The one-bit slip happens once, when lock is reached, because block starts
keep their parity while locked. A word is tagged unlocked unless both of its
symbols were received locked.

Block lock passes a symbol on only when the next valid one arrives, and the
packer writes a word once both of its symbols are in, so during a gap in
``rx_valid`` up to 41 received bits, the slipped bit among them, wait behind
the written stream.

The EB word is laid out as shown below.

=======  ===========  =========================================
Bits     Field        Content
=======  ===========  =========================================
45:40    tag          word tag (section 5.2)
39:20    sym1         second symbol in time
19:0     sym0         first symbol in time
=======  ===========  =========================================

5.2 Tags
--------

The tag tells the read side where a SKIP ordered set starts and whether the
lane is locked, so that the read side can step over or hold at a SKIP block
without decoding. The codes are listed below. No other code is written.

=========  =====================  ==============================================================
Code       Name                   Meaning
=========  =====================  ==============================================================
0 to 19    ``TAG_OS_BASE+k``      locked, and the first SKIP block of a SKIP ordered set starts
                                  at bit 2k of this word
20 to 39   ``TAG_OS_MIN_BASE+k``  reserved and never written. The read side takes them as
                                  ``TAG_LOCKED``.
62         ``TAG_LOCKED``         locked, no ordered-set start in this word
63         ``TAG_UNLOCKED``       not locked, or locked for only part of the word
=========  =====================  ==============================================================

5.3 Elastic buffer
------------------

The EB is 32 words deep with the write port on the lane's receive clock and
the read port on ``core_clk``, behind the wrapper ``rtmr_eb_ram``. The read
pointer is a 6-bit word count, five address bits and a wrap bit. The write
pointer is a 7-bit symbol count, the word count followed by one bit that is
set from the cycle after the packer takes the first symbol of a word until
that word is written. It steps by one symbol, its upper six bits are the Gray
code of the word count, and the read side uses it to compare the two lanes
of a direction to the symbol (section 5.9). Both pointers cross as Gray codes
through ``rtmr_sync``. The write side drops a word
when the buffer is full and toggles a flag that crosses to ``core_clk``,
where it raises EV_OVERFLOW and sets the sticky overflow bit of
``LANE_STATUS``. Training-set and SLOS
detections cross as toggles, C crosses as held data qualified by its toggle,
and lock crosses as a level through ``rtmr_sync``. The write side ignores
``rx_valid`` until both of its reset inputs are released, and both pointers
restart at zero together.

The fill is the number of symbols written minus the number read, as the
read side sees it, registered and from 0 to 64. It feeds lane alignment and
the ``LANE_STATUS`` register.

5.4 Read side
-------------

``rtmr_eb_read`` works in dibits (2-bit units), because every block start
lies at an even bit offset and every adjustment moves the stream by a whole
block (33 or 66 dibits). It starts after reset, at a link enable, after
compliance mode, after an underrun or after a rate change, provided that
the link is enabled and not in compliance mode, the lane is locked at the
current rate and its write pointer has reached the lane's lock point.
While the partner lane of its direction does not forward, it starts when its
fill reaches EB_START and its read lies at or after the lock point. While
the partner forwards, it starts at the partner's delay (section 5.9). It
then cuts the stream into chunks. A chunk is a run of dibits from one EB
word, up to 20, or from a generated SKIP block, so a read uses both symbols
of a word.

No symbol written before block lock is read after a start. The lock point is
the write pointer of the last cycle in which the read side saw the lane
unlocked, plus 8 EB words, where a lane that the rate check below does not
count as locked at the current rate counts as unlocked. Lock crosses to
``core_clk`` through two flip-flops and the write pointer through four
stages, and up to three words that the packer holds at lock can still
be written without lock. Words written before lock therefore lie at most
five words past that pointer, and none lies at or after the lock point. The
lock point is held as a 6-bit word address with two flags. It is reached
when the write pointer equals it, and old when the write pointer is 32 words
past it. Both flags are cleared while the lane is unlocked. Once the lock
point is reached, every buffered word lies less than 32 words either side of
it, so the sign of a 6-bit difference tells on which side a pointer lies.
Once it is old, every buffered word was written after lock, and no pointer
is compared.

A rate change is a change of the rate that link training selects (section
8). It reaches block lock and the lock comes back through two synchronizers
each, so the read side still sees the old rate's lock for up to about 7
core cycles at the 20 Gb/s rates and 11 at the 10 Gb/s rates. Each rate
change therefore toggles a rate epoch bit, which crosses to the receive side
beside the framing. Block lock compares it with the value it last took, and
in the cycle in which it takes a new value it drops lock and starts its
count of valid headers again. It returns the epoch to ``core_clk`` beside
the lock, through a synchronizer of its own. From the change until one cycle
after the returned epoch equals the sent one, the lane counts as unlocked on
the read side. Both reads of the direction are stopped by the change and
stay stopped, the lock point is cleared, and a stopped read follows the
rules below for an unlocked lane. The two returned bits can differ by one
cycle, so the lock seen after that cycle was found after the change, and
every word written before the change lies before the new lock point. Two
changes close enough that block lock sees neither leave the epoch and the
lock as they were, and the read side waits for the epoch and then for the
rate check below.

A lock found after the change need not be a lock at the new rate. At a
change that keeps the framing, a link partner that still sends the old
rate can be locked to, because its headers are valid in the new framing
too. A 64b/66b stream of control blocks alone (training sets and IDLE) also
shows valid 128b/132b headers at one offset, so even a change between the
framings does not settle it. The read side therefore also compares the
locked stream with the selected rate. It counts the symbols written in
windows of 1,088 core cycles at the 20 Gb/s rates and 2,176 at the 10 Gb/s
rates, whole cadence periods of every rate (section 2.1). In one window the
cadence reads 1,056 symbols at rates 0 and 2 and 1,024 at rates 1 and 3, so
the counts of any two rates lie at least 32 symbols apart. A window that
wrote within 16 symbols of the selected rate's count matches.

The first window starts when the lane is locked and the link is enabled,
out of compliance mode and with no rate change pending. Every lock, rate
change, LINK_ENABLE and exit from compliance mode starts it again with no
match, so a match found before the command never counts. Windows then
follow one another, and each is judged. The lane counts as locked at the
current rate from the end of a matching window to the end of the next
window that does not match. A window that does not match never stops a
running read, but the lane is then not steady for its partner (section
5.9) until a window matches again. Lane alignment, link training,
``EV_LOCK`` and the locked bit of ``LANE_STATUS`` use block lock alone.

The count can be one symbol off at each end of a window, a clock offset
moves it in proportion, and each cycle in which ``rx_valid`` is 0 lowers it
by one. With up to two such cycles in a window, every rate is matched and
every other rate refused for offsets up to 11,000 ppm. Longer gaps are
left out of the window. Every rate writes a symbol in at least one of any
four core cycles, so six core cycles in a row without one are taken as an
``rx_valid`` gap. The window stands still from the sixth such cycle until
the next symbol is written, and gives back the cycles before it that a
symbol would not have filled, five at the 20 Gb/s rates and four at the 10
Gb/s rates. A window ends only in a cycle that writes a symbol, so it never
ends inside a gap, and it lasts longer by the gaps that it leaves out. A gap
that is left out moves the count by less than one symbol. Gaps of up to
about five receive cycles at the 20 Gb/s rates and two at the 10 Gb/s rates
can be too short to be left out, and then lower the count by one per
missing symbol. A window that leaves out more than 16 gaps is not judged,
and the lane keeps the match, or the lack of one, that it had, so a heavily
gapped stream never becomes a match.

A start after a lock or a LINK_ENABLE therefore waits for one window at
least, 1,088 core cycles (1.02 us) at the 20 Gb/s rates and 2,176
(2.05 us) at the 10 Gb/s rates. A partner that reaches the new rate later
is matched by the end of the second window after its change, or, if its
change costs lock, by the end of the first whole window after the relock.
While the partner still sends another rate, both reads stay stopped and
follow the rules below for an unlocked lane, so no buffer fills. The lock
point is set at the end of the first matching window, so every word
written before it lies before the lock point. This holds at a rate change,
at LINK_ENABLE from DISABLED and after a core reset alike. A partner that
leaves the selected rate during a window, with lock kept, can still be
matched while the part of the window at the other rate moves the count by
less than 16 symbols. Between the two 10 Gb/s rates that is up to about
half the window, and between a 20 Gb/s and a 10 Gb/s rate of 64b/66b
about 3%.

A stopped read that waits for its partner's delay follows that place
whenever the place lies ahead of the read and at or behind the write
pointer, whether or not the count difference of section 5.9 has settled. A
stopped read follows the write pointer instead, as it does while the link is
DISABLED, in the three cases below.

* The partner does not forward, and the lane is unlocked with its fill at
  EB_START or more. An unlocked lane takes no part in SKIP adjustment, and
  its buffer would fill.
* The partner does not forward, and the lane is locked, until its write
  pointer has reached the lock point and while its read lies before it. A
  read that followed the partner's delay stands there when the partner
  stops, and it then moves to the write pointer.
* The partner forwards, and the lane's place at the partner's delay lies
  past its write pointer. The place then waits on the write pointer until
  the written data reach it.

A stopped read therefore never moves back and never passes the write
pointer. The retire pointer steps one word per cycle toward it from any
distance up to a full buffer of 32 words, so a read that moves to the write
pointer of a full buffer, or far ahead to its partner's place, frees the
buffer within 32 cycles. An unlocked lane never holds more than EB_START
symbols while its partner does not forward, and its fill falls to zero
whenever it reaches EB_START, so a locked partner that defers its own start
(section 5.9) is held only for a few cycles at a time. The one-bit slip of
block lock (section 5.1) lies before the first symbol read after a start,
and a SKIP ordered set that was received before lock is never passed.

The scheduler keeps no fixed reserve in the RAB. It keeps the RAB as full as
the latency bound allows, and that fill covers the hole that a removal
leaves. A chunk issued in cycle A is appended in cycle A+2, and each of its
dibits must leave by cycle A+6. With N active slots in cycles A+2 to A+6,
every dibit meets the bound if the queue in cycle A+2 holds fewer than
10·N dibits. The scheduler keeps this cap in a register, computed one cycle
ahead from the cadence lookahead, as 10·N less the dibits already queued for
cycle A+2. A read is issued in every cycle in which the cap is positive and
a word is available, in or outside the cadence. A chunk never exceeds the
cap, the room left in its word or the room up to a pending insertion point.

A SKIP ordered-set start is found from the tag in the align stage of the
first read that reaches it. The read side then reports it to lane alignment
(``os_pass``, two cycles after that read was issued and before any bit of
the set is sent) with the action armed for it, and applies that action:

* Removal: the detecting chunk is cut at the set start, the read issued in
  the next cycle is dropped, and the next read lands on the end of the
  removed block, at most four words ahead. The removal waits while fewer
  than 12 symbols were buffered two cycles earlier, so that the landing word
  has been written.
* Insertion: the dropped read is made again, reading stops at the end of the
  first SKIP block, the generated block (C = 0) is issued in chunks of up to
  20 dibits under the same cap, and reading then continues.

In the first four cycles after the lane's read starts or restarts the RAB
is not yet at its cap, so a set found then is reported with action NONE and
an armed action waits for the next set. An action armed before the read
stops (link disabled, underrun, rate change) is dropped while the read is
stopped, because it was decided from fills that no longer hold.

Outside the drift rule of section 2.2, beyond the pairing allowance of
section 7.1 or on a lane that loses lock while it forwards, a buffer can
still run empty or full. An active slot that finds fewer than 10 dibits in
the RAB and the arriving chunk is an underrun. The slot sends the first word
of a generated IDLE block, the bits left in the RAB are dropped, and the
lane raises EV_UNDERRUN and sets its sticky underrun flag. The read stops,
its armed action and its minimum flag (section 7.5) are cleared, and the
partner decides alone until the lanes are paired again. The stopped read
follows its partner's delay or the write pointer as stated above. It
restarts at the partner's delay or, with the partner stopped, once the lane
is locked and its fill reaches EB_START. With the partner stopped and the
lock point old, the read stays where it stopped, so the stream resumes with
the words written after the underrun. When ``rx_valid`` stays 0 for a while,
the symbol counts lack the symbols that the PHY did not deliver. What the
lane sends in their place is free, and the stream after them keeps the
partner's delay. The rate check leaves the gap out of its window, so the
lane stays locked at the current rate through a gap of any length, and the
read restarts before any window has judged what follows the gap. A partner
that comes back from a gap at another rate of the framing, with lock kept,
is therefore forwarded, like one that leaves the selected rate while the
read runs. An overflow
drops whole words at the write side (section 5.3). The read keeps running,
so the transmitted stream lacks the dropped words, and a SKIP ordered set
among them is never passed. While the link is DISABLED the read pointer
follows the write pointer, which keeps the EB empty.

In compliance mode the reads are decoupled from the cadence. A word is read
whenever one has been written and the previous one has been taken, and the
PRBS checker takes its two symbols in the two following cycles, 20 bits per
cycle against at most 19.4 arriving. Clock offset can therefore never
overflow the buffer while PRBS data, which carries no SKIP ordered sets, is
checked.

The buffer can be full when compliance mode is entered, because the write
side drops words when a long spell without SKIP ordered sets, such as
training, lets the clock offset fill it. For the first 48 core cycles of
compliance mode the read pointer therefore follows the write pointer, as
it does while the link is DISABLED, and no word goes to the checker. The
write side sees room again within about 12 of these cycles, because the
retire pointer moves from the first cycle and reaches it through three
receive-clock stages. The first word that the checker takes is therefore
written after the last dropped one. The 48-cycle wait starts again at
every entry into compliance mode and at the release of the lane's reset.

5.5 Realignment buffer
----------------------

``rtmr_tx_realign`` is a dibit queue of TX_REALIGN_DEPTH x 10 dibits. An
align stage shifts each chunk to the queue's current length, or forms the
dibits of a generated SKIP block, of which only the header and the type
byte are non-zero. The first ten dibits of the queue and the arriving chunk
together feed the output register, so a dibit can leave in the cycle in
which it is appended. Every active cadence slot pops ten dibits. A dibit at
position p of the joined queue leaves in the slot numbered p/10, rounded
down, counted from its append. The cap keeps the RAB from overflowing.

5.6 Transmit select
-------------------

``rtmr_lane_tx`` selects the source of each transmit word from link training
and registers it into ``tx_data`` and ``tx_valid``. The sources are listed
below.

===============  ==================================================================
Source           Transmit words
===============  ==================================================================
``SRC_IDLE``     generated IDLE blocks
``SRC_SLOS``     generated SLOS blocks
``SRC_FORWARD``  RAB output, or generated IDLE blocks while the EB read has not started
``SRC_PRBS``     PRBS generator (section 14)
===============  ==================================================================

A generated block stream starts at a block boundary when its source is
selected and is continuous. After LINK_DISABLE, LINK_ENABLE or a rate
change, a generated stream of the same kind may resume at any point of its
block, for example a locked lane's IDLE stream after a re-enable or the SLOS
stream of a new framing. A forwarding lane sends IDLE blocks until the
first chunk reaches the RAB, and the forwarded stream then begins, at a slot
boundary, with the first symbol read. That symbol was received after block
lock (section 5.4), so the one-bit slip of section 5.1 is not forwarded at a
start. A lane that loses lock while it forwards and locks again forwards the
slip once, as one added bit. While the link is not DISABLED, ``tx_data``
loads at the end of every active cadence slot and ``tx_valid`` is 1 in the
following cycle. ``tx_data`` loads at no other time, so it holds its value
while ``tx_valid`` is 0, also through a core reset. It has no reset and is
unknown after power-up until the first word is sent. The output register
runs on the core reset alone, so it keeps sending in its slots through a
lane reset, and ``tx_valid`` falls within two cycles after the
core reset asserts.

5.7 Latency budget
------------------

Every forwarded bit is registered into ``tx_data`` at most 7 core cycles
after its EB read, counting from the cycle in which the read address is
presented to the cycle at whose end ``tx_data`` loads the bit, both included
(``MAX_LATENCY``). This holds at every lane rate, at both framings, with
insertions and removals, and at every depth from 4 to 16. The stages of one
dibit are listed below.

======  =======  ==============================================================
Cycle   Stage    Work
======  =======  ==============================================================
1       issue    ``rtmr_eb_read`` picks the word and the dibit range and drives
                 the RAM's read address, which the RAM registers at the end of
                 the cycle
2       align    the RAM data arrive about 220 ps after the edge and are
                 shifted by the start dibit, the tag is decoded, a SKIP
                 ordered-set start is reported, and a chunk is cut for a
                 removal
3       append   the chunk joins the RAB, and in an active slot the first 20
                 bits of the RAB and the chunk load into ``tx_data``
4 to 7  wait     each active slot pops ten dibits
======  =======  ==============================================================

The shortest latency is 3 cycles. The four remaining cycles absorb the
cycle outside the cadence, the bit phase left by an adjustment, the second
symbol of an EB word and the dibits queued ahead, which the cap of section
5.4 bounds. Because the scheduler keeps the RAB at its cap, most dibits
leave after 6 or 7 cycles.

5.8 Worst case per bit
----------------------

The worst cases below come from a unit testbench of one lane at 20.0 Gb/s
(16 of 17 slots) with 128b/132b framing. Depth 4 and depth 16 give the same
trace cycle by cycle, because the RAB never holds more than 40 dibits after
a pop (section 2.3).

The first table follows the removal of one 132-bit block. In cycle D the
align stage of the detecting read, which took dibits 0 to 9 of word 42,
finds the set start at dibit 1.

=====  ===================================  =========================  =============  =============
Cycle  Issue                                Align                      RAB after pop  Oldest dibit
                                                                                      leaves after
=====  ===================================  =========================  =============  =============
D      10 dibits, rest of word 42           cut to 1 dibit             40, no slot    none
D+1    13 dibits of word 45 from dibit 7    read of cycle D dropped    31             7 cycles
D+2    20 dibits of word 46                 13                         21             7 cycles
D+3    16 dibits of word 47                 20                         24             7 cycles
D+5    16 dibits of word 48                 4                          40             7 cycles, then
                                                                                      5 for the
                                                                                      first dibits
                                                                                      past the block
=====  ===================================  =========================  =============  =============

The last dibits before the removed block leave 7 cycles after their read,
which is the bound. The first dibits after it are read in cycle D+1 and
leave after 5 cycles. Two slots are served from the RAB alone, which falls
from 40 to 21 dibits.

The second table follows an insertion after the first SKIP block of a set.
Cycle D finds the set start at dibit 15 of word 9, so the insertion point
lies 66 dibits later, at dibit 1 of word 13.

==============  ================================  =================  ===========  =============
Cycle           Issue                             Align              RAB after    Oldest dibit
                                                                     pop          leaves after
==============  ================================  =================  ===========  =============
D               12 dibits of word 10              8                  40           7 cycles
D+1             word 10 again from dibit 0,       read of cycle D    38           7 cycles
                10 dibits                         dropped
D+2 to D+6      rest of word 10, words 11 and     1 to 20 each       28 to 40     6 to 7 cycles
                12, dibit 0 of word 13
D+7 to D+13     66 generated dibits in chunks     0 to 20 each       29 to 40     6 to 7 cycles
                of 20, 11, 0, 10, 10, 10 and 5
==============  ================================  =================  ===========  =============

No dibit of the insertion exceeds 7 cycles, and the generated block is held
to the same cap as read data.

At the 10 Gb/s cadences a slot falls at most in every other cycle, so the
cap allows 20 to 30 dibits and the RAB holds at most 20 after a pop. The
least margin left after a removal in runs of 100,000 cycles was 0 dibits at
8 of 17 and 1 dibit at 33 of 68. It reaches zero when the set start is the
first dibit of the detecting chunk and little of the landing word remains,
and it never goes below zero because the RAB stands at its cap when the
detecting read is issued. After an insertion the least margin was 1 dibit
at 8 of 17 and 11 dibits at 33 of 34. The latencies seen in one such run at
each rate, with an adjustment at nearly every set, are listed below in
dibits.

=========  ========  ========  ========  ========  ========
Cadence    3 cycles  4         5         6         7
=========  ========  ========  ========  ========  ========
33 of 34   138       3,632     21,516    252,017   692,897
16 of 17   10        1,014     10,592    201,580   727,584
33 of 68   114       1,172     4,765     119,777   359,062
8 of 17    87        1,369     4,773     116,872   347,089
=========  ========  ========  ========  ========  ========

5.9 Start beside a forwarding partner
-------------------------------------

Both lanes of a direction carry streams from one transmitter, so a block
leaves both transmit ports with the skew that it had at the receive pins when
both lanes hold the same number of received but unsent bits. A lane that
starts while its partner forwards therefore sets its read so that its first
transmitted dibit gives it the partner's delay.

Every forwarding lane keeps its head, the stream position of the next dibit
that its RAB will send, as a symbol count and a dibit within the symbol (0
to 9). Each pop moves the head by one symbol. An adjustment moves it by one
block, 3 symbols and 3 dibits at 64b/66b or 6 symbols and 6 dibits at
128b/132b. The lane that waits computes its target from the partner's head
and from the two write symbol counts of section 5.3, read in the same core
cycle:

    target = partner's head + own symbol count - partner's symbol count

in symbols, with the partner's dibit within the symbol. Counting in symbols
and dibits needs no division by 20. The computation takes two register
stages, so the partner publishes its head advanced by the slots of the
following five cycles, which the cadence lookahead shows. The waiting lane
starts two cycles after the sample and issues its first read in the next
cycle. That chunk is appended two cycles later and leaves in the first slot
after it, the slot in which the partner sends the predicted head. The lane
starts only when all of the conditions below hold.

=========================  ==================================================
Condition                  Reason
=========================  ==================================================
The lane is locked         An unlocked lane takes no part in lane alignment,
                           and its partner would adjust alone. Lock counts
                           only at the current rate (section 5.4).
The partner is steady      Its read runs, its RAB is primed, no action is
                           armed, and no SKIP ordered set or adjustment has
                           passed it for 15 cycles. Its head then moves only
                           by pops until the first slot of the new lane. It
                           is also locked at the current rate, and 40 EB
                           words have been written since its last drop
                           (below).
No recent drop             40 EB words have been written since the lane's
                           last drop (below).
Settled difference         Each of the last four samples of the count
                           difference equalled the held one or showed lane 1
                           one symbol later (see below).
The target is written      It lies at or after the parked read and at least
                           two words before the write pointer.
The target follows lock    It lies at or after the lane's lock point, so no
                           word written before lock is sent (section 5.4).
The first chunk is whole   The target lies in the first half of its EB word
                           or at its middle, so that the first chunk holds at
                           least 10 dibits and fills the first slot.
=========================  ==================================================

A word that the write side drops at a full buffer (section 5.3) is missing
from the lane's symbol count but not from the stream, so a count difference
that spans a drop is short by the dropped symbols. Each lane counts the EB
words written since the overflow toggle last reached ``core_clk``, and it
counts as having no drop once 40 words have been written. The write pointer
reaches ``core_clk`` at most two words after the toggle, and the buffer
holds at most 32 words, so the retire pointer then lies at least 6 words
past the drop. The head trails the retire pointer by at most about 4 words
(the RAB, the chunks in flight and the word being read), so it lies at
least 2 words past the drop, and every target at or after the parked read
lies past it too. A lane that waits
beside a partner whose buffer overflows, or whose own buffer overflows
while it waits, therefore starts only once both counts are whole again.

While it waits, the parked read follows the word of the target, settled or
not, so the write side sees room while the partner's delay is below about
50 symbols. After a link
enable, a rate change or a core reset both lanes of a direction start
together. Lane 0 (or 2) then starts at EB_START, and lane 1 (or 3) defers
its own start while its partner's fill has reached EB_START and then starts
at the partner's delay. The same rule serves a lane restarted alone by its
receive reset, an underrun or a late lock.

The transmitted skew is

    output skew = 20 · n + e1 - e0 bits

where n is the number of receive cycles between the arrival of one block on
the two lanes, and e0 and e1 are the bit offsets of that block in the
received symbols of each lane, each rounded up to an even bit. The terms by
which this differs from the skew at the receive pins are listed below.

=============================  =====================  ==========================================
Source                         Added skew             Cause
=============================  =====================  ==========================================
Phase φ between the two        -φ, below 20 bits      Both symbol counts are read on
receive clocks                                        ``core_clk``, and the phase lies within
                                                      one receive cycle, so no lane sees it
Block starts at odd offsets    +1 or -1 bit           The one-bit slip of section 5.1 delays
in one lane only                                      that lane, and the read side moves in
                                                      dibits
Symbols paired into EB words   0                      The symbol count carries the pairing
Bit offset within a symbol     0                      Heads and targets are kept in dibits
=============================  =====================  ==========================================

The core samples both write symbol counts at one edge of ``core_clk``. Let
φ be the time by which lane 1's receive clock follows lane 0's, from zero up
to one receive period T_rx. A sample taken less than φ after an edge of lane
0 sees lane 1 one symbol late. The waiting lane therefore holds the latest
difference, except that a sample that shows lane 1 one symbol later than the
held difference replaces it only when four such samples have come in a row.
The target is formed from the held difference.

n is exact, equal to the whole receive cycles of the input skew, while φ is
no longer than the shortest part of the receive cycle that holds four
consecutive core edges, because only four late samples in a row make the
held difference late. With T_c = 941.2 ps, consecutive core edges move
through the receive cycle as follows.

* At 20 Gb/s T_rx = T_c + s, so each edge falls s earlier in the receive
  cycle than the one before, and four consecutive edges span 3·s.
* At 10 Gb/s T_rx = 2·T_c + s. The edges t, t + T_c, t + 2·T_c and
  t + 3·T_c fall at t - s, t, t + T_c - s and t + T_c in the receive cycle.
  The gaps between them are s, T_c - s, s and T_c, so the four span
  T_rx - T_c. For φ from T_c to T_rx - T_c no four consecutive samples
  agree, and the right and the late difference often alternate from cycle
  to cycle.

The limits at the nominal rates are listed below. With a clock offset they
follow the actual receive period.

============  ==========  ========  ============  ===================
Rate          T_rx        s         Four edges    n exact for φ up to
                                    span
============  ==========  ========  ============  ===================
20.625 Gb/s   969.7 ps    28.5 ps   3·s           85.6 ps
20.0 Gb/s     1,000.0 ps  58.8 ps   3·s           176.5 ps
10.3125 Gb/s  1,939.4 ps  57.0 ps   T_rx - T_c    998.2 ps
10.0 Gb/s     2,000.0 ps  117.6 ps  T_rx - T_c    1,058.8 ps
============  ==========  ========  ============  ===================

With a larger φ the lane takes n or n + 1 and no other value, because the
held difference is never more than one symbol late. The added skew is then
-φ or 20 - φ bits plus the one-bit term, with φ in bits (20·φ/T_rx). The
value n + 1 becomes more frequent as φ approaches T_rx. φ is taken where
the write pointers enter their synchronizers, so in the silicon it includes
the difference between the two lanes' receive clock insertion delays.


6. SKIP Adjustment
==================

A lane adjusts only at the first SKIP block of a SKIP ordered set, and only
when lane alignment has armed an action for that set. The decision rule is
given in section 7. A removal steps the EB read over the set's first block.
An insertion adds a generated SKIP block with C = 0 directly after it.
Removal and insertion are in units of one block, 66 bits at 64b/66b and 132
bits at 128b/132b.

A removal armed for a set that carries the minimum count is withheld and
made at a later set (section 7.4). Each adjustment counts in the lane's
``SKIP_COUNT`` register, and the latest C received is shown in
``LANE_STATUS``.


7. Lane Alignment
=================

Both lanes of a direction must add or remove SKIP blocks at the same ordered
set, so that the retimer adds no lane-to-lane skew. ``rtmr_lane_align``, one
per direction, takes both lanes' registered fills and their ``os_pass``
reports and arms both lanes together. A lane counts as up while it is
locked, out of reset and its EB read is running.

7.1 Pairing
-----------

While both lanes are up and ``CONTROL`` bit 0 is 1, the unit is in paired
mode. The two lanes' passes of one SKIP ordered set are paired when they
happen within ``PAIR_WINDOW`` = 40 core cycles of each other. A pass starts
a window, and a pass of the other lane inside it completes the pair. A
window that expires, or a second pass of the same lane inside it, is an
unpaired pass. It drops the pairing and disarms both lanes, and the next two
passes within a window pair them again. The window is far shorter than the
spacing of sets (section 7.9), so a second pass of one lane inside it marks
a lost pair. Entering paired mode disarms both lanes too. The state shows
in ``LANE_STATUS`` bit 4 (paired).

The passes of one set lie apart by the receive skew, by one block that one
lane adjusted alone (fill matching or single-lane mode, section 7.3), by up
to one EB word, because a set is found in the read of the word that holds
its start, and by one cycle of start error. The lanes therefore stay paired
at any receive skew up to 30 ns less one block at the lane rate, the
pairing allowance. The largest separation at the allowance is listed below
for each rate.

=========================  ==========  =======  ==========  ===================
Rate                       Block       EB word  Allowance   Largest separation
=========================  ==========  =======  ==========  ===================
20.625 Gb/s, 64b/66b       3.2 ns      1.9 ns   26.8 ns     35 cycles
20.0 Gb/s, 128b/132b       6.6 ns      2.0 ns   23.4 ns     35 cycles
10.3125 Gb/s, 64b/66b      6.4 ns      3.9 ns   23.6 ns     37 cycles
10.0 Gb/s, 64b/66b         6.6 ns      4.0 ns   23.4 ns     38 cycles
=========================  ==========  =======  ==========  ===================

Passes more than 40 cycles plus one EB word apart never pair. A direction
whose receive skew puts them that far apart is unpaired and makes no
adjustment, so any clock offset ends in an overflow or an underrun. Between
the allowance and that limit either can happen.

7.2 Decision
------------

The decision is taken from the fills of the pair. Both read-side fills are
sampled in one core cycle at the first pass of the pair, before either lane
adjusts at that set. At its own pass each lane then moves its sample by the
block that it adds or removes there, 3 symbols at 64b/66b and 7 at
128b/132b. The two samples therefore hold both adjustments of the set at
any separation of the passes, although the later lane can still be issuing
its generated block when the pair is completed. In the cycle after the
second pass the unit decides for the next set:

* REMOVE if either fill is above EB_HIGH,
* INSERT if either fill is below EB_LOW,
* NONE otherwise.

REMOVE wins when both hold. The action is armed in both lanes in the same
cycle, and the align stage of either lane uses it from the third cycle after
the second pass.

The samples also hold every adjustment of the earlier sets. A lane issues
the last chunk of a generated block at most 16 cycles after its pass, and
its fill holds the whole block two cycles later. Both lanes therefore apply
each decision to the same next set, from fills that hold every earlier
adjustment, while the first pass of each set comes at least 18 cycles after
the second pass of the set before. Pairing needs more than ``PAIR_WINDOW``
cycles there in any case, so that no pass pairs with one of the next set
(section 7.1), and sets spaced as section 7.9 requires leave at least 60
cycles at the largest separation that pairs.

7.3 Single-lane mode and fill matching
--------------------------------------

While one lane is down, the other lane decides alone from its own fill at
each of its passes, so a dead neighbour can never make it overflow. The same
happens while ``CONTROL`` bit 0 is 0. When the fills of a pair (section 7.2)
are more than one SKIP block apart (4 symbols at 64b/66b, 7 at 128b/132b),
only one lane adjusts. The fuller lane removes, or, if a fill is below
EB_LOW, the emptier lane inserts. This repeats at every set until the fills
match within one block. A restarted lane starts at its partner's delay
(section 5.9), so fill matching does not act after a restart. It remains for
fills that part for another reason, such as a SKIP ordered set that only one
lane received. It works in whole blocks, so it bounds such a difference to
one block and does not restore the skew exactly.

A lane that has just started beside its partner shows a fill up to 5
symbols above its partner's while its RAB fills, for about 7 cycles at the
20 Gb/s rates and 2 at the 10 Gb/s rates. A pair whose first pass comes in
the first 15 cycles of paired mode therefore takes no part in fill matching.

A loss of block lock does not stop the lane's read. The unlocked lane
keeps its own delay and takes no part in lane alignment, its partner
decides alone, and its buffer can overflow and drop words. On relock it
pairs again at that delay without a restart, and fill matching then brings
the fills within one block. Zero added skew is promised only after a read
restart (a reset, an underrun or a rate change). After a rate change both
reads of the direction stay stopped until each lane is locked at the new
rate, which takes a lock found after the change and a window of written
symbols that matches the new rate (section 5.4), so neither read starts on
a partner that still sends the old rate, whatever the framing. The first
lane to start then starts at EB_START, and the other at its delay once 40
EB words have been written in each lane since its last drop (section 5.9).
The same holds at LINK_ENABLE while the partner sends another rate than the
selected one.

Because the fills of a pair hold the adjustments of both lanes, fill
matching never acts on a difference that an insertion or removal still in
progress is about to remove. After a set at which both lanes inserted, or
both removed, both lanes make the same adjustment at the next set, at every
receive skew up to the allowance of section 7.1. A lane that has started at
its partner's delay therefore keeps the output skew of section 5.9 at every
set while the lanes stay paired.

7.4 Minimum-count SKIP ordered sets
-----------------------------------

Some Thunderbolt 3 partners send SKIP ordered sets that already carry the
minimum count. A removal is not made at such a set. Lane alignment withholds
the armed removal before the first lane of the direction applies it, and the
removal is made at a later set. Insertion is unchanged. In paired mode both
lanes apply one decision to the same ordered set, so withholding adds no
lane-to-lane skew. A fill-matching removal that is withheld becomes an
insertion on the emptier lane. A removal is still made at a minimum-count
set when a fill has reached the deferral guard (section 7.8) or when the
count arrives too late (section 7.6). A lane that passes a minimum-count set
sets bit 24 of its ``LANE_STATUS`` (interface specification, section 6).

C is P[15:8] of a SKIP block (section 4). It lies in bits 10 to 17 of a
64b/66b block and in bits 12 to 19 of a 128b/132b block, so it is within the
first 20 bits of the block at both framings. The ordered-set decoder takes C
from the first SKIP block of each set, and C reaches ``core_clk`` as held
data qualified by the SKIP toggle (section 17).

A set is a minimum-count set when that C is at most ``SKIP_MIN_COUNT`` (2).
The rule rests on the count that the origin sent and never on the number of
blocks received, which differs from C once an upstream retimer has adjusted
the set. A set that an upstream retimer has shortened to two blocks
therefore still carries C = 3 and is not protected. A first block with C
below 2 is a generated block that an upstream removal left in front, or a
malformed count. Its set counts as a minimum-count set, because its length
cannot be told from its first block.

The count is not carried in the tag, and tag codes 20 to 39 stay reserved
(section 5.2). A tag mark reaches the read side of its own lane only, in the
cycle in which that lane reads the set. That is too late for the partner
lane (section 7.6), while the crossed C of both lanes is in ``core_clk``
tens of cycles before either lane reads the set. A tag code 20+k would also
need a subtraction on the align stage's path from the EB read data.

7.5 Withheld removal
--------------------

Each lane keeps a minimum flag on ``core_clk``. In the cycle after a new
count reaches ``core_clk`` the flag is loaded with the result of C <= 2, so it
describes the latest set received and not yet passed. It is cleared in the
cycle after the lane reports a pass (``os_pass``) and held clear while the
lane's read side is not running. A lane that decides alone is armed two
cycles after its pass (section 7.3), one cycle after its flag has cleared.

Lane alignment forms a withholding term in every cycle. In paired mode the
term is common to the direction and is true when all of the conditions below
hold:

* the minimum flag of either lane is set,
* both lanes' read-side fills are below ``DEFER_GUARD`` = 44 symbols
  (section 7.8),
* neither lane reports a pass in this cycle, and neither lane has a pass
  pending for its partner's (section 7.1).

Outside paired mode each lane has a term of its own, true when its own flag
is set and its own fill is below 44. The other lane's flag and fill take no
part, because that lane may have lost lock with its read side still running
or may be deciding alone (``CONTROL`` bit 0 at 0).

The term acts in the cycle in which it is formed. In every cycle each lane's
align stage uses the effective action listed below instead of the armed one,
and in every cycle in which the two differ the armed register loads the
effective action. A withholding therefore stays in force after the term
falls again.

================  =====================  ==========================================  =================
Armed action      Term false             Term true, paired mode                      Term true, alone
================  =====================  ==========================================  =================
REMOVE            REMOVE                 NONE                                        NONE
NONE              NONE                   INSERT if the other lane is armed REMOVE,   NONE
                                         NONE otherwise
INSERT            INSERT                 INSERT                                      INSERT
================  =====================  ==========================================  =================

Every rule of sections 7.4 to 7.9 refers to one cycle, the align stage of
F, the lane that reads the set first (cycle 2 of section 5.7, in which the
tag of the set's first block is decoded and the chunk is cut for a
removal). S is the other lane. Up to and including that cycle, a
withholding changes both armed registers together, and F's own align stage
already uses the changed action. From the next cycle F's pass and then its
pending pass hold the term false until S passes the same set, so S applies
the action that F applied, held in its armed register since F's align
stage. Both lanes therefore take the same decision at the same set,
whatever the timing of the two counts and the movement of the fills. The
term cannot be registered, because it would then reach F's align stage one
cycle late, when F's pass already masks it for S. It is formed from
registers and must reach each lane's align stage no later than the EB read
data (about 220 ps after the edge), so that it does not lengthen that
stage's longest path. Each lane holds three ``core_clk`` flip-flops for the
rule (the new-count strobe, the minimum flag and bit 24) and none on its
receive clock.

Each lane passes the set with the action that it applied. A set whose
removal was withheld counts in neither ``SKIP_COUNT``. The decision of
section 7.2 that follows the completed pair of this set arms REMOVE again
for the next set while a fill is still above EB_HIGH, which it is whenever
the clock offset that called for the removal persists. The deferred removal
is therefore kept as no separate state, and at consecutive minimum-count
sets it is deferred again at each of them. If the pair of the withheld set
is lost (a window that expires, a corrupted set on the partner or a partner
reset between the two passes), no decision follows and both lanes stay
disarmed until two passes pair again (section 7.1). The removal then comes
at the first set armed after the next completed pair. A removal that is no
longer called for, because both fills have fallen to EB_HIGH or below, is
not made.

Fill matching (section 7.3) arms REMOVE on the fuller lane alone. Withheld
as NONE, it would be armed again by every following decision and withheld
again at every minimum-count set, so the fills and the skew that they carry
would stay apart. The term turns it into an insertion on the emptier lane
instead. The insertion changes the difference between the two lanes' delays
by the same block as the removal, and it never shortens a set. A restarted
or late-locking lane starts at its partner's delay (section 5.9), so fill
matching, and with it this insertion, acts only when the fills part for
another reason, such as sets that one lane adjusted while the other missed
them through a corrupted first block. The insertion is made only in paired
mode, where neither lane waits to start, and it moves the head like any
other insertion. When the term acts, the fuller fill is below 44 and the emptier
one lies more than one block below it, at most 38 symbols at 64b/66b and 35
at 128b/132b, so the insertion leaves it below the guard.

7.6 Decision time
-----------------

Let Δ be the number of core cycles from the receive edge at which F's
decoder marks the set to the edge at which S's decoder marks it. A minimum
count on S is honoured when S's flag is set no later than F's align stage
for the set. A flag that rises later finds the term masked by F's pass, and
S follows F.

S's flag is set at most 5 cycles after its marking edge: two cycles to the
first synchronizer stage when it misses an edge, one to the second, one for
the toggle register and the held SKIP count, and one for the flag. F issues
the read of the set no earlier than 3 + (F_F − 2)/r cycles after its own
marking edge, where F_F is F's fill when it reads the set and r is the
receive rate in symbols per core cycle (0.971, 0.941, 0.485 and 0.471 at
rates 0 to 3). The set's EB word is written at least three receive cycles
after the mark, and the F_F − 2 symbols behind it took at least (F_F − 2)/r
cycles to arrive. F's align stage follows one cycle after the read, and its
pass two cycles after it (section 5.4). The count is therefore in time when

    Δ + 5 ≤ 4 + (F_F − 2)/r

This bound is sufficient, not exact. It takes S's flag at its latest and F's
read at its earliest, and it leaves out the crossing of the write pointer
before a word can be read. A count that misses the bound may still be
honoured, and a testbench must accept either outcome for it, provided that
both lanes take the same one.

The receive skew bounds Δ. Within the pairing allowance of section 7.1
(26.8 ns at most) Δ is at most 29 cycles, so the count is in time when
F_F ≥ 2 + 30·r. When REMOVE is armed on both lanes the two fills were within
one block (B = 4 symbols at 64b/66b and 7 at 128b/132b) and one of them was
above EB_HIGH, so F_F ≥ EB_HIGH + 1 − B. The count is in time for every
receive skew within the allowance when EB_HIGH is at least the value listed
below.

=========  ==============  ==================================
Rate code  Lane rate       Smallest EB_HIGH, in symbols
=========  ==============  ==================================
0          20.625 Gb/s     35
1          20.0 Gb/s       37
2          10.3125 Gb/s    20
3          10.0 Gb/s       20
=========  ==============  ==================================

The receive rates are the cadence fractions of section 2.1, so 30·r is
exact. The default EB_HIGH of 40 meets every rate, at 20.0 Gb/s with 3
symbols to spare. With a lower EB_HIGH, or with a receive skew between the
allowance and the limit of the pairing window, a minimum count on the later
lane can come too late. F then removes in its align stage, its pass masks
the later flag, and S removes at its own read. S's minimum-count set is
shortened to one block, both lanes adjust at the same set, and S still sets
its bit 24 when it passes the set.

7.7 Worked cases
----------------

The cases below count core cycles from F's marking edge, with the default
thresholds unless stated and a removal armed on both lanes. A lane issues
its read of the set at 3 + (fill − 2)/r after its own mark, its align stage
follows one cycle later and its pass two cycles later. The first table
works the timing of the two counts.

+----------------------+--------------------------------+------------------------------+-------------------------------+
| Case                 | What each lane sees and when   | Decision                     | Result                        |
+======================+================================+==============================+===============================+
| Both C = 2, rate 0,  | Both flags at 5. Both align    | Withheld in both at 5.       | No removal at this set, both  |
| Δ = 0, fills 41      | stages at 44.2.                |                              | remove at the next. Bit 24 on |
|                      |                                |                              | both lanes.                   |
+----------------------+--------------------------------+------------------------------+-------------------------------+
| F C = 2, S C = 3,    | F's flag at 5, F's align stage | Withheld in both at 5.       | No removal at this set on     |
| rate 0, Δ = 30,      | at 44.2. S's count at 35 is    |                              | either lane, passes 27 apart. |
| fills 41 and 38      | not minimum. S reads at 70.1.  |                              | Bit 24 on F only.             |
+----------------------+--------------------------------+------------------------------+-------------------------------+
| F C = 3, S C = 2,    | F's align stage at 45.4. S's   | In time by 1.4 cycles.       | No removal at this set,       |
| rate 1, Δ = 39,      | flag at 44, S reads at 76.0.   | Withheld in both at 44.      | passes 31.6 apart. Bit 24 on  |
| fills 41 and 34      |                                |                              | S only.                       |
+----------------------+--------------------------------+------------------------------+-------------------------------+
| F C = 3, S C = 2,    | F's align stage at 44.2. S's   | In time by 3.2 cycles.       | As above, passes 31.9 apart.  |
| rate 0, Δ = 36,      | flag at 41, S reads at 75.1.   | Withheld in both at 41.      |                               |
| fills 41 and 37      |                                |                              |                               |
+----------------------+--------------------------------+------------------------------+-------------------------------+
| F C = 3, S C = 2,    | F's align stage at 34.8, pass  | Late by 9.2 cycles. F        | Both remove at this set, no   |
| rate 1, EB_HIGH 30,  | at 35.8. S's flag at 44. S     | removes, and its pass masks  | added skew. S's set is        |
| Δ = 39, fills 31 and | reads at 65.4.                 | S's flag.                    | shortened to one block. Bit   |
| 24                   |                                |                              | 24 on S.                      |
+----------------------+--------------------------------+------------------------------+-------------------------------+
| Both C = 2, rate 0,  | Flags at 5 and 15. F's align   | Not withheld up to 46.2,     | No removal at this set in     |
| Δ = 10, 200 ppm      | stage at 46.2. One fill reads  | because a fill is at the     | either lane. F passes NONE at |
| fast, fills 43 and   | 44 or 45 from 5 to 45.2, both  | guard. Withheld in both at   | 47.2 and S finds NONE at      |
| 44                   | read 43 at 46.2.               | 46.2, and F's align stage    | 57.3. Had a fill read 44 at   |
|                      |                                | already uses NONE.           | 46.2, both would remove.      |
+----------------------+--------------------------------+------------------------------+-------------------------------+
| F C = 3, S C = 2,    | F's align stage at 34.8. S's   | Withheld in both at 34.8,    | No removal at this set. With  |
| rate 1, EB_HIGH 30,  | flag first reads 1 in that     | and F's align stage uses     | Δ one cycle larger the flag   |
| EB_LOW 16, Δ about   | cycle. Passes Δ apart.         | NONE.                        | meets F's pass and both       |
| 30, fills 31 and 31  |                                |                              | remove. Either way joint.     |
+----------------------+--------------------------------+------------------------------+-------------------------------+
| Both C = 2, fills 44 | Both flags at 5, F's fill at   | Not withheld.                | Both remove at this set. Bit  |
| and 42               | 44 or more in every cycle up   |                              | 24 on both.                   |
|                      | to its align stage.            |                              |                               |
+----------------------+--------------------------------+------------------------------+-------------------------------+

The second table works fill matching, the modes outside paired mode, the
flag and the register range.

+----------------------+--------------------------------+------------------------------+-------------------------------+
| Case                 | What each lane sees            | Decision                     | Result                        |
+======================+================================+==============================+===============================+
| Rate 0, nominal      | Fills 38 and 31, left apart by | The term is true from the    | The emptier lane inserts,     |
| offset, C = 2 on     | two removals that only one     | rise of the flags. The       | fills 38 and 34.3. The delays |
| every set of both    | lane made. Fill matching arms  | fuller lane's REMOVE becomes | differ by one block, as after |
| lanes                | REMOVE on the fuller lane.     | NONE, the emptier lane's     | a matching removal. No set is |
|                      |                                | NONE becomes INSERT.         | shortened. Bit 24 on both.    |
+----------------------+--------------------------------+------------------------------+-------------------------------+
| One lane down: lane  | Lane 0's flag set, its fill 41.| Lane 0's own term, true.     | Lane 0 removes at its next    |
| 1 unlocked with its  | Lane 1's fill 48 and flag      |                              | set. Bit 24 on lane 0.        |
| read running, lane 0 | ignored.                       |                              |                               |
| C = 2                |                                |                              |                               |
+----------------------+--------------------------------+------------------------------+-------------------------------+
| ``CONTROL`` bit 0 at | Lane 0's flag set from about   | Each lane's own term. Lane   | Lane 1 removes at its set.    |
| 0, skew 100 cycles,  | 60 to 102 cycles after lane    | 1's is false.                | Lane 0's removal is withheld. |
| lane 0 C = 2, lane 1 | 1's pass. Lane 1 armed REMOVE  |                              | Bit 24 on lane 0.             |
| C = 3                | at its pass + 2.               |                              |                               |
+----------------------+--------------------------------+------------------------------+-------------------------------+
| Full EB drops the    | The C = 2 count loads the      | No withholding at the C = 3  | Bit 24 stays 0.               |
| word with a C = 2    | flag, the C = 3 count reloads  | set.                         |                               |
| set's first block,   | it with 0.                     |                              |                               |
| next set C = 3       |                                |                              |                               |
+----------------------+--------------------------------+------------------------------+-------------------------------+
| ``EB_THRESH`` written| EB_HIGH above 40.              | Refused with                 | Thresholds unchanged.         |
| with EB_HIGH 43      |                                | ``RING_ERR_VALUE``.          |                               |
+----------------------+--------------------------------+------------------------------+-------------------------------+

7.8 Deferral guard and buffer margin
------------------------------------

A withheld removal lets the fill drift for one more set interval, at most
half a block at the design point of section 2.2. The guard bounds that
drift. A removal is withheld when, in some cycle up to F's align stage, a
flag is set and both read-side fills are below 44. The stored fill is then
at most 49 symbols. The worst cases are listed below, in symbols.

=====================================================  =======  =========
Quantity                                               64b/66b  128b/132b
=====================================================  =======  =========
Highest read-side fill at which a removal is withheld  43       43
Highest stored fill then (plus the 6-symbol error)     49       49
Drift to the next set, half a block                    1.65     3.3
Highest stored fill before the deferred removal        50.7     52.3
Stored fill at which the write side drops a word       56       56
Margin to overflow                                     5.3      3.7
=====================================================  =======  =========

The margin is 5.3 symbols at 64b/66b, against 6.7 for a removal made at its
set, and at 128b/132b it stays above the 3.4 of section 2.2. A deferral can
therefore never make the buffer overflow, however many minimum-count sets
follow each other. The insertion that replaces a withheld matching removal
starts from a read-side fill of at most 38 or 35 symbols, so it leaves a
stored fill of at most 47.3 or 47.6, below the 49 of the table. At or above
the guard the removal is made at the minimum-count set, which is then
shortened to one block, and the lane's bit 24 is set all the same. A partner
that sends only minimum-count sets with a clock faster than ``core_clk``
therefore holds the fill near the guard, and every removal then shortens one
of its sets.

REMOVE is armed only at a fill above EB_HIGH, so the deferral band runs from
EB_HIGH + 1 to 43. EB_HIGH is limited to 40 (section 2.2), which leaves a
band of at least three symbols. At an EB_HIGH of 43 the band would be empty,
and a removal would hardly ever be deferred.

7.9 Special cases of minimum counts
-----------------------------------

The rules below complete sections 7.5 to 7.8.

* Single-lane mode. A lane that runs alone withholds from its own flag and
  fill. A lane in reset, stopped or restarting has its flag clear, and a
  lane that has lost lock with its read side running takes no part. A
  removal withheld from the lane that runs alone is armed again at its next
  pass for the set after it.
* ``CONTROL`` bit 0 at 0. Both lanes are up but decide alone, and each
  withholds only its own removal. A minimum-count set on one lane never
  defers the other lane's removal.
* Lane reset with a deferral pending. The reset clears the lane's flag with
  its read side. A removal already withheld stays withheld, the partner
  continues in single-lane mode, and entering paired mode again disarms both
  lanes (section 7.1). Bit 24 is kept through a lane reset and cleared by the
  core reset, like bits 2 and 3.
* Rate change. Both read sides stop at the change, which clears both flags,
  so a count received at the old rate never withholds a removal at the new
  one. Neither read restarts before its lane is locked at the new rate,
  with a window of written symbols that matches it (section 5.4), also
  while the partner still sends the old rate. The
  first lane to start does so at EB_START, and the other at its partner's
  delay (section 5.9).
* Underrun and compliance mode. The read side stops, which clears the flag.
* Start of the read side. A count that reaches ``core_clk`` while the read
  side is stopped is not kept. A set already in the EB when the read side
  starts, at link enable, after an underrun or when a lane that relocked
  after a lane reset reaches EB_START, is therefore passed without setting
  bit 24 and withholds nothing. No removal is armed at such a set in paired
  mode, because entering paired mode disarms both lanes.
* Dropped set. A set whose first block the write side drops when the EB is
  full is never passed. The next count reloads the flag, so the next set is
  judged by its own C.
* Spacing of sets. Each set must be passed by its lane before the next
  set's count arrives, or that count is lost when the pass clears the flag.
  This holds when set starts are more than 100 symbols apart, which is 31
  blocks at 64b/66b and 16 at 128b/132b. Closer sets can withhold a removal
  at the wrong set, but the decision stays joint.
* A clearing write to bit 24 in the cycle of a minimum-count pass of that
  lane. The pass wins, so the bit stays set (interface specification,
  section 10).


8. Link Training Relay
======================

``rtmr_link_train`` is the port's one control-heavy unit. It relays lane
initialization and link training between the host side and the device side
under sideband control, selects each lane's transmit source and framing, and
reports its transitions as events. Its states are listed below.

=====  ==============  ==============================================================
Code   State           Behaviour
=====  ==============  ==============================================================
0      DISABLED        every ``tx_valid`` 0, cadences stopped
1      TRAINING        cadences run at the selected rate. A transmit lane sends SLOS
                       until its source receive lane is locked, then forwards.
2      ACTIVE          every transmit lane forwards
3      COMPLIANCE      every transmit lane sends PRBS, every receive lane is checked
=====  ==============  ==============================================================

The commands arrive over the top link (interface specification, section 4).
The transitions are these:

* LINK_ENABLE(rate) moves any state to TRAINING at that rate.
* TRAINING moves to ACTIVE when all four receive lanes are locked and each
  has received a TS2 since TRAINING was entered.
* ACTIVE returns to TRAINING when any receive lane loses lock.
* LINK_COMPLIANCE(rate, pattern) moves any state to COMPLIANCE.
* LINK_DISABLE moves any state to DISABLED.

A command outranks an automatic transition in the same cycle. The framing
follows the rate, 128b/132b at rate 1 and 64b/66b otherwise, and in
DISABLED stays at the last rate.

EV_STATE is sent on every accepted link command, including one that
re-enters the present state, and on every automatic transition. Every lock
change of a receive lane sends EV_LOCK, and the first TS2 of a lane in
TRAINING sends EV_TS2. EV_OVERFLOW and
EV_UNDERRUN repeat while their cause lasts, so a lane's next one is queued
only after its last one has gone up the link. The events of one cycle form
one entry of an 8-entry queue and go up the link lower code first, then
lower lane. A ping's answer goes after the events of its own cycle. The
queue accepts down-link words while at least two entries are free. The
events of a cycle that finds it full are lost, which an assertion reports.


9. Top Link
===========

Each partition reaches the top over a 32-bit valid/ready link in each
direction, ``link_up_*`` toward the top and ``link_dn_*`` toward the
partition, on ``core_clk``. Both ends use ``rtmr_top_link``, whose sender
and receiver behave as derived in section 2.4. The down link carries the
commands that a sideband engine sends on a write to LINK_CONTROL. The up
link carries the link training unit's events. At the top the up link's
consumer takes a word in every cycle. Each event goes to the event log with
the port number as its source and updates the port's LINK_STATUS in its
sideband engine. In the partition the link training unit takes down-link
words while its event queue has room, which is where the link FIFO can
fill. While its core logic is in reset an endpoint holds its output valid
and its input ready at 0. The word formats are in the interface
specification, section 4.


10. Register Ring
=================

The register ring is 8 bits wide on ``ring_clk``. It enters at the top's
entry node and passes through ``u_port0`` to ``u_port3`` in series before it
leaves the chip. A frame is 8 bytes and addresses a node by hop count, so the
four placements of the partition stay identical and need no strap pins. Each
node receives the whole frame, holds it while it executes an access
addressed to it, and sends it on as 8 consecutive bytes. It can receive the
next frame while it holds one, so frames can follow each other without gaps.
The frame format and node rules are in the interface specification,
section 5.

A node executes an access on its ``core_clk`` registers through
``rtmr_ring_hop``, a four-phase handshake of request and acknowledge levels
that cross through ``rtmr_sync``. The command, address and write data are
held in the frame register, stable from the request until the acknowledge,
and the core side copies them when it first sees the request. The register
block answers within 4 core cycles. A new request is raised only after the
previous acknowledge has fallen. While the node's core side is in reset,
which the ring side knows from its own handshake reset, the node answers
``RING_ERR_RESET`` at once and raises no request. Both ends of the handshake
are held by both resets (section 3.3), so a reset of either side alone can
neither replay the last access nor invent one.


11. Sideband Engines
====================

The top has one ``rtmr_sideband`` per port. It serves the port's host-side
lines ``p<N>_sbh_rx`` and ``p<N>_sbh_tx`` and its device-side lines
``p<N>_sbd_rx`` and ``p<N>_sbd_tx``. The lines carry 8N1 serial bytes, one
bit lasting ``SB_DIVISOR`` core cycles (1062 after reset, which is about
1 Mb/s). ``SB_DIVISOR`` must be at least 4, and a smaller write is refused
with ``RING_ERR_VALUE`` (interface specification, section 7). The receive
inputs are asynchronous and pass ``rtmr_sync``, and the receiver samples in
the middle of each bit.

An engine frames the bytes into transactions, checks the CRC-16 and parses
each transaction. A transaction from the host side with DEST 0 is answered
locally from the port's words in the register space. Any other transaction
from the host side is relayed to the device side with DEST lowered by one
and a new CRC, and every transaction from the device side is relayed
unchanged to the host side. Each direction has room for one frame waiting
to be sent and the local path for one access, so a good frame that finds
its place occupied is dropped, as is a frame with a bad start byte, a length
above 4, a bad CRC or a framing error. After a bad start byte, a length
above 4 or a framing error the receiver discards bytes until the line has
been idle for 20 bit times, so one bad frame gives one drop. A local request
that cannot be served is answered with CMD | ``0xC0`` and LEN 0. Every frame
received raises an event.
The frame format, the local addresses and the events are in the interface
specification, section 8.


12. Register Space
==================

The register space is one ``fakeram7_256x32`` behind ``rtmr_regspace_ram``.
Port N owns words 64N to 64N+63. It has five requesters, the ring (through
the entry node's ``RS_ADDR`` and ``RS_DATA``) and the four sideband engines,
and makes one access per cycle with fixed priority, ring first and then
engines 0 to 3. The outcome of requests that meet on one word is given in
the interface specification, section 10. The words are not cleared by
reset.


13. Event Log
=============

The event log is one ``fakeram_256x64`` behind ``rtmr_eventlog_ram``, used
as a circular buffer of 256 entries. Its sources are the four ports' link
events (sources 0 to 3) and the four sideband engines (4 to 7). Each source
has a queue of four events, and an event takes its timestamp from a
free-running 40-bit ``core_clk`` counter when its queue accepts it. The
counter wraps after about 17 minutes. The log writes one entry per cycle,
oldest first, and events accepted in the same cycle are written in order of
source number with the same timestamp. A full queue drops the new event and
counts it in ``LOG_DROPPED``. A read of the log started from the ring takes
the SRAM first and delays a pending write by one cycle. The entry format is
in the interface specification, section 9.


14. PRBS
========

In compliance mode every transmit lane sends a PRBS and every receive lane
checks one. The patterns are listed below.

=========  =============================  ===========================
Pattern    Polynomial                     Recurrence
=========  =============================  ===========================
PRBS7      x^7 + x^6 + 1                  b[n] = b[n-6] ^ b[n-7]
PRBS15     x^15 + x^14 + 1                b[n] = b[n-14] ^ b[n-15]
PRBS31     x^31 + x^28 + 1                b[n] = b[n-28] ^ b[n-31]
=========  =============================  ===========================

The generator ``rtmr_prbs_gen`` sets its history to all ones when compliance
starts, computes the first transmitted bit from that history and sends the
bits in time order from ``tx_data[0]``, so PRBS7 starts 0000001. The checker
``rtmr_prbs_check`` takes the words that the read side delivers in
compliance mode. It takes nothing in the first 48 core cycles of
compliance mode (section 5.4). The first 31 bits that the read side
delivers after them seed the checker, which then runs free and compares.
It is not self-synchronizing, so a single flipped bit adds exactly 1 to
the lane's saturating 32-bit error counter. A write to the lane's
``PRBS_ERRORS`` register clears it. The PRBS logic of a lane sits behind an
``rtmr_clock_gate``. The gate is open in compliance mode, during reset, in
a cycle in which a write clears the counter (``prbs_clear``) and for two
cycles after compliance ends. The extra cycles let the generator and
checker return to their seed state and the mismatch count of the last
checked word reach the error counter while their clock still runs, and a
clearing write outside compliance reaches the counter.

The error counter holds its value when compliance mode ends. Every entry
into compliance mode seeds the generator at once and the checker after the
48-cycle wait, and the count goes on from the held value. This includes a
LINK_COMPLIANCE accepted in COMPLIANCE, with or without a new rate or
pattern. The transmit lanes then send the old pattern up to the slot in
which an entry from another state would send its first PRBS word, and the
new pattern from all ones from that slot on. A word that the read side took
for the checker before the entry is dropped. A receive reset of the lane
clears the counter and returns both units to their seed state.
If the link is in compliance mode, the generator starts again from its seed
at the release and the checker seeds again after a new 48-cycle wait.


15. Scan, Clock Gates and Wrappers
==================================

Scan chains stay inside one clock domain, so no lockup latches are needed.
Each partition has nine chains and the top three of its own. The
partition's chains are listed below with their lengths in the routed
partition of run ``port-signoff-2`` (4,194 scan flip-flops in all), as the
scan shift simulation measured them. The spare flip-flops of section 16.1
stay out of the chains.

=========  ==================  =================================  ====================
Chain      Clock               Logic                              Flip-flops
=========  ==================  =================================  ====================
0          ``h0_rx_clk``       receive side of lane 0             282
1          ``h1_rx_clk``       receive side of lane 1             282
2          ``d0_rx_clk``       receive side of lane 2             282
3          ``d1_rx_clk``       receive side of lane 3             282
4 to 7     ``core_clk``        core logic of the partition        716, 716, 716, 713
8          ``ring_clk``        ring byte path                     205
=========  ==================  =================================  ====================

At the top, partition N's chain k uses ``scan_in[9N+k]`` and
``scan_out[9N+k]``, and the top's own chains are 36 and 37 on ``core_clk``
and 38 on ``ring_clk``. The scan ports stand in the RTL at both levels with
``scan_out`` tied low until scan insertion, so the partition's LEF and RTL
agree.

Clock gates take ``scan_en`` as their test enable, and their functional
enable is forced while their domain is in reset. SRAMs, clock gates and
synchronizers stand behind the wrappers listed below.

=========================  ======================================================
Wrapper                    Contains
=========================  ======================================================
``rtmr_eb_ram``            ``fakeregfile_32x46``, write mask all ones
``rtmr_regspace_ram``      ``fakeram7_256x32``
``rtmr_eventlog_ram``      ``fakeram_256x64``
``rtmr_clock_gate``        ``ICGx1_ASAP7_75t_L``, enable ORed with the reset
``rtmr_sync``              two flip-flops per bit, ``sync_stage1_q`` and
                           ``sync_stage2_q``
``rtmr_reset_sync``        reset synchronizer of section 3.3
=========================  ======================================================


16. Floorplan and Clocking
==========================

16.1 Partition
--------------

The partition outline is 73.44 x 146.88 um (section 2.5). In the unmirrored master
the inner long edge, which faces the top's column, is west. Host-side lanes
are on the north edge and device-side lanes on the south edge. Lane 0 sits at
the inner end of its edge and lane 1 at the outer end. The link, ring,
clock, reset and scan ports are on the inner edge.

Each EB SRAM is placed flush in the corner next to its lane's receive pins,
with its pin edge facing the partition's centre, so the write port and its
receive clock tree stay near the pins. The lane-0 datapaths of both
directions run north to south in the inner half and the lane-1 datapaths in
the outer half. The lane alignment units sit at the middle of the north and
south edges, where both lanes' fill registers are equally far. The link
training unit, link endpoints and ring node sit at the middle of the inner
edge. Signals and power stay on M1 to M5, which leaves M6 and M7 free for the
top's routes over the partition. The power pins are M5 straps.

Spare-cell clusters for later functional changes are placed next to each
lane's ordered-set decoder and next to the lane status registers of the ring
node. In each cluster every input is tied low by the cluster's own tie cell,
and the gates and the tie are ``dont_touch``. The flip-flops have their
clock pins on the clock net of the logic beside them, so the clock tree
balances them like any other sink. The cluster contents are listed below.

==========================  =========================  ============================================
Cluster                     Flip-flops                 Gates, inputs tied low
==========================  =========================  ============================================
Each lane (four)            4 on the lane's receive    4 NAND2, 4 NOR2, 4 INV, 2 AOI22, 2 OAI22,
                            clock, 4 on ``core_clk``   2 AO21, 2 NAND3, 1 XOR2, 1 XNOR2
Lane status registers       6 on ``core_clk``          as each lane
==========================  =========================  ============================================

16.2 Top
--------

The partitions stand in a row, ``u_port0`` and ``u_port1`` west of the
central column and ``u_port2`` and ``u_port3`` east of it. The two western
partitions are mirrored about the vertical axis (MY), so every inner edge
faces the column. The channels between ``u_port0`` and ``u_port1`` and
between ``u_port2`` and ``u_port3`` are plain and at most 12 um wide. The
column holds the top's cells and both SRAMs.

A keep-out of 40 x 30 um for the core PLL and its filter is centred on the
south edge of the die, inside the column. It carries a placement blockage
and routing blockages on every signal layer, and the power grid stops at its
boundary. ``core_clk`` enters at its north side, and the clock root and the
column's shared logic lie north of it. The outer partitions reach the column
over their neighbours on M6 and M7. Each outer partition has about 110
signals on its inner edge, against about 2,300 tracks of horizontal M6 over
the 147 um height of the partition that they cross. Top routing uses M1 to
M7, and M8 and M9 carry power.

16.3 Pin and keep-out plan
--------------------------

The pin plan of both levels is listed below.

+----------------------------+--------------------------------------+----------------------------------------------+
| Level and edge             | Pins                                 | Placement                                    |
+============================+======================================+==============================================+
| Partition, north           | ``h0_*``, ``h1_*`` (44 per lane)     | lane 0 at the inner end and lane 1 at the    |
|                            |                                      | outer end, receive pins nearest the corner   |
|                            |                                      | that holds the lane's EB, M5                 |
+----------------------------+--------------------------------------+----------------------------------------------+
| Partition, south           | ``d0_*``, ``d1_*`` (44 per lane)     | as north                                     |
+----------------------------+--------------------------------------+----------------------------------------------+
| Partition, inner long edge | ``scan_en``, ``scan_in``,            | in this order from south to north, with      |
|                            | ``link_dn_*``, ``core_clk``,         | ``core_clk`` and ``core_rst_n`` at the       |
|                            | ``core_rst_n``, ``link_up_*``,       | middle, M4                                   |
|                            | ``ring_*``, ``scan_out``             |                                              |
+----------------------------+--------------------------------------+----------------------------------------------+
| Top, north die edge        | ``p<N>_h*``                          | over partition N's own pins                  |
+----------------------------+--------------------------------------+----------------------------------------------+
| Top, south die edge        | ``p<N>_d*``                          | under partition N's own pins                 |
+----------------------------+--------------------------------------+----------------------------------------------+
| Top, column north edge     | ``ring_clk``, ``ring_rst_n``,        | centred in the column                        |
|                            | ``ring_in_*``, ``ring_out_*``,       |                                              |
|                            | ``core_rst_n``, ``scan_*``,          |                                              |
|                            | ``p<N>_sb*``                         |                                              |
+----------------------------+--------------------------------------+----------------------------------------------+
| Top, keep-out north side   | ``core_clk``                         | on the keep-out's north boundary             |
+----------------------------+--------------------------------------+----------------------------------------------+
| Top, keep-out              | none                                 | 40 x 30 um centred on the south edge         |
+----------------------------+--------------------------------------+----------------------------------------------+

16.4 Clock trees
----------------

The top builds the ``core_clk`` tree from the keep-out's north side and
balances it against each partition's insertion delay as the partition's
timing view states it. The receive clocks are short top nets from the die
edge into the partition, which builds a small tree for each near its pins.
``ring_clk`` enters at the column's north edge and is routed to the four
inner edges and the entry node.

Inside the partition each clock gets its own tree of BUFx4, BUFx8 and
BUFx12 cells, estimated with M5 wire because the trunks run there. The
register files' clock pins are taken off before the trees are built and then
joined to the leaf net of the nearest flop of their own domain, so a file is
clocked with the registers around it and not on a macro tree of its own. The
routed partition's insertion delays at its port registers are listed below,
in ps at SS, from ``port-signoff-2``.

==============  ===============  ==============  ==============
Clock           Port registers   Insertion       Spread
==============  ===============  ==============  ==============
``core_clk``    158              203 to 220      17.0
receive clocks  23 each          99 to 126       3.1 to 18.7
``ring_clk``    20               121 to 129      8.0
==============  ===============  ==============  ==============

16.5 Power
----------

The static IR-drop limit of 3% per rail is shared between the levels,
because their drops add. The partition gets 1.0% and the top 2.0%, since the
top carries the current of all four partitions over the longer distance. The
SRAMs are counted at 1.5 mW per ``fakeregfile_32x46``, 2 mW for
``fakeram7_256x32`` and 3 mW for ``fakeram_256x64``, as the product
requirements, section 3, estimate.

The partition's grid has M1 and M2 rails under the rows and pairs of M5
straps every 5.4 um, which are also its supply pins. Its share is 7 mV at
the nominal 0.7 V. At an estimated 40 mW over the core (5.3 uA/um²) each
rail carries 1.4 uA/um, so a rail drops 0.15 mV between strap stacks and a
stack 0.36 mV, and a local load five times the mean stays near 2.5 mV. Each
SRAM draws 2.1 mA through its eleven M4 supply bars. With the regular pitch
alone the bars of a west file carried that current 2.1 um to the nearest
strap and dropped 15 mV, so one more strap pair runs over the middle of each
column of files. The routed partition then drops 0.68% on VDD and 0.64% on
VSS at the workload's power. The top's M8 and M9 mesh is fed at the bump positions that its
power configuration states and drops to the partitions' M5 straps through M7
and M6. The power figures are estimates until the workload's activity is
read back into the analysis.

16.6 Port budgets
-----------------

The partition's port budgets follow from the top floorplan for the worst of
the four placements and stand in the partition's own functional and shift
constraints. Times count from the mean clock arrival at the registers. The
functional budgets are listed below.

======================================  ==================  =========  =====  ======
Ports                                   Clock               Delay      Load   Kind
======================================  ==================  =========  =====  ======
``*_rx_data``, ``*_rx_valid``           the lane's receive  370 ps     none   input
                                        clock
``*_tx_data``, ``*_tx_valid``           ``core_clk``        410 ps     5 fF   output
``link_dn_data``, ``link_dn_valid``,    ``core_clk``        380 ps     none   input
``link_up_ready``
``link_up_data``, ``link_up_valid``,    ``core_clk``        380 ps     25 fF  output
``link_dn_ready``
``ring_in_data``, ``ring_in_valid``     ``ring_clk``        4.5 ns     none   input
``ring_out_data``, ``ring_out_valid``   ``ring_clk``        4.5 ns     25 fF  output
``scan_in[k]``                          clock of chain k    380 ps     none   input
``scan_out[k]``                         clock of chain k    380 ps     25 fF  output
======================================  ==================  =========  =====  ======

Every minimum delay is 0, and every input is driven by ``BUFx4_ASAP7_75t_L``.
In ``shift`` mode every data and scan port has 3.0 ns of input or output
delay on its clock, against the tester's period of 10 ns. The reset pins are bounded to one ``core_clk``
period and are not timed for hold, because each is released through a reset
synchronizer.

The budgets are derived as follows:

* PHY receive data. The top gives 340 ps at its pin, and its input buffer
  and the few microns to the partition's edge add 25 ps. The partition's pin
  sees 365 ps, which is budgeted as 370 ps.
* PHY transmit data. The top keeps 380 ps at its pin, and 25 ps of wire and
  output buffer lie between the partition's pin and the top's pin, so the
  outside of the partition takes 410 ps after rounding.
* Top link. An outer partition reaches the column's link registers over its
  neighbour, 100 to 150 um of M6 and M7 with one repeater. Clock to output
  45 ps, the wire and repeater 75 ps, detours around the column 30 ps,
  setup 20 ps and skew between the levels 40 ps need 210 ps. The top side
  gets 380 ps of the usable period of 913 ps (941.1 ps less the 28.3 ps
  setup uncertainty), and the partition keeps 533 ps.
* Register ring. The hops run between neighbours and to the column and are
  at most 150 um long. Each side of a hop keeps 3.5 ns of the 8 ns period,
  which leaves 1 ns for the top's wire. At the top's own pins the ring has
  3.6 ns of input delay and 4.0 ns of output delay.
* Scan ports. The chain ends are ordinary flip-flops in functional mode, so
  the scan ports take the top link's budget on the clock of their chain.

Flat timing across both levels, in every mode at both corners, checks that
the budgets add up.


17. Clock-Domain Crossings
==========================

Every bound on a crossing is one ``core_clk`` period at most. The crossings
are listed below.

==============================  ==============================  =====================================  ================================
From                            To                              Signals                                Scheme
==============================  ==============================  =====================================  ================================
receive clock                   ``core_clk``                    EB write symbol count                  Gray code, ``rtmr_sync``
receive clock                   ``core_clk``                    lock                                   level, ``rtmr_sync``
receive clock                   ``core_clk``                    rate epoch returned                    toggle, ``rtmr_sync``
receive clock                   ``core_clk``                    TS1, TS2, SLOS, overflow               toggles, ``rtmr_sync``
receive clock                   ``core_clk``                    SKIP count C                           held data qualified by a toggle
``core_clk``                    receive clock                   EB read pointer                        Gray code, ``rtmr_sync``
``core_clk``                    receive clock                   framing                                level, ``rtmr_sync``
``core_clk``                    receive clock                   rate epoch                             toggle, ``rtmr_sync``
``ring_clk``                    ``core_clk`` and back           request and acknowledge                levels, four-phase, ``rtmr_sync``,
                                                                                                       held address and data
sideband pins                   ``core_clk``                    ``p<N>_sb*_rx``                        ``rtmr_sync``
reset pins                      their domains                   resets                                 ``rtmr_reset_sync``
==============================  ==============================  =====================================  ================================


18. Verification Plan
=====================

18.1 Testbench runs
-------------------

The self-checking top-level testbench is written from this specification
and a reference model, by someone other than the RTL's author. The
sign-off command takes at most twelve runs, so the testbench has twelve,
selected by ``+test=NAME``, and further cases are phases of them. The runs
are listed below.

+-------------------+------------------------------------------------+------------------------------------------------+
| Run               | Traffic and stimulus                           | Checked                                        |
+===================+================================================+================================================+
| ``workload``      | All 16 receive lanes at 20.625 Gb/s with SKIP  | Every symbol end to end against the model, no  |
|                   | ordered sets and a receive clock offset of up  | empty cadence slot, SKIP adjustments on every  |
|                   | to 4,000 ppm either way.                       | lane, read-side fills of two lanes within 20   |
|                   |                                                | to 47 symbols, ``FIGURE lane_gbps`` over whole |
|                   |                                                | cadence periods at least 20.625, activity for  |
|                   |                                                | power.                                         |
+-------------------+------------------------------------------------+------------------------------------------------+
| ``rate_skew``     | The other three lane rates, with offsets up to | Each lane's word rate equal to its cadence,    |
|                   | 8,000 ppm, and one cycle without ``rx_valid``  | adjustments, status and link state. At the     |
|                   | in every 1,500 on port 1. Then starts at both  | 10 Gb/s starts, the lane that waits for its    |
|                   | 10 Gb/s rates with lane 1's receive clock 940  | partner starts with the skew of section 5.9,   |
|                   | to 1,060 ps behind lane 0's, and again at      | no overflow event is logged once every lane    |
|                   | phases from 0.05 to 1.85 ns, with receive      | forwards, and every lane reads locked and      |
|                   | skews of up to 196 bits either way, both lanes | paired with no overflow or underrun flag.      |
|                   | of a direction within 50 ppm of nominal and    | After the rate changes and link enables, every |
|                   | SKIP sets of 2 to 4 blocks. Then rate changes  | lane forwards with the skew of section 5.9 and |
|                   | from 10 Gb/s to 20.0 Gb/s (128b/132b) and back | keeps its fill in the band, and no overflow or |
|                   | (the second one made three times), each with   | underrun is flagged or logged in the watched   |
|                   | the partner on the old rate for 1,000 to 3,500 | window. No lane's overflow flag is set from    |
|                   | cycles, offsets within 100 ppm, receive skews  | the first command of a rate change until its   |
|                   | within 40 bits and SKIP sets of 3 or 4 blocks. | port is ACTIVE again. Within 64b/66b no        |
|                   | Then, drawn alike, changes within 64b/66b with | overflow or underrun flag is set until every   |
|                   | the partner on the old rate for 1,000 to 3,500 | lane forwards again, and no lane forwards a    |
|                   | cycles and no break in its block framing, from | block sent before the partner's change. Every  |
|                   | 10 Gb/s to 20.625 Gb/s, back to 10.3125 or     | lane locked before a rate change within        |
|                   | 10.0 Gb/s by port and between the two 10 Gb/s  | 64b/66b logs ``EV_LOCK`` 0 after the command   |
|                   | rates. Last, LINK_ENABLE from DISABLED and     | and before the partner changes rate.           |
|                   | after a core reset at a 64b/66b rate that the  |                                                |
|                   | partner reaches 1,000 to 3,500 cycles later.   |                                                |
|                   | Some of these partners change rate while the   |                                                |
|                   | link is down, 100 to 2,500 cycles before the   |                                                |
|                   | command.                                       |                                                |
+-------------------+------------------------------------------------+------------------------------------------------+
| ``resets_alone``  | Each reset alone in mid-traffic, a ring reset  | Clean restart with no stale data, the partner  |
|                   | with a frame in flight, and an access right    | lane undisturbed, no added skew after a lane   |
|                   | after each reset ends. Receive resets released | restarts alone, no replayed or invented ring   |
|                   | just after a falling edge, with every receive  | access, registers at their reset values, no    |
|                   | clock stopped at a counted edge. Then, after   | sticky flag after a restart, equal fills on    |
|                   | LINK_ENABLE at 20.625 Gb/s on port 0, 20.0     | all 16 lanes. After each gap or pause the lane |
|                   | Gb/s on port 1, 10.3125 Gb/s on port 2 and     | stays locked and shows its underrun flag and   |
|                   | 10.0 Gb/s on port 3, within 100 ppm, 16 gaps   | no overflow, and a write of 1 clears the flag. |
|                   | in ``rx_valid`` of 66 receive cycles per lane, | After each gap the first bit sent lies at most |
|                   | each 5/16 of a rate window after the one       | 41 bits before the first bit received after    |
|                   | before, so that they start at 16 phases of the | the gap. It lies not after it on lane 0, at    |
|                   | window. They fall on both lanes of every down  | most 60 bits after it beside a forwarding      |
|                   | direction together, lane 1 four cycles after   | partner, plus what the partner sends while a   |
|                   | lane 0, and on one lane of every up direction  | SKIP set leaves it unsteady, and on lane 1 at  |
|                   | while the partner forwards, away from the      | most 60 bits plus what lane 0 sends before it  |
|                   | paused lane's SKIP sets and with no TS2        | is steady. The first restarted word is at the  |
|                   | blocks. Then, after LINK_ENABLE at 20.625 Gb/s | pin within the time to hold EB_START symbols   |
|                   | within 100 ppm, four pauses of ``rx_valid`` of | again, or the partner's delay and one SKIP set |
|                   | 64 receive cycles per lane, each 2,080 valid   | spacing, with the skew of section 5.9, and the |
|                   | cycles after the one before, on both lanes of  | forwarding partners make no adjustment. After  |
|                   | port 0's down direction together, lane 1 a few | each pause lane 0 resumes with the word at     |
|                   | cycles after lane 0, and on lane 0 of port 3's | which its read stopped, lane 1 at lane 0's     |
|                   | down direction and lane 1 of its up direction  | delay, and a lane beside a forwarding partner  |
|                   | while the partner forwards. Then both partner  | within 60 bits of the pause, each within the   |
|                   | clocks of every direction 2,500 to 3,000 ppm   | time to hold EB_START symbols or the partner's |
|                   | slow, SKIP sets of 3 or 4 blocks every 48      | delay again, with the skew of section 5.9 and  |
|                   | blocks, lane 1 behind lane 0 by 0.6 to 1.0     | the forwarding partner undisturbed. With the   |
|                   | times the pairing allowance, 20.0 Gb/s on      | slow partners, insertions only, the same       |
|                   | ports 0 and 1 and 10 Gb/s on ports 2 and 3,    | adjustment on both lanes at every set, and the |
|                   | and two receive resets of either lane of every | skew of section 5.9 after every restart.       |
|                   | direction at pseudo-random moments.            |                                                |
+-------------------+------------------------------------------------+------------------------------------------------+
| ``resets_min``    | All resets together at their minimum length    | As ``resets_alone``.                           |
|                   | from the power-up state, core and ring resets  |                                                |
|                   | swept across a ring handshake, lane resets     |                                                |
|                   | across a pointer transfer, and all resets      |                                                |
|                   | together in mid-traffic.                       |                                                |
+-------------------+------------------------------------------------+------------------------------------------------+
| ``skip_align``    | Both framings, receive skew, one lane locking  | No added lane-to-lane skew, adjustments on     |
|                   | late, corrupted SKIP blocks and sets on one    | both lanes, ``SKIP_COUNT`` against the         |
|                   | lane, one lane restarted alone at each         | transmitted adjustments, one direction at a    |
|                   | framing, beside a partner that has inserted,   | time. A lane that comes back outside the       |
|                   | and 14 blocks behind its partner. Then lane 1  | pairing window stays unpaired and adjusts      |
|                   | behind lane 0 by the pairing allowance at      | nothing. At the allowance both lanes stay      |
|                   | 64b/66b and 128b/132b, and 46 core cycles      | paired, adjust together and add no skew.       |
|                   | behind with its receive clock moved by half a  | Beyond the window both lanes stay unpaired and |
|                   | period, every direction at 10,000 ppm with     | adjust nothing until their buffers leave       |
|                   | SKIP sets every 50 blocks.                     | range, and the skew is one that section 5.9    |
|                   |                                                | allows at that phase.                          |
+-------------------+------------------------------------------------+------------------------------------------------+
| ``eb_thresholds`` | ``EB_THRESH`` written on every port with each  | Refused writes answered ``RING_ERR_VALUE``     |
|                   | range rule broken once and met at its          | with the data as sent and the register         |
|                   | boundary, then traffic at the lowest band      | unchanged, accepted writes read back, every    |
|                   | (EB_LOW 12, EB_HIGH 25) at both framings, with | symbol end to end, no sticky flag, and         |
|                   | receive clocks 4,000 ppm fast or 3,500 ppm     | adjustments as the offset calls for. A lane    |
|                   | slow, EB_START at either end of its range, and | that starts at the far end may make one        |
|                   | SKIP sets lost on either lane. Ports 0 and 3   | opposite adjustment, as its first. After the   |
|                   | then hold back SKIP sets until a removal is    | link is enabled again, every symbol end to end |
|                   | armed and disable the link before the next     | and no sticky flag. With the links disabled,   |
|                   | set. All four links are then disabled while    | no fill above 8 symbols in 5 reads of each     |
|                   | port 2's partners go on sending. Port 3 then   | lane of port 2 over 2.5 us. At least 36        |
|                   | runs at 64b/66b and 10,000 ppm from the        | removals on each fast lane of port 3. In the   |
|                   | highest EB_START with a SKIP set every         | last phase, zero added lane-to-lane skew, and  |
|                   | 49 blocks. Last, the lowest band and the       | writes one below the lowest and one above the  |
|                   | highest (EB_LOW 27, EB_HIGH 40), each started  | highest start refused.                         |
|                   | at the lowest and the highest EB_START         |                                                |
|                   | allowed, at both framings, at 10,000 ppm with  |                                                |
|                   | SKIP sets every 50 blocks, and one 128b/132b   |                                                |
|                   | direction 10,000 ppm slow started at the       |                                                |
|                   | bottom of the lowest band with sets every      |                                                |
|                   | 48 blocks.                                     |                                                |
+-------------------+------------------------------------------------+------------------------------------------------+
| ``prbs``          | PRBS7, PRBS15 and PRBS31 at all four rates     | One count per flipped bit, clearing by write   |
|                   | with offsets up to 9,000 ppm, single-bit       | and by reset. The count goes on from the value |
|                   | errors, a clearing write, compliance left with | held at the end of compliance. At the re-entry |
|                   | errors in every word on four lanes and entered | every transmitter sends the old pattern and    |
|                   | again, a receive reset during compliance, and  | then the new one from all ones, with no word   |
|                   | LINK_COMPLIANCE in COMPLIANCE with a new       | between, before the command is answered, and   |
|                   | pattern at three rates and the same one at     | counters cleared 600 cycles after the command  |
|                   | 20.0 Gb/s, the partners starting the new       | and read 2,000 cycles later hold exactly the   |
|                   | pattern from all ones just before the command. | flipped bits.                                  |
|                   | Last, a core reset with the counters non-zero  |                                                |
|                   | and gated off.                                 |                                                |
+-------------------+------------------------------------------------+------------------------------------------------+
| ``training``      | Link enable with the receivers unlocked,       | Transmit sources, state sequence, unbroken     |
|                   | locking one by one, TS2 on every lane, a loss  | runs of SLOS blocks, and the exact events in   |
|                   | of lock and relock.                            | the log.                                       |
+-------------------+------------------------------------------------+------------------------------------------------+
| ``ring``          | Every register of every node, frames past the  | Read data, status codes, W1C bits, either      |
|                   | last node and frames already answered, one     | order of a collision and never a mixture, one  |
|                   | register-space word by ring and by sideband, a | log entry per local frame, ``RING_ERR_ADDR``   |
|                   | frame with an unknown command.                 | and no change for the unknown command.         |
+-------------------+------------------------------------------------+------------------------------------------------+
| ``sideband``      | Local and relayed frames on all four ports at  | Responses, relays, CRC, drops and the sideband |
|                   | once, bad frames, a local answer and an up     | events in the log.                             |
|                   | relay meeting on one line.                     |                                                |
+-------------------+------------------------------------------------+------------------------------------------------+
| ``events``        | Lock lost and regained on two lanes of every   | No event lost, ``LINK_STATUS`` after the       |
|                   | port close together while every engine answers | burst.                                         |
|                   | status reads.                                  |                                                |
+-------------------+------------------------------------------------+------------------------------------------------+
| ``min_count``     | Minimum-count SKIP ordered sets in the phases  | As listed for each phase, and no added         |
|                   | listed below. Every lane not under test sends  | lane-to-lane skew at the end.                  |
|                   | SKIP ordered sets of three blocks with C = 3.  |                                                |
+-------------------+------------------------------------------------+------------------------------------------------+

The run ``rates`` gives the stimulus of ``rate_skew`` without the changes
within 64b/66b, only reports the skew after each rate change and does not
read the overflow flags before ACTIVE. It lies outside the twelve.

Every run checks the items below on every lane.

* Every forwarded symbol against the model, with exactly the reported
  blocks removed or inserted, and no stale block after a restart.
* Both lanes of a direction send in the same cycles, and every window of
  DEN cycles holds NUM words.
* ``tx_valid`` is 0 while the link is disabled or in reset, and no
  transmit or sideband output is unknown.
* ``tx_data`` keeps its value while ``tx_valid`` is 0. The samples in a
  core reset and the first one after it are not checked.
* No one-bit slip after the monitor has found a lane's stream, so no word
  written before lock is forwarded.
* The skew of a lane started at its partner's delay follows section 5.9,
  with the phase between the two receive clocks measured from the words
  that the testbench drives. The exact value is required up to the phase
  limit of section 5.9, and n or n + 1 above it.
* The two lanes of a paired direction make the same adjustment at every
  set, or under fill matching one lane adjusts and the other does not.
* A removal at a minimum-count set stands only by the guard rule below.

The pairing window is run at the 20 Gb/s rates only. At 10 Gb/s it rests on
the arithmetic of section 7.1. ``+seed=N`` (1 if not given) changes the
pseudo-random draws of the testbench, which place the single-lane restarts,
the first ``rx_valid`` gaps and the receive pauses of ``resets_alone``.

The testbench counts, for each lane, the symbols received at its pins less
the symbols sent, with one block taken off for each removal and added for
each insertion already sent. This count (H) is never below the read-side
fill. The phases of ``min_count`` are listed below.

+--------------------+------------------------------------------------+------------------------------------------------+
| Phase              | Stimulus                                       | Checked                                        |
+====================+================================================+================================================+
| Both lanes         | Port 0 at 20.625 Gb/s and port 1 at 20.0 Gb/s, | Every symbol end to end against the model, no  |
|                    | ``EB_THRESH`` at ``0x0013_1A0C`` (EB_LOW 12,   | removal at a set with C = 2, the removal at    |
|                    | EB_HIGH 26, EB_START 19), the receive clocks   | the next set with C = 3 on both lanes, zero    |
|                    | 3,000 ppm fast. Both host-to-device lanes      | added lane-to-lane skew, ``SKIP_COUNT``        |
|                    | alternate sets with C = 2 and C = 3, and then  | against the transmitted adjustments.           |
|                    | send a run of C = 2 sets long enough for the   |                                                |
|                    | offset to call for a removal inside it.        |                                                |
+--------------------+------------------------------------------------+------------------------------------------------+
| Status             | Ring reads of ``LANE_STATUS`` on all 16 lanes, | Bit 24 set on the lanes that passed a set with |
|                    | then a write of 1 to bit 24 of each.           | C = 2 and clear on every other lane. All clear |
|                    |                                                | after the write.                               |
+--------------------+------------------------------------------------+------------------------------------------------+
| One lane           | As above, but only lane 0 of each              | As in the first phase. Bit 24 set only on the  |
|                    | device-to-host direction alternates C = 2 and  | lane that sent C = 2, read for all 16 lanes,   |
|                    | C = 3, and lane 1 sends C = 3 and receives     | and clear after a write of 1.                  |
|                    | 28 ns after lane 0. Then the roles are swapped |                                                |
|                    | at the default thresholds.                     |                                                |
+--------------------+------------------------------------------------+------------------------------------------------+
| Late count         | Port 3 at 20.0 Gb/s with ``EB_THRESH`` at      | Both lanes make the same adjustment at every   |
|                    | ``0x0018_1E10``, 3,000 ppm fast, lane 0 with   | set, constant transmitted skew. Either outcome |
|                    | C = 3 and lane 1 alternating C = 2 and C = 3,  | at a set that misses the bound of section 7.6. |
|                    | lane 1 late by 24 to 32 cycles in single       |                                                |
|                    | cycles and in steps of receive-clock phase.    |                                                |
+--------------------+------------------------------------------------+------------------------------------------------+
| Guard              | Port 2 at 20.625 Gb/s, default thresholds,     | No ``EV_OVERFLOW`` and no overflow bit, no     |
|                    | 4,000 ppm fast, every set C = 2 on both lanes, | added skew, equal removals on both lanes at    |
|                    | one set every 32 blocks, lane 1 late by        | every set, ``LANE_STATUS`` fill never above    |
|                    | 10 cycles, 90 sets.                            | 50, and the guard rule below.                  |
+--------------------+------------------------------------------------+------------------------------------------------+
| Fill matching      | Port 0, C = 3 sets at 3,000 ppm fast with      | An insertion on the emptier lane within two    |
|                    | whole sets lost on lane 0 until lane 1 has     | sets, the skew back within one block, no set   |
|                    | made two removals alone, then C = 2 sets at    | with C = 2 shortened.                          |
|                    | the nominal rate.                              |                                                |
+--------------------+------------------------------------------------+------------------------------------------------+
| Unpaired passes    | Port 0's lane 1 moves its sets 14 blocks       | Both lanes locked and unpaired after the moved |
|                    | (about 48 cycles) after lane 0's, and back at  | set, and no adjustment on either lane until    |
|                    | the next interval.                             | the lanes pair again.                          |
+--------------------+------------------------------------------------+------------------------------------------------+
| Alone              | Port 1 with ``CONTROL`` bit 0 at 0, lane 1     | Lane 1 removes at each set armed by its own    |
|                    | 100 cycles late, lane 0 C = 2 and lane 1       | decision, lane 0 never at a set with C = 2.    |
|                    | C = 3. Then ``CONTROL`` bit 0 at 1 and lane 1  | Then lane 0 defers while lane 1 is down. After |
|                    | unlocked by bad headers with its fill above    | the relock the lanes pair, fill matching       |
|                    | 44, then locked again.                         | brings the fills within one block, and both    |
|                    |                                                | lanes shorten one set together.                |
+--------------------+------------------------------------------------+------------------------------------------------+
| Counts             | A link enable of port 0 with a C = 2 set in    | The set at link enable passes unchanged and    |
|                    | the first 32 symbols forwarded, and C = 3      | bit 24 stays 0. Bit 24 stays 0 on a lane whose |
|                    | after it. Port 2 in TRAINING with its          | C = 2 set lost its first word, and reads 1 on  |
|                    | host-to-device lanes 10,000 ppm fast and no    | a lane that passed it. At least one set is     |
|                    | SKIP sets until the write sides drop words.    | dropped.                                       |
|                    | The testbench finds from the transmitted       |                                                |
|                    | stream which words are dropped and places a    |                                                |
|                    | C = 2 set in the next predicted dropped word,  |                                                |
|                    | with a C = 3 set 32 blocks later, for up to 12 |                                                |
|                    | attempts.                                      |                                                |
+--------------------+------------------------------------------------+------------------------------------------------+
| Thresholds         | ``EB_THRESH`` written with EB_HIGH 41 and 40.  | 41 refused with ``RING_ERR_VALUE`` and the     |
|                    |                                                | register unchanged, 40 accepted.               |
+--------------------+------------------------------------------------+------------------------------------------------+

The guard phase is sized from its drift. At 4,000 ppm with a SKIP ordered
set every 32 blocks of 64b/66b, the fill rises 0.42 symbols per set, so
from EB_START 32 it reaches the guard of 44 after 29 sets, and each removal
at the guard (3.3 symbols) is followed by 8 sets of drift. Its 90 sets
cover two rises and four removals at the guard.

In every run a removal at a set with C = 2 whose count is in time (section
7.6) is accepted only if H of one lane was 44 or more in one of the five
cycles before ``tx_data`` of the first lane loads the last bit ahead of the
set. F's align stage is one of those cycles, so a direction whose fills stay
below the guard shows every deferral exactly. No run aims a clearing write
at the cycle of a pass, so that outcome (interface specification, section
10) is not covered.

18.2 RTL assertions
-------------------

The RTL carries the assertions listed below. They are active in every run
and stand outside synthesis.

=====================  ================================================================
Unit                   Assertion
=====================  ================================================================
``rtmr_tx_realign``    every dibit reaches ``tx_data`` within 7 cycles of its EB read
``rtmr_tx_realign``    the RAB never holds more than its depth
``rtmr_eb_read``       an empty cadence slot occurs only when the EB itself ran dry
``rtmr_eb_read``       the first read after a start takes no word written before lock
``rtmr_lane_align``    in paired mode both lanes are armed in the same cycle
``rtmr_lane_align``    the two passes of one pair apply the same action, or under fill
                       matching one of them applies NONE
``rtmr_link_rx``       no word arrives while the link FIFO is full
``rtmr_link_train``    no cycle's events are lost to a full event queue
``rtmr_ring_hop``      no frame arrives while the previous one is still held
``rtmr_ring_hop``      the register block answers only a request
``rtmr_event_log``     an event is written while its short timestamp can still be
                       completed
=====================  ================================================================

18.3 Other checks
-----------------

The unit testbench of the lane builds it at depths 4, 8 and 16 and drives
one lane with generated 64b/66b and 128b/132b streams, SKIP ordered sets of
2 to 4 blocks and a receive clock offset of 300 ppm either way. It checks
the transmitted stream bit by bit against the received one with exactly the
reported blocks removed or inserted, at every rate, with resets, an
underrun and PRBS errors, and with the assertions active.

Starts from a random state are covered by the gate-level runs of the
sign-off command, which repeat every testbench run from three random states
and from all ones. Those runs are made on netlists only. An RTL run from a
random state is not part of the plan yet, because the RTL assertions fired
there before reset had acted.

The installed ``signoff`` command signs off each level. The project's own
scripts cover a scan shift simulation through every chain, a four-state
Icarus simulation in which no control output is unknown after reset, flat
timing across both levels with extracted parasitics, and the floorplan
targets (utilization, keep-out, pin sides, macro orientation, chains and
routing layers).
