.. =============================================================================
.. design_review.rst - review findings on the plan and their fixes
.. =============================================================================

==========================
Tenrec-RTMR Design Review
==========================

1. Scope
========

The plan of Tenrec-RTMR was reviewed twice before design work, each time
against the product requirements and the plan alone. The reviews worked
concrete cases through the plan (area and pin counts against the
floorplan, timing budgets across the boundaries and corners, the clock and
power plans and the design's own hazards) and reported only faults that
they could show with a failing case. The plan was then fixed, and the
specification describes the fixed design. A serious finding breaks a
requirement or loses data. A minor finding costs margin or a figure.

Architecture changes made after this point go through the same review and
add rows here.


2. Design Review of the Plan
============================

The findings of the plan's design review are listed below.

+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| ID  | Failing case                             | Severity | Fix, or reason for none                  | Covered by                   |
+=====+==========================================+==========+==========================================+==============================+
| R1  | A SKIP removal after the EB leaves 3.3   | serious  | Block lock and ordered-set marking moved | ``skip_align`` and the lane  |
|     | cadence slots (6.6 at 128b/132b) without |          | ahead of the EB. Tags mark SKIP starts,  | unit testbench with the      |
|     | data, and an insertion after stage 4     |          | a removal steps the read pointer over    | latency assertion,           |
|     | delays symbols already read, so the      |          | the block, an insertion holds the read   | specification section 5.8    |
|     | cadence or the 7-cycle latency breaks.   |          | and re-reads the boundary symbol, and    |                              |
|     |                                          |          | the core pipeline is short (issue,       |                              |
|     |                                          |          | align, append) with a write-through.     |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| R2  | In a seven-stage pipeline a bit that     | serious  | A three-stage pipeline with a            | latency assertion in         |
|     | meets the idle cadence cycle, a bit      |          | write-through, and a read scheduler      | ``workload``                 |
|     | phase split or the second symbol of an   |          | whose cap keeps every dibit within the 7 |                              |
|     | EB word leaves in cycle 8.               |          | cycles (specification section 5.4).      |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| R3  | One cadence for every rate drains the EB | serious  | A cadence per lane rate (33/34, 16/17,   | ``rates``                    |
|     | in about 62 ns at 10 Gb/s and 1 us at    |          | 33/68, 8/17), shared by the two lanes of |                              |
|     | 20.0 Gb/s.                               |          | a direction.                             |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| R4  | With ready and data registered at both   | serious  | A larger receive FIFO, finally eight     | link FIFO assertion,         |
|     | ends four words arrive after ready       |          | entries (S4).                            | ``events``                   |
|     | falls, and a two-entry skid buffer drops |          |                                          |                              |
|     | words when its consumer stalls.          |          |                                          |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| R5  | The two lanes number their SKIP ordered  | serious  | Lane alignment pairs the two lanes'      | ``skip_align`` (late lock,   |
|     | sets from different starts, so a late    |          | passes of a set within 32 cycles and     | corrupted SKIP blocks, lane  |
|     | lock, a corrupted set or a lane reset    |          | arms both lanes together. An unpaired    | restart)                     |
|     | makes them adjust different sets and     |          | pass, loss of lock or lane reset drops   |                              |
|     | adds 66 or 132 bits of skew.             |          | the pairing until two passes pair again. |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| R6  | With toggles at 1 after an odd number of | serious  | The handshake uses four-phase request    | ``resets_alone``,            |
|     | accesses, a core reset alone replays the |          | and acknowledge levels, both resets hold | ``resets_min`` (resets swept |
|     | held write and a ring reset alone        |          | both ends of it, and a node answers      | over a handshake)            |
|     | invents an access to address 0.          |          | ``RING_ERR_RESET`` while its core side   |                              |
|     |                                          |          | is in reset.                             |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| R7  | A receive reset alone moves three Gray   | serious  | Each lane reset and the core reset hold  | ``resets_alone``,            |
|     | bits at once and leaves a fill of 51     |          | both ends of the EB, the write side      | ``resets_min`` (resets swept |
|     | words in 32, and a core reset alone lets |          | ignores ``rx_valid`` until both are      | over a pointer transfer)     |
|     | the EBs take words while their reader is |          | released, both pointers restart at 0 and |                              |
|     | in reset.                                |          | the lane reads unlocked until then.      |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| R8  | Periods and the throughput goal were     | minor    | The limits give 0.9411 ns with 28.3 ps   | sign-off timing check,       |
|     | rounded the easy way (0.9412 ns, 28.2    |          | setup uncertainty, 0.9697 ns for the     | ``workload`` figure          |
|     | ps, 0.970 ns, 20.6 Gb/s).                |          | receive clocks and 20.625 Gb/s measured  |                              |
|     |                                          |          | over whole cadence periods.              |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| R9  | A clock gate closed during reset keeps a | minor    | The gate's functional enable is forced   | four-state simulation        |
|     | counter behind it at its old value,      |          | while its domain is in reset.            | script, ``prbs`` (reset with |
|     | unknown at power-up.                     |          |                                          | gated counters non-zero)     |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| R10 | The cell estimate left out about 290     | minor    | The unit tables carry the hold buffers.  | ``port-synth-1``,            |
|     | hold buffers per EB SRAM and 600 at the  |          | The depth was set after the first        | ``port-place-1``             |
|     | top, so a depth set from synthesis lands |          | placement, at 4, because entries past    |                              |
|     | three steps high.                        |          | the fourth symbol never hold data.       |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| R11 | The partition's port budgets are not     | minor    | None. The budgets follow the top         | flat timing script           |
|     | locked.                                  |          | floorplan that the project designs, so   |                              |
|     |                                          |          | they stand in the partition's own        |                              |
|     |                                          |          | configuration with their derivation in   |                              |
|     |                                          |          | the specification, and flat timing       |                              |
|     |                                          |          | catches a budget that does not add up.   |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| R12 | The ``cells`` ceilings are twice the     | minor    | None. The ceiling guards against a       | runs table, die-area goal    |
|     | estimates.                               |          | runaway synthesis. The size is held by   |                              |
|     |                                          |          | the placed count in the runs table and   |                              |
|     |                                          |          | by the die-area goal that the outline    |                              |
|     |                                          |          | adds at RTL freeze.                      |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+


