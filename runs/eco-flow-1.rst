.. =============================================================================
.. eco-flow-1.rst - first scripted ECO on the routed partition
.. =============================================================================

================
Run eco-flow-1
================

1. Result
=========

The ECO stage (``flow/rtmr_port/eco.tcl``, driven by ``eco/eco.mk``) ran
on a copy of the routed partition of ``closure-1`` with
``make -f Makefile -f eco/eco.mk rtmr_port_eco.final rtmr_port_eco.abstract``
at 4 threads. It routed clean and kept the outline and every pin, but it
misses setup and is far larger than the design notes planned::

    rtmr_port_eco 1_synth took 44 s
    rtmr_port_eco 6_final took 2761 s
    compare: compared 9744, proven equal 9568
    routing violations: 0
    routed_compare: compared 9768, proven equal 9759

The nine endpoints not proven are the ``scan_out`` ports, which synthesis
ties low and scan insertion connects later. This comparison is the
project's own sanity step with Yosys; the sign-off command's equivalence
check has not been run, since the ECO's sign-off configuration does not
exist yet. Die, core and all 1,977 pin shapes were compared with the
frozen database by a scratch script and are identical.

2. Figures
==========

The ECO's figures are listed below.

==========================================  ===========================
Figure                                      Value
==========================================  ===========================
Endpoints whose next state changed          176, and 24 new
Cells copied from the ECO'd synthesis       1,195 (12 of them registers)
Cells placed on spares                      21 (ring 17, lanes 4)
New cells                                   1,174, and 2 from repair
Cells removed                               984
Nets routed again                           2,500
Utilization                                 54.9% to 55.1%
Setup WNS at SS, extracted                  +15.4 ps to -33.5 ps
Setup TNS at SS, extracted                  0 to -312.9 ps
Hold WNS at SS, extracted                   +17.6 ps to +17.7 ps
==========================================  ===========================

3. Diagnosis
============

The cones are cut only at registers and at nets proved equal to frozen
ones, so everything downstream of the new armed-action term in
``rtmr_eb_read`` (the ``cap_q``, ``insert_left_q``, ``remove_word_q`` and
``remove_left_q`` cones of every lane) is rebuilt, placed away from the
spare clusters and timed only on global-routing estimates. The worst path
ends at ``g_lane[3]`` ``cap_q[6]``. The design notes plan a cut at the
loads of ``armed_q`` (one gate per load group), which would keep those
cones as they are. The in-run timing report read global-routing estimates;
the stage now reads the extracted SPEF before its last report, which has
not been run again.

4. Not done
===========

The ECO's sign-off configurations, the reassembly at the top, flat timing
of the ECO'd assembly and the hand-off views. ``eco/eco.mk`` is not yet
included by the Makefile, so ``make signoff`` builds only the frozen
design.
