# Tenrec-RTMR

Tenrec-RTMR is the transport logic of a four-port USB4 board retimer that also carries Thunderbolt 3 links, built in ASAP7 at 1.0625 GHz. Each port relays two lanes toward the device and two toward the host. A lane is received on the PHY's recovered clock, block-locked, buffered, adjusted by SKIP blocks for clock offset and sent again on the core clock. The design has two levels: the partition `rtmr_port`, placed four times, and the top `rtmr_top` with the sideband engines, the register space, the event log and the register ring's entry node. It holds 225,458 placed cells (four partitions of 46,449 and 39,662 of the top's own, in release 1.6) and 18 SRAMs. The specification, interface, integration notes, pin plan and design review are in [doc/](doc/), and the flow runs in [runs/](runs/README.rst).

![Placed rtmr_port](doc/images/rtmr_port_placed.png)

## Targets

The targets are those of the specification. The figures below are those of release 1.6 (RTL of commit `7728f57`), from run `release-1.6`: both levels laid out by make in a clean clone of that commit, then one `make -j2 THREADS=8 SIGNOFF_FLAGS=--record signoff` on those layouts at commit `ed006ce`, in which both levels give `SIGNOFF PASS` and every project check passes. Two release runs of the command itself (`signoff run signoff/NAME.toml --release -j 8`, as `make signoff` starts them) on the same layouts at commit `cde5e1e`, whose testbench holds the gap phase of `defects-5`, give `SIGNOFF PASS` at both levels as release runs, with every figure within 2% of its record; make was not used for them, because a fresh clone made it lay out the top again. The coverage and mutant figures are the release runs'. Paths through an SRAM rest on typical-only timing views and SRAM power on abstract models, so every setup, hold, flat-timing, power and drop figure is an estimate in that part, as the sign-off command notes.

| Target                                    | Limit                          | Release 1.6                                                    | Met |
|-------------------------------------------|--------------------------------|----------------------------------------------------------------|-----|
| Setup, every clock, SS with 5% OCV        | slack ≥ 0, both modes          | +27.5 ps partition, +15.2 ps top (routed, extracted; estimate) | yes |
| Hold, SS, TT and FF                       | slack ≥ 0, both modes          | +9.8 ps partition, +9.6 ps top (estimate)                      | yes |
| Flat timing, every path of the chip       | slack ≥ 0, every mode, SS, FF  | setup +15.2 ps (func, SS, `select_source_q` inside the top's event log), hold +4.2 ps (FF, entering at `p2_h1_rx_data[1]`); estimate, register files at ±10% | yes |
| Flat timing, paths through partition pins | slack ≥ 0, every mode, SS, FF  | setup +175.4 ps (func, SS), hold +4.2 ps (FF)                  | yes |
| Slew, capacitance and fanout              | ≤ 0.32 ns slew                 | no pin over at either level                                    | yes |
| Slowest lane throughput                   | ≥ 20.625 Gb/s                  | 20.627 Gb/s                                                    | yes |
| EB read to transmit latency               | ≤ 7 core cycles                | held by the RTL assertion in every bench run                   | yes |
| Lane-to-lane skew                         | zero added                     | as specification 5.9 states in the twelve runs, `rate_skew` with rate changes between and within the framings and a late partner among them; open start cases in the design review, section 5 | no |
| Static IR drop, partition                 | ≤ 1.0% per rail                | 0.64% worst rail (estimate)                                    | yes |
| Static IR drop, top                       | ≤ 2.0% per rail                | 1.93% worst rail (estimate)                                    | yes |
| SLVT share                                | ≤ 28% of cells                 | 22.0% partition, 0.6% top                                      | yes |
| Partition outline                         | 1:2                            | 73.44 x 146.88 um                                              | yes |
| Partition utilization                     | 52%                            | 58.4% routed                                                   | no  |
| Channels between partitions               | ≤ 12 um, plain                 | 10.368 um, no row or cell                                      | yes |
| Keep-out                                  | no cell or signal wire         | none inside (routed top, `make rtmr_top.check-routed`)         | yes |
| Partition cells                           | about 24,000 (estimate)        | 46,449 placed, 42,159 synthesized                              | n/a |
| DRC, routing, LVS                         | no violation                   | 0 at both levels (the command's deck ran on its own sample, 36 of the partition's 120 windows and 125 of the top's 624); LVS passes | yes |
| Coverage, lines and branches              | ≥ 90%                          | 99.4% / 98.7% partition, 98.4% / 97.2% top                     | yes |
| Mutants, whole and control draw           | 85% and 70%                    | 28 of 30, 18 of 20 partition; 28 of 30, 15 of 20 top          | yes |

The utilization target is open. The specification (section 2.5) sized the outline at 52% from the first synthesis, and the routed partition fills 58.4% after scan, hold buffers, clock tree, repair and the buffering of long nets (row `partition_utilization` of `signoff/pending`). The testbench's twelve runs took 88 s in the partition's release run and 90 s in the top's, against the command's guide of 40 s (a note, not a failure). The skew target is not met in every case: starts beside a partner whose delay is about 50 symbols or more and a lane left at a stopped partner's delay remain open (design review findings O1 and F7, row `review_start_cases`). A read stopped by an `rx_valid` gap no longer waits for the next rate window (finding D10, run `defects-5`); a lane that restarts at its partner's delay after a gap still drops what the partner sends before it is steady, as specification 5.9's start rule gives (listed below).

## Tools

The installed `signoff` command is the project's sign-off, and the build needs it. The build also needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Tcl with tcllib, the ASAP7 PDK as installed under `$PDK_ROOT` and the OpenROAD flow platform under `$FLOW_HOME`.

## Use

`make final` builds every level to its routed database, netlist, SPEF and GDS, the partition first; `make rtmr_port.abstract` writes the partition's LEF abstract and its Liberty views at SS, TT and FF, one corner per session.

`make -j2 THREADS=8 signoff` rebuilds what has changed, runs `signoff` on `signoff/rtmr_port.toml` and then `signoff/rtmr_top.toml`, and then the project's own checks: `make figures` (utilization, SLVT share and clock arrival at the port registers of each routed level), `make unit-cells`, `make rtmr_top.check-routed`, `make four-state`, `make scan-shift`, flat timing of the assembly (`make rtmr_top.flat-timing`) and `make handoff-sdc`. Flat timing reports, per mode and corner, the worst setup and hold path through the partition pins and over every path of the chip, under the flat chip's hand-off constraints, and fails on any negative slack. `SIGNOFF_FLAGS=--release` makes every sign-off run a release run.

`make handoff` collects the hand-off views under `build/handoff`, one folder per level: database, GDS, netlist after scan insertion, SPEF, LEF, Liberty at SS, TT and FF, and the SDC of `func` and `shift`, with a list of digests. The SDCs are written from the routed databases as plain SDC, and the top's folder also holds the flat chip's (integration notes, section 9.1). `make handoff-sdc` reads each of them in plain OpenSTA and fails on an unbounded receive-clock crossing or a register file without its 10% derate. `make pin-plan` writes [doc/pin_plan.rst](doc/pin_plan.rst) from the routed databases.

The ECOs of releases 1.0 and 1.1 (`eco/`, `flow/rtmr_port/eco*.tcl`, `flow/rtmr_top/eco.tcl`, `scripts/eco_except.tcl` and the four configurations in `eco/signoff/`) stay in the tree outside the build and CI. They run at commit `290fcc2`, where `make -j2 THREADS=8 signoff` builds all six configurations of those releases.

## Tests

`make ci` runs `.ci/run`, the checks of every landing: at both levels the sign-off groups for the lock, the design, the testbench, mutants and coverage; the partition's flow through global placement, its early sign-off and the floorplan and scan targets (with a misplaced case that must fail); the top's synthesis and the early sign-off of that netlist; the four-state simulation and the partition's scan shift simulation at global placement, each with a bad input that must fail.

`make four-state` simulates the RTL of each level in Icarus Verilog from an unknown state, with every reset at its minimum length, and fails if any control output is unknown afterwards. `make scan-shift` writes each level's netlist from the database of `STAGE` (default `6_final`), simulates it with cell models read from the kit's Liberty and shifts a known pattern through every chain. `LEVEL` selects one level, and `CASE` names a file of tests/cases that must make the check fail. `make handoff-sdc CASE=tests/cases/handoff_sdc_dropped_rules.tcl` must fail (`flat-sdc-1`); on release 1.5's hand-off SDCs `make handoff-sdc` passes all six files, with every receive crossing of the 16 lanes bounded and all 16 register files derated by 10% (`release-1.5`).

The testbench (specification, section 18.1) has twelve runs for sign-off. The defects found in release 1.1 each have a phase that fails on release 1.1's RTL and passes on release 1.2's (`defects-1`): the compliance re-entry in `prbs`, the 10 Gb/s start beside a forwarding partner in `rates`, the lone insertion after a paired insertion in `resets_alone`, and a `tx_data` hold monitor in every run. The lane lost after a rate change in release 1.2 has a phase at the end of `rates` that fails on release 1.2's RTL and passes on release 1.3's at seeds 1 to 6 (`defects-2`). The run `rate_skew` gives the stimulus of `rates`, holds the skew after each rate change with the partner late to specification 5.9, and fails when a buffer overflows while the lanes wait for the partner. It fails on release 1.3 at seeds 1 to 6 (`defects-3`), and it stands among the twelve runs of sign-off and CI in place of `rates`, which stays in the testbench outside them. Its last phase changes rate within 64b/66b with the partner on the old rate for 1,000 to 3,500 cycles (20.625 Gb/s to and from the 10 Gb/s rates, and between those two) and enables the link from DISABLED and after a core reset beside a partner on another rate, and fails on any block forwarded from before the partner's change or on a locked lane that logs no `EV_LOCK` 0 after such a change. It fails on release 1.4 at seeds 1 to 6 and passes on release 1.5 at seeds 1 to 12 (`defects-4`). The link-enable phase of `min_count` places its C = 2 set one rate window after the first transmitted word, and `eb_thresholds` bounds the fill of every lane of a disabled port to 8 symbols. `resets_alone` pauses `rx_valid` for 64 receive cycles, four times on each of four lanes long after lock, and fails when a lane that underran resumes later, or further into the stream, than specification 5.4 allows; the pauses step 16 EB words round the lock point's ring, so a read that keeps comparing its pointers with a lock point that never grows old fails at every seed (`survivors-4`). Before them it runs each port at one of the four rates and gives every lane 16 `rx_valid` gaps of 66 receive cycles at 16 phases of the rate window, on both lanes of each down direction and on one lane beside a forwarding partner in each up direction, and fails when a lane restarts later than specification 5.4 and 5.9 allow or loses a bit received after the gap that those rules do not drop; it fails on release 1.5 at seeds 1 to 6 and passes on release 1.6 at seeds 1 to 12 (`defects-5`).

## Releases

Releases are named by commit; the repository carries no tags.

**Release 1.0** is commit `0ba9a2a` (run `release-1`: `SIGNOFF PASS` with `--release` at its four configurations, frozen and ECO'd). **Release 1.1** is commit `5bcef2e` (run `release-1.1b`: its partition and reassembled top `SIGNOFF PASS` with `--record`, built by make on release 1.0's databases). Both were built by ECOs on routed databases. Release 1.1 was later found to fail six cases (design review, section 6): a LINK_COMPLIANCE re-entry did not reseed the PRBS units, a lane waiting at its partner's delay at 10 Gb/s overflowed and did not start, the later lane could insert alone after a paired insertion, `tx_data` changed with `tx_valid` 0 at LINK_DISABLE, the hand-off SDC could not time the chip flat, and flat timing gave the EB register files 5% derate instead of 10%.

**Release 1.2** is commit `4d5f2c1`. It is laid out afresh from one RTL: release 1.0's RTL with both ECO patches folded in and the four RTL fixes. Release 1.1's routed databases were not on this machine, and a third change stacked on two ECOs would have copied and rerouted still more of the partition. Its partition gives `SIGNOFF PASS` (`release-1.2`: setup +18.5 ps, hold +12.6 ps, coverage 99.2% and 98.8%, mutants 28 of 30 and 18 of 20). Its top passes every check but the routing and rule checks, which find one M3 corner-to-corner spacing (20 nm) between two nets of `u_sideband3`'s CRC at 227.58, 75.27 um that the router's own check passes, so the top gives `SIGNOFF FAIL` and release 1.2 is not signed off. Two scripted reroutes of the nets at the marker stopped with DRT-1231 (a pin without access point) and are not in the flow. Flat timing of the assembly passes in both modes at SS and FF under the flat chip's hand-off constraints. Release 1.2 was later found to lose a lane for good after a rate change (design review, section 7, D7), a fault of its fix for the 10 Gb/s start.

**Release 1.3** is commit `a1b6ebc`, with the RTL of commit `8a847b6`: release 1.2 with the retire pointer of `rtmr_eb_read` mended, so that a stopped read moved to the write pointer of a full buffer no longer strands it. It is laid out afresh by make in a clean clone, and one clean `make -j2 THREADS=8 SIGNOFF_FLAGS=--release signoff` gives `SIGNOFF PASS` at both levels as release runs, with every figure within 2% of its record, and every project check passes (`release-1.3`). Release 1.3's top has no routing or rule marker. Release 1.3 was later found to add 20 to 60 bits of skew after a rate change with the partner late (design review, section 8, D8). The third reroute tried on release 1.2's routed top is kept as `eco/top_reroute.patch`, outside the build and CI: applied to `flow/rtmr_top/final.tcl` at commit `4d5f2c1`, `make rtmr_top.final` reroutes the marker's two nets and the net of the pin that stopped the first two tries. It routed there with no violation in the router's own check and was never signed off.

**Release 1.4** is commit `339c9c6`: release 1.3 with the start rules of `rtmr_eb_read` mended (commits `0836ca7` and `339c9c6`). Every rate change toggles a rate epoch that makes block lock drop lock, also at a change that keeps the framing, and the read side holds both lanes unlocked until one cycle after the epoch returns, so no read restarts on the old rate's lock. A start at the partner's delay needs 40 EB words since the last drop in both lanes and a partner locked at the current rate (specification 5.4, 5.9, 7.3 and 7.9). It is laid out afresh by make in a clean clone, and one clean `make -j2 THREADS=8 SIGNOFF_FLAGS=--record signoff` gives `SIGNOFF PASS` at both levels, with every project check passing (`release-1.4`). A second `make -j2 THREADS=8 SIGNOFF_FLAGS=--release signoff` at commit `dacf8b1`, whose testbench holds the check of overflows while the lanes wait, rebuilt nothing and gives `SIGNOFF PASS` at both levels as release runs, with every figure within 2% of its record, and every project check passes again. Release 1.4 was later found to start both reads on a partner that still sends another rate of the same framing, which after a change from 20.625 Gb/s to a 10 Gb/s rate left one direction 14 to 78 bits off specification 5.9 for good (design review, section 10, D9).

**Release 1.5** is commit `ce97670`: release 1.4 with a rate check in `rtmr_eb_read`. A lock counts only once a window in lock (1,088 core cycles at the 20 Gb/s rates, 2,176 at the 10 Gb/s rates) has written within 16 symbols of what the selected rate's cadence reads, and every lock, LINK_ENABLE, exit from compliance mode and rate change starts the window again, so no read starts on a partner that still sends another rate (specification 5.4, 7.3 and 7.9, interface 11.1). A start after a lock or a LINK_ENABLE now waits one window more, 1.02 us at the 20 Gb/s rates and 2.05 us at the 10 Gb/s rates. Its first form was reviewed from the specification alone before layout and failed three cases, which the form laid out closes (design review, section 11). Both levels are laid out afresh by make in a clean clone, and `make -j2 THREADS=8 SIGNOFF_FLAGS=--record signoff` on those layouts at commit `c527bd0` gives `SIGNOFF PASS` at both levels, with every project check passing (`release-1.5`). A second `make -j2 THREADS=8 SIGNOFF_FLAGS=--release signoff` at commit `00191df`, whose testbench holds the checks of `survivors-3`, rebuilt nothing and gives `SIGNOFF PASS` at both levels as release runs, with every figure within 2% of its record, and every project check passes again. Release 1.5 was later found to restart a read stopped by an `rx_valid` gap one or two rate windows late, with the symbols received meanwhile never sent (design review, section 12, D10).

**Release 1.6** is release 1.5 with the gap rule of the rate check (RTL of commit `7728f57`). A window stands still from the sixth core cycle in a row without a written symbol and gives back the cycles before it, five at the 20 Gb/s rates and four at the 10 Gb/s rates, ends only in a cycle that writes a symbol, and gives no new match after more than 16 gaps, so a lane stays locked at the current rate through a gap and restarts by the rules of specification 5.4 and 5.9 (run `defects-5`). Its first form was reviewed from the specification and the RTL before layout, and the form laid out closes findings P1 and P3 of that review; P2, a partner that comes back from a gap at another rate, is not adopted and is listed below (design review, section 13). Both levels are laid out afresh by make in a clean clone, and `make -j2 THREADS=8 SIGNOFF_FLAGS=--record signoff` on those layouts at commit `ed006ce` gives `SIGNOFF PASS` at both levels, with every project check passing (`release-1.6`). The release runs of the command on those layouts at commit `cde5e1e`, with the gap phase in the testbench, give `SIGNOFF PASS` at both levels. Release 1.6 is the signed-off release; its hand-off folders were not built and its pin plan not written again. No ECO, reroute or metal change was needed; the scripts and patches of earlier ones stay outside the build and CI, at the commits named above.

## Status

RTL freeze was at commit `95467e3`. The RTL changed after it for reasons from failing tests: in the closure RTL (commit `6b7a97b`), in commit `e265a69` (`survivors-1`), as the two ECO patches (specification sections 7.4 to 7.9 and 5.4 now state their rules), in commit `07696c8` for the defects of release 1.1 (`defects-1`), in commit `8a847b6` for the defect of release 1.2 (`defects-2`), in commit `0836ca7` for the defect of release 1.3 (`defects-3`), in commit `339c9c6` for review finding R2 of its mend, in commit `ce97670` for the defect of release 1.4 and the review of its mend (`defects-4`), and in commits `f651454` and `7728f57` for the defect of release 1.5 and the review of its mend (`defects-5`).

Open, each with a row in `signoff/pending`:
- `review_start_cases`: F5, F7, O1 and G5 of the design review, section 5 (an insertion armed alone, a lane parked at a long or stopped partner's delay, deferral to an unlocked lane), R5 of its section 9 (link training on the old rate's lock for a few cycles) and W6 of its section 11 (ACTIVE with nothing forwarded beside a partner that stays on another rate). R1 is fixed in release 1.5 (`defects-4`), F3, F4 and G2 in release 1.4 (`defects-3`), O2 in release 1.2.
- `partition_utilization`: 52% holds neither at synthesis nor routed (57.7%).
- `eco_counts_dropped_set`: the dropped-set case of `min_count` relies on regular drops.

Weaknesses found and not listed there, because the sign-off command passes:
- The partition's mutant draws leave two survivors in the whole draw, both in the gap rule of the rate check (bit 4 of `rate_gaps_q` stuck at 1, which leaves every window that holds a gap unjudged, and bit 0 of `rate_idle_q` inverted in the compare that holds a window still, which counts one more cycle of each gap), and two in the control draw (`park_at_write`'s `!lock_reached_q` stuck at 1 and a bit of `difference_settle_q` stuck at 1). The top's draws leave seven: a constant of the synchronizer reset, the EB write clock inverted, the sideband `request_valid` stuck at 1, lane alignment's `pending_q != 0` stuck at 1 and a bit of its `window_q` inverted, block lock's `locked_q` stuck at 0 in the condition of its search, and the EB read's `target_locked` term stuck at 0 (`release-1.6`). No better test is written for them yet. The first gap-rule survivor needs a gap in the first window after a lock or a command to show, and the second many gaps in one window near the margin; no run makes either.
- A lane that restarts at its partner's delay after an `rx_valid` gap drops what the partner sends before it is steady, as the start rule of specification 5.9 gives: lane 1 beside a paused lane 0 loses 59 to 259 bits received after its gap, and a lane beside a forwarding partner up to 240 bits when a SKIP set of the partner falls at the restart (`defects-5`). Lane 0 beside a stopped partner, and a lane beside a steady partner, send every bit received after the gap.
- A partner that comes back from an `rx_valid` gap at another rate of the framing, with lock kept, is forwarded (design review, P2, not adopted). No run aims at it, nor at the review's cases P1 and P3 (a partner at another rate with many gaps, a gap at a window end at 10,000 ppm), which ran only in the review's own benches. The gaps of `defects-5` are 66 receive cycles long at 100 ppm, and none falls in the first window after a lock or a command.
- The rate check is run only at offsets within 100 ppm in its new phases; no run aims at its limit of 11,000 ppm, at a partner that leaves the selected rate within the first window after a command (a limit that specification 5.4 states), or at a 64b/66b stream of control blocks alone at 128b/132b (design review, W3). The lock bits of `LINK_STATUS` are not checked in those phases.
- No run shows that the 40-word drop count of release 1.4 is needed: with it removed, `rate_skew` still passes (`defects-3`), because no run starts a lane beside a partner whose buffer dropped words. No run aims at two rate changes within one receive period either.
- The lone-insertion phase of `resets_alone` fails on release 1.1 at 64b/66b on only 2 of 12 seeds (at 128b/132b on 10 of 12), so at 64b/66b one run does not catch that defect reliably.
- The rate-change phase of `rates` hits the lost lane of release 1.2 in about one direction of four for each command; it gives the last command three times, and every seed from 1 to 6 hit it, but a seed can in principle miss it.
- The retire pointer's mend also covers a read that jumps to the write pointer of a full buffer at compliance entry or at LINK_DISABLE; no run aims at those two cases.
- Sets spaced closer than the pairing window can pair a pass with the next set's; `eb_thresholds` forbids a removal that fill matching may legally make after a corrupted set, and failed once on each of release 1.1 and 1.2 over eight perturbed core periods; and `rx_valid` gaps at different stream positions on the two lanes of a direction are run only by the receive pauses of `resets_alone`, 4 or 5 receive cycles apart on one direction at 20.625 Gb/s. These were found by probes while the defects were mended.
- The port unit benches `tb_ring_node` and `tb_port` under `tests/unit/port` fail on release 1.1's RTL and on release 1.2's alike, and the two `+prbs_late` runs of the lane unit bench never end; CI does not run them. The lane unit bench passed 67 of its 69 runs on commit `0836ca7`, the two `+prbs_late` runs being stopped; the unit benches were not run on release 1.5, and the port unit benches not on release 1.3 or 1.4 either.
- The hand-off SDCs name one reference register per port group for all three corners, where sign-off picks one per corner; on release 1.3's layouts their clocks arrived within 1 ps of each other, and release 1.4's and 1.5's were not measured for it.
- `make handoff` built the hand-off folders of release 1.5 (10 files for the partition, 12 for the top, with the flat chip's SDC of both modes), and `make pin-plan` left the pin plan unchanged (`release-1.5`). The placement pictures of both levels were drawn again from release 1.5's placed databases by `make pictures`.

Clean-clone CI (`.ci/run`) passed on commit `6aef63a`, the last that changes the testbench, 14 steps, 0 failed, in about 70 minutes at the lowest priority beside a release run of the sign-off command; that is over the aim of 20 and well inside 180. Its bench, coverage and mutants checks ran the gap phase of `defects-5`: coverage was 99.4% and 98.7% at the partition and 98.4% and 97.2% at the top, and the release draws of mutants caught 28 of 30 and 18 of 20 at the partition and 28 of 30 and 15 of 20 at the top, with the survivors listed above. The later commits change only documents and run records.

Figures from commit: `7728f57` for release 1.6 (`release-1.6` with the testbenches of `ed006ce` and `cde5e1e`, `defects-5` with that of `6aef63a`); `ce97670` for release 1.5 (`release-1.5` with the testbenches of `c527bd0` and `00191df`, `defects-4` with that of `c527bd0`, `survivors-3` with that of `00191df`, `survivors-4` with that of `881ce9c`); `339c9c6` for release 1.4 (`release-1.4`, and `defects-3` with the testbench of `a3ea197`); `a1b6ebc` for release 1.3 (`release-1.3`, `defects-2`); `4d5f2c1` for release 1.2 (`release-1.2`, `defects-1`, `flat-sdc-1` on the layouts of `fresh-layout-1`); `0ba9a2a` for `release-1`; `5bcef2e` for release 1.1 in `release-1.1b`; the earlier records name their own commits.