3. Second Review
================

A second review of the fixed plan worked the cases of a lane that fails or
restarts next to a healthy one, compliance traffic and the top link under
stalls. Its findings are listed below.

+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| ID  | Failing case                             | Severity | Fix, or reason for none                  | Covered by                   |
+=====+==========================================+==========+==========================================+==============================+
| S1  | A lane in reset or unlocked stops SKIP   | serious  | Single-lane mode, in which the healthy   | ``resets_alone``,            |
|     | adjustment in its direction, and the     |          | lane adjusts alone from its own fill.    | ``skip_align`` (late lock)   |
|     | healthy neighbour's EB overflows.        |          |                                          |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| S2  | PRBS data carries no SKIP ordered sets,  | serious  | In compliance mode the reads are         | ``prbs`` at offsets up to    |
|     | so clock offset overflows the EB in      |          | decoupled from the cadence and feed the  | 9,000 ppm                    |
|     | compliance mode and the checker counts   |          | checker as words arrive.                 |                              |
|     | false errors.                            |          |                                          |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| S3  | Each removal leaves one read short and   | serious  | Reads use both symbols of a word and run | ``skip_align``, ``workload`` |
|     | nothing refills the RAB, so a few        |          | in idle slots and ahead of a removal.    | (no empty cadence slot), RAB |
|     | removals empty it.                       |          |                                          | assertion                    |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| S4  | A four-entry link FIFO that lowers ready | serious  | Eight entries, and ready while more than | link FIFO assertion,         |
|     | while fewer than four entries are free   |          | four are free. The sender registers      | ``events``                   |
|     | has three left for the four words in     |          | ready too, so at most three words follow |                              |
|     | flight, and overflows when its consumer  |          | a fall of ready (specification section   |                              |
|     | stalls.                                  |          | 2.4).                                    |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| S5  | A copied reset that asserts              | serious  | The reset synchronizer's output          | ``resets_min`` (resets swept |
|     | asynchronously clears the two flip-flops |          | flip-flop asserts on a clock edge, and   | over a handshake)            |
|     | of a handshake in different cycles and   |          | both ends of the handshake leave reset   |                              |
|     | can start a false register write.        |          | together.                                |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| S6  | Restarting one lane adds lasting         | serious  | After re-pairing, the fuller lane        | ``resets_alone``,            |
|     | lane-to-lane skew, because the restarted |          | removes or the emptier lane inserts      | ``skip_align`` (lane         |
|     | lane starts reading at a fill of 32      |          | alone until the fills match within one   | restart)                     |
|     | while its neighbour's fill can lie       |          | block.                                   |                              |
|     | anywhere from 24 to 40.                  |          |                                          |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+


4. Review of the ECO'd Revision
===============================

The ECO'd revision (specification, section 19) was reviewed by a reviewer
who received the requirements and the specification only. The findings are
listed below. E1 to E7 are covered by the run ``min_count`` (specification,
section 19.9), and E8 by the range of the frozen register and the run
``eb_thresholds``.

