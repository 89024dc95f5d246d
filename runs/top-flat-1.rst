.. =============================================================================
.. top-flat-1.rst - first flat timing across both levels
.. =============================================================================

================
Run top-flat-1
================

1. Result
=========

The flat timing script was run on both levels' clock tree stages, with
parasitics estimated from placement, so its figures are estimates. Each
mode and corner had a session of its own, and all four passed. The worst
paths through a partition pin are listed below, in ps.

============  ======  ======  ======  ======  =====================================================
Instance      Setup   Setup   Hold    Hold    Worst hold path
              SS      FF      SS      FF
============  ======  ======  ======  ======  =====================================================
``u_port0``   +180.9  +329.7  +126.6  +64.4   ``scan_in[8]`` to the ring hop's first scan flop
``u_port1``   +234.4  +376.7  +46.8   +14.6   ``link_dn_ready`` to ``u_link1`` ``ready_seen_q``
``u_port2``   +235.2  +377.5  +36.5   +5.3    ``link_dn_ready`` to ``u_link2`` ``ready_seen_q``
``u_port3``   +181.7  +330.4  +121.1  +60.5   ``scan_in[35]`` to the ring hop's first scan flop
============  ======  ======  ======  ======  =====================================================

The figures are those of ``func``. In ``shift`` the hold figures were the
same and setup was bound by the reset bound instead (+553.0 ps or more).
The worst setup path of every instance is a transmit data bit, from the
partition's last register to the top's pin.

2. Flat against the top alone
=============================

The top repairs hold on the partitions' views with 15 ps of margin, so it
saw no hold slack below +15 ps on ``link_dn_ready``. Flat timing reads
+5.3 ps on the same path at FF, 10 ps less. The view was written from the
partition's clock tree stage, whose insertion delay is 45 to 70 ps over the
routed partition's, so this gap is expected to change with the routed
view. It stays inside the margin.

3. Check of the check
=====================

The script must fail on a negative slack. With 400 ps more setup
uncertainty on ``core_clk`` (``tests/cases/flat_timing_late_link.tcl``),
it reported::

    u_port0  setup      -219.1  u_port0/g_lane[0].u_lane/u_lane_tx/data_q[19]$_SDFFE_PN0P_/QN p0_d0_tx_data[19]
    flat timing failed in func at slow: u_port0 setup -219.1 ps, u_port1 setup -165.6 ps, u_port2 setup -164.8 ps, u_port3 setup -218.3 ps

and exited with 1. A first reading of the views failed on 824 drivers
without parasitics. They drive nets that nothing reads (spare cells and
unused register bits) or, before the tree is built, ideal clock nets, and
the script now leaves exactly those out.

4. Open
=======

No routed view of either level was timed in this run.
