.. =============================================================================
.. port-signoff-4.rst - partition sign-off on the GDS without timestamps
.. =============================================================================

==================
Run port-signoff-4
==================

The top's levels check of ``top-signoff-2`` failed because the partition's
GDS had been written again after the partition's run, with the same layout
and a new header timestamp, so no partition run had judged the file that the
top read. The GDS writer now saves without timestamps, and two runs of it
on the same DEF gave the same file (MD5 ``89cb8429...`` both times). The
final stage reran on the unchanged routed database, because the writer is
one of its inputs, and the partition was judged again::

    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rtmr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are those of ``port-signoff-3``, as listed below.

================  ================  ================
Figure            port-signoff-3    port-signoff-4
================  ================  ================
Setup slack       +17.1 ps          +17.1 ps
Hold slack        +10.7 ps          +10.7 ps
Drop VDD / VSS    0.68% / 0.64%     0.68% / 0.64%
Placed cells      41,761            41,761
Die area          10,787 um²        10,787 um²
================  ================  ================

The die-area goal now appears twice, once from the locked limits and once
from the partition's own configuration, with the same value.