+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| ID  | Failing case                             | Severity | Fix, or reason for none                  | Covered by                   |
+=====+==========================================+==========+==========================================+==============================+
| E1  | Both C = 2, rate 0, 200 ppm fast, skew   | serious  | The term acts on the first lane's align  | ``min_count``, phases guard  |
|     | 10 cycles, fills 43 and 44. Withholding  |          | stage in the same cycle and loads both   | and late count (equal action |
|     | first holds in the first lane's align    |          | armed registers. Its pass then masks it, | on both lanes at every set)  |
|     | stage, after that lane removed, so the   |          | so the partner applies the same action.  |                              |
|     | partner keeps its block.                 |          | One reference cycle is stated.           |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| E2  | Fills two blocks apart, C = 2 on every   | serious  | A withheld matching removal becomes an   | ``min_count``, phase fill    |
|     | set at nominal rate. The matching        |          | insertion on the emptier lane, which     | matching (skew within one    |
|     | removal is withheld at every set, so the |          | corrects the same block and shortens no  | block within two sets)       |
|     | skew stays.                              |          | set. Restarts no longer part the fills.  |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| E3  | A checker built from the interface rules | minor    | Fill matching, the lost pair after a     | ``min_count``, every phase   |
|     | fails on every matching removal and on a |          | withheld set and the unpaired modes are  | (either outcome past the     |
|     | lost pair after a withheld set.          |          | stated, and a count past the bound may   | bound, always joint)         |
|     |                                          |          | go either way, always joint.             |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| E4  | Fills between 43 and 45 for 40 cycles.   | minor    | Withheld when both fills are below 44 in | ``min_count``, guard rule    |
|     | The outcome hangs on one cycle that no   |          | any cycle up to the align stage. The     | from the held-symbol count   |
|     | port or register shows.                  |          | testbench checks it from its own count   |                              |
|     |                                          |          | of held symbols.                         |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| E5  | EB_HIGH 43 arms a removal only at a fill | minor    | EB_HIGH is limited to 40 in the ECO'd    | ``min_count``, phase         |
|     | of 44, the guard itself, so almost no    |          | revision and a higher write is refused.  | thresholds                   |
|     | set is deferred.                         |          | The frozen revision keeps 43.            |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| E6  | A full EB drops a C = 2 set, and the     | minor    | Each new count reloads the flag. Sets in | ``min_count``, phase counts  |
|     | stale flag marks the next set, whose C   |          | the EB when the read starts are stated   |                              |
|     | is 3.                                    |          | to set no bit.                           |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| E7  | One lane unlocked with a full EB, or     | minor    | Outside paired mode each lane withholds  | ``min_count``, phase alone   |
|     | ``CONTROL`` bit 0 at 0: the other lane's |          | from its own flag and fill.              |                              |
|     | flag or fill blocks or forces deferral.  |          |                                          |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| E8  | EB_LOW = EB_START = 0 was in range, and  | minor    | Fixed by the range 12 <= EB_LOW,         | ``eb_thresholds``            |
|     | the read starts on an empty EB and       |          | EB_LOW + 13 <= EB_HIGH <= 43 and         |                              |
|     | underruns again and again.               |          | EB_LOW <= EB_START <= EB_HIGH.           |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+


The state of each finding in release 1.0 is listed below. Release 1.0 is
commit ``0ba9a2a``, and its sign-off run ``release-1`` ran ``min_count``
on the ECO'd RTL and on the synthesized and routed netlists of both ECO'd
levels, from three random start states and from all ones, and every run
passed.

=====  ======================================================================
ID     State in release 1.0
=====  ======================================================================
E1     closed by ``min_count`` (phases guard and late count) in ``release-1``
E2     closed by ``min_count`` (phase fill matching) in ``release-1``
E3     closed by ``min_count`` (every phase) in ``release-1``
E4     closed by ``min_count`` (guard rule) in ``release-1``
E5     closed by ``min_count`` (phase thresholds) in ``release-1``
E6     partly closed. The link enable with a C = 2 set in the EB is run. The
       case of an overflow that drops a C = 2 set is not run, because the
       testbench cannot aim the dropped word at a chosen set (row
       ``eco_counts_dropped_set`` of the pending list)
E7     closed by ``min_count`` (phase alone) in ``release-1``
E8     reopened by run ``eb-start-1``. A lane started at EB_START = EB_LOW
       underruns before its first insertion when the receive clock is slow
       by the largest offset that the drift rule allows, so the rule
       EB_LOW <= EB_START does not fix the case. Release 1.1 takes it up
       (section 5)
=====  ======================================================================


5. Review of Release 1.1
========================

The rules of release 1.1 (specification, section 20) were reviewed by a
reviewer who received the requirements and the specification only and
worked cases through every band, both framings, both offset signs,
restarts, single-lane mode and the minimum-count deferral. Each finding was
then run on the release 1.1 RTL and on release 1.0's ECO'd RTL (run
``review-probe-1``). The findings are listed below. F1 and F3 to F7 and the
probes' own finding O1 hold in release 1.0 as well. F1 and F6 are fixed in
release 1.1. The others concern starts beside a partner, rate changes and
the return to paired mode, and they remain open in release 1.1, whose change
does not reach them.

+------+------------------------------------------+----------+------------------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none                  | Covered by             |
+======+==========================================+==========+==========================================+========================+
| F1   | A lane that starts alone forwards the    | serious  | Fixed in release 1.1 by the lock point   | ``eb_thresholds``      |
|      | symbols left in its buffer from before   |          | of section 20.1: no read starts on a     | start phases; the slip |
|      | its lock (10 to 20 symbols at every link |          | word written before lock, alone or at    | check of every run;    |
|      | enable), and a lane that starts at its   |          | the partner's delay. Open in release     | the start assertion of |
|      | partner's delay forwards about 38. A     |          | 1.0. The first revision of release 1.1   | ``rtmr_eb_read``       |
|      | SKIP set among them is not passed, so    |          | still showed it.                         |                        |
|      | the first pass after a start can be      |          |                                          |                        |
|      | unpaired and the adjustment comes one    |          |                                          |                        |
|      | set late: at the drift limit 55.9 of 56  |          |                                          |                        |
|      | stored at 128b/132b with a fast clock,   |          |                                          |                        |
|      | 2.1 symbols with a slow one. When the    |          |                                          |                        |
|      | one-bit slip of block lock falls inside  |          |                                          |                        |
|      | a SKIP set that such a start forwards,   |          |                                          |                        |
|      | the set leaves the chip broken.          |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| F2   | Lane 0 never locks while lane 1 is       | serious  | Not a fault of the RTL. The unlocked     | ``review-probe-1``,    |
|      | locked: lane 1 defers its start while    |          | lane's fill returns to zero each time it | case F2                |
|      | lane 0's fill is at EB_START and could   |          | reaches EB_START, so lane 1 starts (fill |                        |
|      | wait until it overflows.                 |          | 32, no overflow flag after 10 us).       |                        |
|      |                                          |          | Section 20.1 now states it.              |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| F3   | A lane starts at the delay of a partner  | serious  | Fixed in release 1.4. The partner counts | ``rate_skew``, rate    |
|      | that forwards while unlocked. Slow       |          | as steady only while it is locked at the | changes with the       |
|      | clock: start at fill 8, underrun 1.6 us  |          | current rate and 40 EB words have been   | partner late (a        |
|      | later although the lane never lost lock. |          | written since its last drop, and the     | partner that forwards  |
|      | Fast clock: 95 overflow events while it  |          | waiting lane needs 40 of its own         | unlocked); no run aims |
|      | waits, start at fill 62.                 |          | (specification, section 5.9). Open in    | at a loss of lock in   |
|      |                                          |          | releases 1.0 to 1.3.                     | mid-traffic            |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| F4   | After a rate change the read restarts 4  | serious  | Fixed in release 1.4. Every rate change  | ``rate_skew`` (D8)     |
|      | cycles later on the stale lock and old   |          | toggles a rate epoch, block lock drops   |                        |
|      | data, and rejoins without a restart when |          | lock when it arrives, and the lane       |                        |
|      | the lane relocks at the new framing. The |          | counts as unlocked until the epoch has   |                        |
|      | partner can then start at its delay      |          | come back and lock has been seen low, so |                        |
|      | (F3).                                    |          | both reads stay stopped until lock at    |                        |
|      |                                          |          | the new rate (specification, section     |                        |
|      |                                          |          | 5.4). Open in releases 1.0 to 1.3.       |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| F5   | Lane 0 arms an insertion alone while     | serious  | Open in 1.1 and 1.0. An action armed     | ``review-probe-1``,    |
|      | lane 1 is unlocked, and lane 1's relock  |          | alone would be kept when pairing         | case F5                |
|      | enters paired mode, which disarms it.    |          | resumes.                                 |                        |
|      | The insertion comes one set late: lowest |          |                                          |                        |
|      | fill 3 symbols in the band 12/25 at      |          |                                          |                        |
|      | 4,000 ppm slow, against 5.4.             |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| F6   | The pairing allowance of section 7.1     | serious  | Fixed in release 1.1: PAIR_WINDOW is 40  | ``review-probe-1``,    |
|      | takes one block as 3.2 ns at 64b/66b,    |          | cycles, which covers the allowance of 30 | case F6;               |
|      | but a block takes 6.4 ns at 10.3125      |          | ns less one block at every rate with one | ``skip_align`` pairing |
|      | Gb/s, and the window of 32 cycles leaves |          | EB word and one cycle of start error     | phase (20 Gb/s rates)  |
|      | out one EB word of pass movement. At     |          | (specification, section 20.3). Open in   |                        |
|      | rate 2 with 25 ns of receive skew one    |          | release 1.0.                             |                        |
|      | lone removal parts the passes by 33      |          |                                          |                        |
|      | cycles, the lanes stay unpaired and lane |          |                                          |                        |
|      | 1 overflows. At 128b/132b with 23.4 ns   |          |                                          |                        |
|      | one lone insertion adds 132 bits of      |          |                                          |                        |
|      | skew.                                    |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| F7   | A lane that waits at its partner's delay | serious  | Open in 1.1 and 1.0 (see O1). A lone     | ``review-probe-1``,    |
|      | and whose partner is reset starts alone  |          | start would begin EB_START behind the    | case F7                |
|      | 20 symbols above EB_START (fill 52). The |          | write pointer.                           |                        |
|      | starting lane stayed below 56 in 18      |          |                                          |                        |
|      | starts, but its partner, waiting in      |          |                                          |                        |
|      | turn, overflowed.                        |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| O1   | Found by the probes: a lane parked at    | serious  | Open. The parked read would follow the   | ``review-probe-1``,    |
|      | its partner's delay overflows whenever   |          | write pointer when the partner's delay   | cases F3 and F7        |
|      | that delay is about 50 symbols or more,  |          | exceeds the room left. Since release 1.4 |                        |
|      | with a locked partner as with an         |          | a lane that overflowed, or whose partner |                        |
|      | unlocked one, against section 5.9.       |          | did, starts at the partner's delay only  |                        |
|      |                                          |          | after 40 words without a drop (F3).      |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| M1   | Interface section 12.2 said that every   | minor    | Fixed in the text.                       | none needed            |
|      | symbol after a start is transmitted,     |          |                                          |                        |
|      | which removals contradict.               |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| M2   | The fast-clock bound of section 20.2 did | minor    | Fixed in the text: the word rounding,    | ``eb_thresholds``      |
|      | not add up, and the one adjustment       |          | the fill lag and the RAB's symbol give   | (start phases)         |
|      | against the offset at a start was stated |          | EB_START + 6, and either end can make    |                        |
|      | for one end only.                        |          | one adjustment.                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| M3   | Zero added skew after a start was stated | minor    | Fixed in the text, which refers to       | ``skip_align``,        |
|      | without the terms of section 5.9.        |          | section 5.9's bound.                     | ``resets_alone``       |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| M4   | The run plan and earlier sections were   | minor    | Section 20.4 lists the replaced          | none needed            |
|      | not updated for release 1.1.             |          | statements, and section 20.6 the runs.   |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| M5   | The six-bit sum EB_LOW + 4 wraps, so     | minor    | Stated in section 20.2. Both writes are  | ``review-probe-1``,    |
|      | writes 0x0000_093C and 0x0003_283F must  |          | refused.                                 | case M5                |
|      | be refused by the band rule.             |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| M6   | When a new EB_START takes effect for a   | minor    | Stated in section 20.2: the next cycle.  | ``review-probe-1``,    |
|      | lane waiting to start was not stated.    |          |                                          | case M6                |
+------+------------------------------------------+----------+------------------------------------------+------------------------+

