.. =============================================================================
.. port-synth-1.rst - first synthesis of rtmr_port
.. =============================================================================

==================
Run port-synth-1
==================

1. Result
=========

The first synthesis of the full partition RTL ran at ``TX_REALIGN_DEPTH``
8 with LVT cells only. Yosys reported these lines for ``rtmr_port``::

    42028  5246.83 cells
     4740 1.38E+03   DFFHQNx1_ASAP7_75t_L
        4  329.652   fakeregfile_32x46
   Chip area for top module '\rtmr_port': 5246.829900

The partition came out at 1.75 times its estimate of 24,000 cells. The
largest units of one lane were ``rtmr_tx_realign`` (2,397 cells),
``rtmr_eb_read`` (1,621) and ``rtmr_prbs_check`` (1,441).

2. Diagnosis and fix
====================

The read scheduler caps every slot so that no bit waits behind more than 80
bits (40 dibits), which keeps it within 7 cycles. Entries of the RAB past
the fourth symbol therefore never hold data at any depth, and at depth 8
they and the wider join shifter cost 554 cells per lane for nothing. The
lane unit testbench passes 67 of 67 runs at each of the depths 4, 8 and 16,
with identical behaviour.

``TX_REALIGN_DEPTH`` was set to 4 in ``rtmr_port`` and ``rtmr_lane``, the
smallest depth of the allowed range. Synthesis now also maps to SLVT cells
under the 28% limit. The figures before and after are listed below.

==============================  ================  ================
Figure                          ``port-synth-1``  ``port-synth-2``
==============================  ================  ================
Depth                           8                 4
Flavours                        LVT               LVT and SLVT
Cells                           42,028            37,618
Area (um²)                      5,246.8           4,779.8
Flip-flops (``DFFHQNx1``)       4,740             4,328
``rtmr_tx_realign``, one lane   2,397             1,843
``rtmr_prbs_check``, one lane   1,441             829
==============================  ================  ================

3. Open
=======

The partition is still about 1.6 times its estimate, and that excess does
not depend on the depth. The split by unit is in the specification,
section 2.6. These counts come before scan insertion, hold repair and
routing.
