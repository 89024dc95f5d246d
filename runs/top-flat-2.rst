.. =============================================================================
.. top-flat-2.rst - flat timing on the recorded top and the routed partition
.. =============================================================================

================
Run top-flat-2
================

``make rtmr_top.flat-timing`` was run on the top of ``top-signoff-4`` and the
partition of ``port-signoff-4``, both from their final stage with their
extracted parasitics, one session per mode and corner. All four passed::

    flat timing passed in func at slow
    flat timing passed in func at fast
    flat timing passed in shift at slow
    flat timing passed in shift at fast

The worst paths through a partition pin in ``func`` are listed below, in ps.

============  ======  ======  ======  ======  ===========================================================
Instance      Setup   Setup   Hold    Hold    Worst hold path at FF
              SS      FF      SS      FF
============  ======  ======  ======  ======  ===========================================================
``u_port0``   +192.2  +340.6  +75.1   +49.5   ``u_link0`` ``link_data_q[4]`` to the link receiver's input
``u_port1``   +207.7  +355.3  +76.7   +33.6   ``u_link1`` ``link_ready_q`` to ``ready_seen_q``
``u_port2``   +209.3  +356.8  +78.0   +36.1   ``u_link2`` ``link_ready_q`` to ``ready_seen_q``
``u_port3``   +193.8  +342.0  +63.6   +51.2   ``scan_in[34]`` to a scan flop of lane 1
============  ======  ======  ======  ======  ===========================================================

The worst setup path of every instance is a transmit data bit from the
partition's last register to the top's pin. In ``shift`` the hold figures are
those of ``func`` but for ``u_port3`` at FF (+50.7 ps), and setup is bound by
the reset bound (+631.0 ps or more). The boundary holds at least +33.6 ps,
against +5.3 ps in ``top-flat-1`` on the clock tree stages, so a change
inside the partition that moves its view by a few ps leaves the boundary
well clear. The top's own worst hold (+2.7 ps in ``top-signoff-4``) lies on
paths inside the top.