The lock point that fixes F1 was reviewed again by a reviewer who received
the requirements and the specification only. Its findings are listed below,
with O2, which was found while the testbench's skew check was rewritten.

+------+------------------------------------------+----------+------------------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none                  | Covered by             |
+======+==========================================+==========+==========================================+========================+
| G1   | A lane whose read follows its partner's  | serious  | Fixed: with the partner stopped, a read  | the start assertion of |
|      | delay, before its own lock point, starts |          | before the lock point follows the write  | ``rtmr_eb_read``, in   |
|      | alone from there when the partner stops, |          | pointer, and a start alone needs the     | every run; no run aims |
|      | and forwards words written before lock   |          | read at or after the lock point (section | at the case            |
|      | (F1 again). At 128b/132b with REMOVE     |          | 20.1). The start at fill 46 after the    |                        |
|      | armed on the partner at fill 46 the      |          | lock point is finding F7, still open.    |                        |
|      | start alone lands at a stored fill of    |          |                                          |                        |
|      | about 51, and one block more passes 56.  |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| G2   | After a rate change that keeps the       | serious  | Fixed in release 1.4 with F4: lock drops | ``rate_skew`` runs the |
|      | framing, or before the lock drop of a    |          | at every rate change, also one that      | epoch at changes       |
|      | framing change reaches the read side,    |          | keeps the framing, so the lock point is  | between framings; no   |
|      | the read restarts on words of the old    |          | reloaded on a lock found at the new      | run aims at a late     |
|      | rate and never passes a lock point.      |          | rate. Open in releases 1.1 to 1.3.       | partner on a change    |
|      |                                          |          |                                          | that keeps the framing |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| G3   | Interface section 12.2 said that no      | minor    | Fixed in the text: the rule holds after  | none needed            |
|      | symbol received before lock is           |          | a start.                                 |                        |
|      | transmitted, but a lane that loses lock  |          |                                          |                        |
|      | while forwarding keeps reading (section  |          |                                          |                        |
|      | 20.4) and shows the slip after it        |          |                                          |                        |
|      | relocks.                                 |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| G4   | Section 5.6 still said that the slip     | minor    | Fixed in the text (section 20.5).        | none needed            |
|      | appears as one added bit and that the    |          |                                          |                        |
|      | first symbol read is the first received. |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| G5   | Lane 1 defers its start while an         | minor    | Open. Deferral to a partner that is not  | none                   |
|      | unlocked lane 0 shows a fill at EB_START |          | locked would be dropped. At EB_START =   |                        |
|      | for about two cycles, so it can start at |          | EB_HIGH = 40 at 128b/132b the margin     |                        |
|      | EB_START + 3, two above the bound of     |          | falls from 3.4 to 1.4 symbols.           |                        |
|      | section 20.2.                            |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| G6   | The 6-bit comparisons with the lock      | minor    | Fixed in the text: the reached and old   | none needed            |
|      | point were not defined, and a target 36  |          | flags, and the sign test only once       |                        |
|      | words before it reads as after it modulo |          | reached (section 20.1), as the RTL has   |                        |
|      | 64.                                      |          | it.                                      |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| G7   | Section 19.4 derived its smallest        | minor    | Fixed in the text: the bound is stated   | none needed            |
|      | EB_HIGH from a window of 32 cycles. With |          | within the allowance, where the default  |                        |
|      | 40, skews between the allowance and the  |          | EB_HIGH holds; beyond it the outcome of  |                        |
|      | window need EB_HIGH above 40 for a       |          | section 19.4 for a late count applies.   |                        |
|      | minimum count on the later lane.         |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| O2   | Found while the skew check of the        | serious  | Open in releases 1.0 and 1.1, and found  | ``rates``, 10 Gb/s     |
|      | testbench was rewritten, on paper only:  |          | in simulation after them (D2 below).     | start phase            |
|      | at 10.3125 and 10.0 Gb/s the waiting     |          | Fixed in release 1.2.                    |                        |
|      | lane samples the count difference every  |          |                                          |                        |
|      | core cycle, and with the two receive     |          |                                          |                        |
|      | clocks within about 29 ps (59 ps at 10.0 |          |                                          |                        |
|      | Gb/s) of half a receive period apart     |          |                                          |                        |
|      | four equal differences may never occur,  |          |                                          |                        |
|      | so a lane waiting for its partner's      |          |                                          |                        |
|      | delay would not start.                   |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+


