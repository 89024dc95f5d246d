.. =============================================================================
.. gates-99-1.rst - the mutant-99 phase on release 1.0's netlists
.. =============================================================================

================
Run gates-99-1
================

The phase of ``eb_thresholds`` that catches the top's mutant 99 (port 3 at
64b/66b, removals at every offset of the EB word, ``survivors-2``) came
after release 1.0 and had run on the RTL only. This run gave it to the
sign-off command's gate-level simulation on release 1.0's netlists, with
the testbench of commit ``1689901`` and the databases of ``release-1``::

    signoff run signoff/rtmr_top.toml --only gatesim -j 3
    signoff run signoff/rtmr_top_eco.toml --only gatesim -j 3

Every run passed on the synthesized and the routed netlist, from three
random start states and from all ones, at both tops. The results are listed
below.

=================  =====================  =======  ==========================
Configuration      Runs                   Time     Result
=================  =====================  =======  ==========================
``rtmr_top``       11 runs, 2 netlists    479 s    22 of 22 items pass
``rtmr_top_eco``   12 runs, 2 netlists    535 s    24 of 24 items pass
=================  =====================  =======  ==========================

The line of the phase at both netlists of the frozen top reads::

    synth/test=eb_thresholds pass passes from seed1, seed2, seed3, ones
    final/test=eb_thresholds pass passes from seed1, seed2, seed3, ones

The mutant draw of the top was not repeated in this run. Its figures with
the phase come from the sign-off runs of release 1.1 (``release-1.1``).
