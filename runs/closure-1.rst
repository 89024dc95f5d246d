.. =============================================================================
.. closure-1.rst - clean make signoff of the closure RTL
.. =============================================================================

=================
Run closure-1
=================

1. Result
=========

``make THREADS=8 signoff`` ran from a clean checkout of commit ``90aed97``
with an empty build folder. It rebuilt both levels to GDS, the partition
first, wrote the partition's abstract and its Liberty views one corner per
session, ran ``signoff`` on the partition and then on the top, and then the
project's own checks. The flow took 79 minutes (partition 34, top 45).
Neither level is signed off::

    SIGNOFF FAIL rtmr_port (not signed off): 27 passed; failed: gatesim, record; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL rtmr_top (not signed off): 26 passed; failed: gatesim, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

Timing, drop, DRC, LVS, equivalence, crossings, the RTL testbench,
coverage and mutants pass at both levels. Three causes account for every
failure:

* ``gatesim`` at both levels::

    fail synth/test=resets_alone: fails from seed1, seed2, seed3: BENCH FAIL (2 errors), after: [6104.750 ns] ERROR receive reset alone: direction 5 adds 20 bits of skew (output 20, input 1.09, stream 0, expected 0)
    fail final/test=skip_align: fails from seed2: BENCH FAIL (2 errors), after: [12842.250 ns] ERROR skip alignment lane restart: direction 0 adds -20 bits of skew (output -6, input 14.09, stream 13, expected 14)

* ``electrical`` at the top::

    fail slew/func/SS: 1 pins over; worst u_ring_entry/u_hop/_1352_/Y 0.3292 ns (at most 0.32)
    fail slew/func/FF: 23 pins over; worst u_sideband2/_1169_/B 0.3258 ns (at most 0.32), u_sideband2/_1170_/A2 0.3256 ns (at most 0.32)

* ``record`` at both levels, whose figures in ``runs/signoff.csv`` are
  those of the frozen RTL, and ``levels`` at the top, which fails because
  the partition's run failed.

2. Diagnosis
============

Restart skew. The testbench holds a single-lane restart to zero added
skew. The RTL run, from seed 1, meets it. The gate-level runs start every
flip-flop from a random state (seeds 1 to 3), and in some of them the
restarted lane lands exactly one symbol (20 bits) early or late. The start
decision compares the crossed symbol counts of both lanes, so a difference
of one symbol means that the crossing or the sampling phase of the counts
is not yet taken into account. The fix belongs in the RTL; until then the
miss stands in ``signoff/pending`` and the check stays strict.

Slew. The 23 pins at FF are the loads of one net, ``u_sideband2/net1780``,
which a ``BUFx10`` drives to 74 NOR2 and AO21 inputs. The flow's repair sets
no fanout limit, and neither Liberty nor the constraints give one, so the
net was never split. The SS miss is the output of ``_1352_`` in the ring
entry's hop. A fanout limit in the top's repair, or a repair step on the
routed database, is the fix, and neither has been run.

3. Figures
==========

The figures of the sign-off runs are compared below with those of the
frozen RTL, which ``port-signoff-4`` and ``top-signoff-4`` signed off.

===========================  ==================  ==================
Figure                       Frozen (95467e3)    closure-1
===========================  ==================  ==================
Partition setup slack        +17.1 ps            +15.4 ps
Partition hold slack         +10.7 ps            +8.3 ps
Partition drop, VDD / VSS    0.68% / 0.64%       0.58% / 0.64%
Partition placed cells       41,761              43,617
Partition synthesized cells  37,782              39,562
Partition utilization        52.6%               54.9%
Partition mutants            30/30, 19/20        29/30, 19/20
Partition coverage           99.1% / 98.7%       99.2% / 98.8%
Top setup slack              +17.4 ps            +10.3 ps
Top hold slack               +2.7 ps             +4.7 ps
Top drop, VDD / VSS          1.78% / 1.86%       1.81% / 1.90%
Top placed cells             38,519              38,517
Top power                    206.3 mW            209.8 mW
Top mutants                  27/30, 16/20        28/30, 15/20
Top coverage                 98.1% / 96.9%       98.1% / 97.1%
DRC, both levels             0                   0
===========================  ==================  ==================

The partition plus top drop is 2.40% on ``VDD`` and 2.54% on ``VSS``
against 3%. The project's own checks gave the figures below (``make
figures``, ``make unit-cells``).

==============================================  ==============  ==============
Figure                                          rtmr_port       rtmr_top
==============================================  ==============  ==============
SLVT share of cells                             21.2%           0.5%
Utilization                                     54.9%           81.7%
core_clk port registers, insertion (ps)         194.2 to 217.4  257.7 to 295.6
core_clk port-register skew                     23.2 ps         37.9 ps
Receive clocks, port-register skew              1.7 to 26.5 ps  n/a
ring_clk port-register skew                     3.0 ps          6.3 ps
==============================================  ==============  ==============

The SLVT share of the whole chip is (4 x 43,617 x 21.2% + 38,517 x 0.5%)
/ 212,985, which is 17.5%.

Flat timing across both levels (``make rtmr_top.flat-timing``, both
netlists with their extracted parasitics) passed in both modes at both
corners. The worst boundary path of any placement is listed below.

=====  ======  =============  ============
Mode   Corner  Setup (ps)     Hold (ps)
=====  ======  =============  ============
func   SS      +164.5         +65.5
func   FF      +343.0         +25.4
shift  SS      +641.1         +65.5
shift  FF      +739.9         +25.4
=====  ======  =============  ============

The whole run took 151 minutes at 8 threads.

4. Mutant survivors
===================

Both draws pass at both levels. The survivors are listed below, and none
has yet a test or a written reason.

=========  ========  =====================================================================
Level      Mutant    Change
=========  ========  =====================================================================
partition  1 (all)   bit 4 of ``-block_step`` stuck at 0 in lane 1's ``dibit_step``
partition  110       lane 3's PRBS clock gate ``in_reset`` stuck at 1
top        7 (all)   window count of ``u_port2.g_direction[1]`` after a pair event
top        33 (all)  the EB register file of ``u_port0`` lane 0 written on the falling edge
top        93        sideband 0's local field capture while idle
top        94, 98    pairing window of ``u_port3.g_direction[1]``
top        99        ``!jump`` inverted in lane 3's read launch (the removal hold)
top        102       block lock's ``locked_q`` stuck at 0 in ``good_q`` of ``u_port3`` lane 1
=========  ========  =====================================================================

5. Not run or not checked
=========================

``--record`` was not used, since neither run passed. The keep-out wire
check and the column utilization were added after this commit (commit
``50501b0``) and were run on this run's routed top on their own::

    keep_out             pass  40.000 x 30.000 um centred on the south edge, blocked on M1 to M7, no cell, row or grid inside
    column_utilization   55.2% of 10486 um2 outside the keep-out
    channels             pass  10.368 and 10.368 um, at most 12.0 um, no row or cell inside
    keep-out 174.832 0.000 214.832 30.000 um: no signal wire inside, 39586 nets read

The wire check was seen to fail on a copy of the frozen top's DEF with one
wire moved into the keep-out (``1 signal nets wired inside, _00_``).