6. Defects of Release 1.1
=========================

Release 1.1 was found to fail the cases below after its release. Each was
reproduced by a testbench phase that fails on release 1.1's RTL and passes
on release 1.2's (run ``defects-1``). Release 1.2 is laid out afresh from
one RTL that holds both earlier changes and these fixes. The section
numbers in sections 4 and 5 above refer to the specification of those
releases, whose sections 19 and 20 are now folded into sections 2.2, 5.4,
7.1 and 7.4 to 7.9.

+------+------------------------------------------+----------+------------------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix                                      | Covered by             |
+======+==========================================+==========+==========================================+========================+
| D1   | LINK_COMPLIANCE accepted in COMPLIANCE   | serious  | The link trainer gives the lanes a       | ``prbs``, compliance   |
|      | kept ``compliance`` at 1, so neither the |          | one-cycle restart with the new rate and  | re-entry phase         |
|      | generator nor the checker seeded and the |          | pattern. It seeds the generator, starts  |                        |
|      | 48-cycle wait did not start again. The   |          | the checker's wait again and drops a     |                        |
|      | new pattern ran on the old history       |          | word read before it. The pattern is      |                        |
|      | (0x646F7 sent where PRBS15 begins        |          | taken in step with the compliance level  |                        |
|      | 0x04000) and ``PRBS_ERRORS`` grew        |          | (specification, section 14).             |                        |
|      | without end.                             |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| D2   | At 10 Gb/s, with lane 1's receive clock  | serious  | The stopped read follows the target      | ``rates``, 10 Gb/s     |
|      | 940 to 1,060 ps behind lane 0's, the     |          | whether or not the difference has        | start phase            |
|      | count difference alternated, four equal  |          | settled, and the waiting lane holds a    |                        |
|      | samples never came and the waiting       |          | difference that only four late samples   |                        |
|      | lane's parked read stood still. It       |          | in a row replace. Section 5.9 gives the  |                        |
|      | overflowed and mostly never started      |          | phases at which n is exact and that it   |                        |
|      | (finding O2).                            |          | is n or n + 1 above them.                |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| D3   | After both lanes inserted at one set,    | serious  | Both fills are sampled at the first pass |                        |
|      | the decision four cycles after the       |          | of a pair and each lane's sample moves   | ``resets_alone``,      |
|      | second pass read the later lane's fill   |          | by its own adjustment at its pass, so    | slow-partner restart   |
|      | before its generated block was counted,  |          | the fills of the pair hold both          | phase                  |
|      | fill matching armed one lane alone and   |          | adjustments at any separation            |                        |
|      | the next set added one block of skew.    |          | (specification, sections 7.2 and 7.3).   |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| D4   | ``tx_data`` changed to the first word of | minor    | The data register loads only in a slot   | the hold monitor of    |
|      | an IDLE block with ``tx_valid`` 0 after  |          | that sets ``tx_valid`` and has no reset  | every run; ``rates``   |
|      | LINK_DISABLE, because it loaded on every |          | (specification, section 5.6).            | and ``sideband``       |
|      | cadence slot.                            |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| D5   | The hand-off SDC could not time the chip | serious  | The hand-off SDCs are written as plain   | ``make handoff-sdc``   |
|      | flat: the receive-clock bounds of the 16 |          | SDC from the routed databases, and the   | (``flat-sdc-1``)       |
|      | lanes stood only in the flat-timing      |          | flat chip's file carries the bounds and  |                        |
|      | script, and every file sourced the       |          | the derate (integration notes, section   |                        |
|      | sign-off command's own helper.           |          | 9.1).                                    |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| D6   | Flat timing gave the EB register files   | minor    | The flat chip's file derates every       | ``make handoff-sdc``,  |
|      | 5% derate instead of 10%, 10.9 ps        |          | ``fakeregfile_32x46`` by 10%.            | flat timing            |
|      | optimistic on every EB read path.        |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+


7. Defect of Release 1.2
========================

Release 1.2 was found to fail the case below, which the repair of D2
introduced. It is reproduced by a phase of ``rates`` that fails on release
1.2's RTL and passes on release 1.3's (run ``defects-2``).

+------+------------------------------------------+----------+------------------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix                                      | Covered by             |
+======+==========================================+==========+==========================================+========================+
| D7   | After a rate change between framings     | serious  | The retire pointer steps toward the read | ``rates``, rate        |
|      | with the partner late, a waiting lane's  |          | at every distance up to a full buffer,   | changes with the       |
|      | stopped read followed a drifting place   |          | 32 words included. The stopped read      | partner late           |
|      | until it parked at the write pointer of  |          | never moves back nor past the write      |                        |
|      | a full buffer, 32 words past the retire  |          | pointer, so the retire pointer never     |                        |
|      | pointer, which then never moved. The     |          | strands (specification, sections 2.2     |                        |
|      | lane overflowed without end and never    |          | and 5.4).                                |                        |
|      | forwarded again until a lane reset.      |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+


8. Defect of Release 1.3
========================

Release 1.3 was found to fail the case below, which findings F4, F3 and O1
of section 5 had described. It is reproduced by run ``rate_skew``, which
fails on release 1.3's RTL and passes on release 1.4's (run ``defects-3``).
``rate_skew`` is one of the twelve runs of sign-off from release 1.4 on.

+------+------------------------------------------+----------+------------------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix                                      | Covered by             |
+======+==========================================+==========+==========================================+========================+
| D8   | After a rate change between framings     | serious  | A rate change holds both reads until     | ``rate_skew``, rate    |
|      | with the partner late, a lane restarted  |          | lock at the new rate (F4, G2). A start   | changes with the       |
|      | a few cycles after the change on the     |          | at the partner's delay needs both lanes  | partner late           |
|      | lock of the old framing and kept running |          | locked at the current rate and 40 EB     |                        |
|      | when that lock fell. It read at the new  |          | words written in each since its last     |                        |
|      | cadence while the partner still sent the |          | drop (F3). Specification, sections 4,    |                        |
|      | old rate and dropped words, and its      |          | 5.4, 5.9, 7.3, 7.9 and 17.               |                        |
|      | partner lane, parked at its place,       |          |                                          |                        |
|      | overflowed too. After the partner's      |          |                                          |                        |
|      | change the second lane started at the    |          |                                          |                        |
|      | first one's delay from symbol counts     |          |                                          |                        |
|      | that lacked the dropped words. In        |          |                                          |                        |
|      | ``rate_skew`` at seeds 1 to 6, 15        |          |                                          |                        |
|      | directions ended 20 to 60 bits off the   |          |                                          |                        |
|      | skew of section 5.9.                     |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+

9. Review of Release 1.4
========================

The start rules of release 1.4 (specification, sections 4, 5.4, 5.9, 7.3,
7.9 and 17) were reviewed against the requirements and the specification
only, with cases worked through rate changes between and within the
framings, late partners, close rate changes, resets, compliance, overflow
beside a forwarding partner and the 40-word bound. The findings are listed
below. The 40-word bound, late partners across a framing change, resets
near a change, LINK_DISABLE and compliance entry around a change and the
wait of both lanes after a change showed no fault.

+------+------------------------------------------+----------+------------------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none                  | Covered by             |
+======+==========================================+==========+==========================================+========================+
| R1   | A rate change that keeps the framing,    | serious  | Fixed in release 1.5 (D9). A lock counts | ``rate_skew``, changes |
|      | with the partner late: block lock locks  |          | only once a window in lock has written   | within 64b/66b and     |
|      | again on the old rate's stream, both     |          | the selected rate's symbols, and windows | enables beside a       |
|      | lanes start on it and drop words, and at |          | start again at every lock, LINK_ENABLE   | partner on another     |
|      | the partner's change they keep running   |          | and rate change (specification, section  | rate                   |
|      | without a restart, so the skew of        |          | 5.4; section 11 below).                  |                        |
|      | section 5.9 is not restored. LINK_ENABLE |          |                                          |                        |
|      | at a rate that the partner has not       |          |                                          |                        |
|      | reached, after a core reset or DISABLED, |          |                                          |                        |
|      | does the same.                           |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| R2   | Two rate changes less than one receive   | minor    | Fixed in release 1.4 before its layout:  | none; no run changes   |
|      | period apart: block lock may see neither |          | the hold ends one cycle after the epoch  | the rate twice within  |
|      | toggle, lock stays high on a valid       |          | returns (specification, section 5.4).    | a receive period       |
|      | stream, and the hold, which waited for   |          |                                          |                        |
|      | lock low, stopped both reads for good.   |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| R3   | Sections 7.3, 7.9 and 5.9 said that lane | minor    | Fixed in the text: the first lane to     | none needed            |
|      | 0 restarts at EB_START and lane 1 at its |          | start does so at EB_START.               |                        |
|      | delay, while section 5.4 lets the first  |          |                                          |                        |
|      | lane to lock start, so a lane 1 that     |          |                                          |                        |
|      | locks while lane 0 never does would have |          |                                          |                        |
|      | waited.                                  |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| R4   | A partner that forwards while unlocked   | minor    | Accepted. A start beside an unlocked     | none                   |
|      | holds the waiting lane. It no longer     |          | partner is the fault of F3. The lane     |                        |
|      | starts at that partner's delay, its      |          | starts once the partner relocks or stops |                        |
|      | parked read follows the partner's place  |          | (underrun or reset). The text no longer  |                        |
|      | and can overflow, and if the partner     |          | says that the parked lane's buffer never |                        |
|      | never relocks it sends IDLE until the    |          | fills.                                   |                        |
|      | partner stops.                           |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| R5   | Link training enters ACTIVE from the     | minor    | Open, in releases 1.0 to 1.5 alike.      | none                   |
|      | lock as it arrives, so after LINK_ENABLE |          | Training would need the read side's      |                        |
|      | in TRAINING with TS2 sets arriving it    |          | hold.                                    |                        |
|      | can enter ACTIVE on the old rate's lock  |          |                                          |                        |
|      | for up to about 11 cycles and leave it   |          |                                          |                        |
|      | again, with two extra EV_STATE events.   |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| R6   | The text left out that a lock drop       | minor    | Fixed in the text (sections 5.4, 5.9 and | none needed            |
|      | restarts the header count, gave no time  |          | 7.3).                                    |                        |
|      | for the old lock, put the head two words |          |                                          |                        |
|      | behind the read where it can be about    |          |                                          |                        |
|      | four, said that an unlocked lane never   |          |                                          |                        |
|      | holds more than EB_START beside a        |          |                                          |                        |
|      | forwarding partner, left out two start   |          |                                          |                        |
|      | triggers, did not define a rate change,  |          |                                          |                        |
|      | and stated one rule three ways.          |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+


