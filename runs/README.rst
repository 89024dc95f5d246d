.. =============================================================================
.. README.rst - table of the flow runs
.. =============================================================================

================
Tenrec-RTMR Runs
================

Every flow run that decided something is listed below, failed runs
included, and runs that need more than a line have a record of their own in
this folder, named after the run. WNS, TNS and hold are the worst setup
slack, total negative setup slack and worst hold slack in ps at the run's
last stage. Overflow is the global-routing overflow in tracks, and area is
the placed standard-cell area without macros.

=====  ====================  =============  =====  =====  =====  ========  =====  ==========  =====
Run    Name                  Stage reached  WNS    TNS    Hold   Overflow  DRC    Area (um²)  Cells
=====  ====================  =============  =====  =====  =====  ========  =====  ==========  =====
=====  ====================  =============  =====  =====  =====  ========  =====  ==========  =====

No run has been recorded yet.
