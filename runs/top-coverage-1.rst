.. =============================================================================
.. top-coverage-1.rst - first recorded coverage check of rtmr_top
.. =============================================================================

====================
Run top-coverage-1
====================

1. Result
=========

The top's coverage check ran with the testbench of
``top-mutants-4``. Every run passes in the coverage build, and both figures
are well above their limits::

    FAIL  coverage     3 of 4 items passed, 220 s
        fail pending/*: nothing fails under the pending row rtmr_top:coverage: remove the row
        note: 1 points in constant functions, or in code that constants switch off, are not counted

    lines     98.056 % (at least 90), 1513 of 1543 covered
    branches  96.925 % (at least 90), 725 of 748 covered

The check fails only on its pending row, which the result has made stale.
The figures of both levels are listed below. The partition's figures come
from ``port-coverage-2``, and each module counts once at either level.

============  ===================  ===================  ==========
Level         Lines                Branches             Check time
============  ===================  ===================  ==========
rtmr_port     99.1% (1023/1032)    98.7% (472/478)      97 s
rtmr_top      98.1% (1513/1543)    96.9% (725/748)      100 s
============  ===================  ===================  ==========

The check time is the wall time of ``--only coverage -j 4`` alone. Run
together with the bench and mutant checks on a machine shared with other
jobs, the coverage check took 180 s at the partition and 220 s at the top.

2. Not covered
==============

The top adds 17 branches to the partition's six, all in the sideband
engines, the event log and the top registers. Most of them are the waiting
arm of a state that the design leaves in the next cycle in every run, for
example a register-space grant or a log read that is never held off, and
one is the default arm of a state decode. The others are line faults that
no run drives: a start bit shorter than half a bit, a stop bit at 0, and a
frame that breaks off before its end. No exclusion is needed or written.

3. Bench time
=============

The bench check sums the CPU time of the ten runs as ``rtl_simulation_s``.
The runs of the testbench before and after ``top-mutants-4`` were also
timed one after another in the same build, on the same shared machine. The
results are listed below.

=================================  ===========  ===========
Measure                            Before       After
=================================  ===========  ===========
Ten runs in turn, mutant build     27.6 s       26.7 s
``rtl_simulation_s``, bench check  not run      31.5 s
=================================  ===========  ===========

Single runs vary by up to half from one measurement to the next on this
machine, so the two testbenches cost about the same. The limit is 40 s.

4. Open
=======

The pending rows ``rtmr_port:coverage`` and ``rtmr_top:coverage`` must be
removed, and the coverage check is to join the bench steps of CI at both
levels.