10. Defect of Release 1.4
=========================

Release 1.4 was found to fail the case below, which finding R1 of section
9 had described. It is reproduced by run ``rate_skew``, whose phase of
changes within 64b/66b fails on release 1.4's RTL and passes on release
1.5's (run ``defects-4``).

+------+------------------------------------------+----------+------------------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix                                      | Covered by             |
+======+==========================================+==========+==========================================+========================+
| D9   | After a rate change that keeps the       | serious  | A lock counts only once a window in lock | ``rate_skew``, changes |
|      | framing (20.625 Gb/s to 10.3125 or 10.0  |          | has written within 16 symbols of the     | within 64b/66b and     |
|      | Gb/s) with the partner on the old rate,  |          | selected rate's count, and windows start | enables beside a       |
|      | block lock locked on the old stream,     |          | again at every lock, LINK_ENABLE, exit   | partner on another     |
|      | both reads started on it at the new      |          | from compliance mode and rate change (R1 | rate                   |
|      | cadence and dropped words, each lane its |          | of section 9). Specification, sections   |                        |
|      | own number. The partner's change kept    |          | 5.4, 7.3 and 7.9, and interface          |                        |
|      | lock and no read restarted, so one       |          | specification, section 11.1.             |                        |
|      | direction kept 14 to 78 bits of added    |          |                                          |                        |
|      | skew for good. The way back and          |          |                                          |                        |
|      | LINK_ENABLE beside a partner on another  |          |                                          |                        |
|      | rate forwarded old-rate blocks and       |          |                                          |                        |
|      | underran. In ``rate_skew`` with the      |          |                                          |                        |
|      | changes within 64b/66b, release 1.4      |          |                                          |                        |
|      | fails at seeds 1 to 6.                   |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+


11. Review of the Rate Check
============================

The first form of the rate check of release 1.5 (windows of 544 and 1,088
core cycles, margins of 64 and 8 symbols, and no new window at
LINK_ENABLE) was reviewed against the requirements and the specification
only, with cases worked through the windows and margins at each rate,
partner changes near window ends, lock lost within a window, close rate
changes, LINK_ENABLE, resets, underrun restarts, compliance, parking while
unmatched and the start at the partner's delay. The findings are listed
below, and the rule as built (specification, section 5.4) takes the fixes
of all but W6. Windows, counts beside a partner that still sends the old
rate, parking, the start order, resets, underrun restarts, compliance and
the 40-word drop count showed no fault.

+------+------------------------------------------+----------+------------------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none                  | Covered by             |
+======+==========================================+==========+==========================================+========================+
| W1   | A match found while the link is DISABLED | serious  | Fixed before layout. Every LINK_ENABLE,  | none; no run moves the |
|      | outlives a partner that moves with lock  |          | exit from compliance mode, lock and rate | partner away from the  |
|      | kept. At rate 3 a window that ends 424   |          | change starts the window again with no   | selected rate while    |
|      | ns after the partner moved to 10.3125    |          | match, so a start needs a window begun   | DISABLED               |
|      | Gb/s counts 518.6 symbols against 512    |          | after the command. A partner that leaves |                        |
|      | and matches in the first form, and a     |          | the selected rate within that window can |                        |
|      | LINK_ENABLE within the next window       |          | still be matched while its part moves    |                        |
|      | starts the read on the moved stream,     |          | the count by less than 16 symbols        |                        |
|      | which overflows and is never stopped. A  |          | (specification, section 5.4).            |                        |
|      | LINK_ENABLE long after a core reset can  |          |                                          |                        |
|      | do the same.                             |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| W2   | At the 10 Gb/s rates the first form      | serious  | Fixed before layout. Windows of 2,176    | ``rate_skew`` and      |
|      | could not hold both ways. A 10.3125 Gb/s |          | cycles at the 10 Gb/s rates, counts of   | ``eb_thresholds`` for  |
|      | partner 10,000 ppm slow with one cycle   |          | 1,056 and 1,024 symbols and a margin of  | the matching side;     |
|      | without rx_valid counts 520 in 1,088     |          | 16, which matches every rate and refuses | none for a refusal at  |
|      | cycles and matches at rate 3 within 8,   |          | every other one to 11,000 ppm with two   | 10,000 ppm             |
|      | while a strict bound refuses right       |          | gaps in a window.                        |                        |
|      | streams at 1% slow.                      |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| W3   | A 64b/66b stream of control blocks alone | serious  | Fixed before layout. The 20 Gb/s windows | none; no run sends a   |
|      | (IDLE, TS1, TS2) shows valid 128b/132b   |          | are 1,088 cycles with the same counts    | control-only stream at |
|      | headers at one offset every 132 bits, so |          | and margin as W2, so rates 0 and 1 lie   | the other framing      |
|      | after a change from 20.625 to 20.0 Gb/s  |          | 32 symbols apart.                        |                        |
|      | with the partner late, block lock can    |          |                                          |                        |
|      | lock at 128b/132b on the old stream. The |          |                                          |                        |
|      | first form's rate 1 window counts 528    |          |                                          |                        |
|      | against 512, within its margin of 64,    |          |                                          |                        |
|      | and the read would overflow.             |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| W4   | The bound "matched by the end of the     | minor    | Fixed in the text. After a relock the    | none needed            |
|      | second window after its change" fails    |          | bound is the end of the first whole      |                        |
|      | when the change costs lock, because      |          | window after it.                         |                        |
|      | windows start again at the relock.       |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| W5   | The text did not say which lock lane     | minor    | Fixed in the text. Lane alignment, link  | none needed            |
|      | alignment and link training use. Read as |          | training, ``EV_LOCK`` and the locked bit |                        |
|      | the rate-checked lock, a running lane    |          | of ``LANE_STATUS`` use block lock alone. |                        |
|      | with a failed window would leave paired  |          |                                          |                        |
|      | mode, and its partner would adjust       |          |                                          |                        |
|      | alone.                                   |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| W6   | A partner that stays at another rate of  | minor    | Open, like R5. Training would need the   | none                   |
|      | the framing reaches ACTIVE through link  |          | rate check, and a status bit would be a  |                        |
|      | training while nothing is forwarded, and |          | new function.                            |                        |
|      | no register shows why.                   |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| W7   | The text did not say at which window the | minor    | Fixed in the text. The lock point is set | none needed            |
|      | lock point is set, and "the last change" |          | at the end of the first matching window, |                        |
|      | had no meaning after a core reset.       |          | and the first window starts when the     |                        |
|      |                                          |          | lane is locked and the link is enabled.  |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+


12. Defect of Release 1.5
=========================

Release 1.5 was found to fail the case below. It is reproduced by run
``resets_alone``, whose phase of ``rx_valid`` gaps across rate-window ends
fails on release 1.5's RTL and passes on release 1.6's (run
``defects-5``).

+------+------------------------------------------+----------+------------------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix                                      | Covered by             |
+======+==========================================+==========+==========================================+========================+
| D10  | A read stopped by an rx_valid gap        | serious  | The rate check leaves an rx_valid gap    | ``resets_alone``, gaps |
|      | restarted one or two rate windows late,  |          | out of its window, so a lane stays       | across rate-window     |
|      | and the symbols received in between were |          | locked at the current rate through it    | ends                   |
|      | never sent. The gap failed the rate      |          | and restarts by the rules of sections    |                        |
|      | window that held it, so a read still     |          | 5.4 and 5.9 (specification, section      |                        |
|      | stopped at that window's end counted as  |          | 5.4).                                    |                        |
|      | unlocked, and restarted at a new lock    |          |                                          |                        |
|      | point at the end of the next matching    |          |                                          |                        |
|      | window, 1,150 to 4,400 core cycles after |          |                                          |                        |
|      | rx_valid returned. Gaps of 66 symbols    |          |                                          |                        |
|      | stepped round the window on both lanes   |          |                                          |                        |
|      | of a direction, or on one lane beside a  |          |                                          |                        |
|      | forwarding partner, hit it at every      |          |                                          |                        |
|      | rate.                                    |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+


13. Review of the Gap Rule
==========================

The first form of the mend of D10 (a window that stands still from the
sixth core cycle without a written symbol and gives back the five before
it) was reviewed against the requirements, the specification and its RTL,
with cases worked through each rate's symbol spacing and synchronizer,
gaps before, across and after window ends, gaps in the first window after
a lock, LINK_ENABLE or rate change, many short gaps, partners at another
rate with and without gaps, and the lock point, start rules and steady flag
after a gap. Two small benches of the review's own (the EB read alone, and
one lane with its cadence) ran the cases. The findings are listed below,
and the rule as built takes the fixes of all but P2. Normal symbol spacing
(no legal stream stands a window still), the counter widths, the
give-back, windows restarted inside a gap, the lock point and the start
rules after a gap showed no fault.

+------+------------------------------------------+----------+------------------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none                  | Covered by             |
+======+==========================================+==========+==========================================+========================+
| P1   | Each gap left out of a window raised the | serious  | Fixed before layout. Four cycles are     | unit bench of the      |
|      | count by half a symbol at the 10 Gb/s    |          | given back at the 10 Gb/s rates, and a   | review only; no run of |
|      | rates, because the symbol after the gap  |          | window that leaves out more than 16 gaps | the testbench          |
|      | counted in one cycle instead of two, and |          | gives no new match.                      |                        |
|      | nothing bounded the number of gaps. A    |          |                                          |                        |
|      | 10.0 Gb/s partner with 4 of every 21     |          |                                          |                        |
|      | receive cycles without rx_valid counted  |          |                                          |                        |
|      | 1,056 to 1,058 at 10.3125 Gb/s, matched, |          |                                          |                        |
|      | and its read started at LINK_ENABLE and  |          |                                          |                        |
|      | underran 79 times in 30 us.              |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| P2   | A read stopped by a gap restarts before  | serious  | Not adopted. A bound on the gap (the     | none                   |
|      | any window has judged what follows it,   |          | review proposed 1,024 core cycles) would |                        |
|      | so a partner that comes back from a long |          | bring back the loss of D10 for longer    |                        |
|      | gap at another rate of the framing, with |          | gaps, which the interface allows. The    |                        |
|      | lock kept, is forwarded, overflows and   |          | case is that of a partner that leaves    |                        |
|      | is never stopped. Before the mend the    |          | the selected rate while the read runs,   |                        |
|      | same held for a gap that ended before    |          | and section 5.4 now states it.           |                        |
|      | the next window end.                     |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| P3   | A window could end in the first five     | minor    | Fixed before layout. A window ends only  | unit bench of the      |
|      | cycles of a gap, before the gap was      |          | in a cycle that writes a symbol.         | review only            |
|      | found, and count up to five symbols      |          |                                          |                        |
|      | short. At 10,000 ppm with the two short  |          |                                          |                        |
|      | gap cycles that section 5.4 allows, such |          |                                          |                        |
|      | a window failed, and a read stopped by   |          |                                          |                        |
|      | the gap lost a window of data as in D10. |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+
| P4   | The text said that a gap neither fails   | minor    | Fixed in the text with P1 and P3.        | none needed            |
|      | nor matches its window and that a window |          |                                          |                        |
|      | never ends inside a gap, and interface   |          |                                          |                        |
|      | section 11.1 gave window lengths in core |          |                                          |                        |
|      | cycles and an unqualified refusal of     |          |                                          |                        |
|      | another rate.                            |          |                                          |                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------+


14. Coverage
============

The runs named above are the runs of the top-level testbench
(specification, section 18.1) and the assertions are those of the RTL
(specification, section 18.2). A finding is closed when its run passes with
the assertions active, on the RTL and on the netlists. In run ``closure-1``
all eleven sign-off runs pass on the RTL at both levels, and on the
synthesized and routed netlists every run passes except ``resets_alone``
and ``skip_align``, which failed in some random start states. The cause
was the testbench, which counted stream positions from time zero and so
gave one lane an offset of 20 or 40 bits when a start state showed words
before the core reset acted (run ``restart-skew-1``). With positions
counted from the core reset, the exact skew rule holds from power-up and
after every restart, and every run passes on both netlists of
``closure-1`` at both levels. The findings of the ECO'd revision are open until run
``min_count`` covers each of them on the ECO'd netlists.
