# Tenrec-RTMR

Tenrec-RTMR is the transport logic of a four-port USB4 board retimer that also carries Thunderbolt 3 links, built in ASAP7 at 1.0625 GHz. Each port relays two lanes toward the device and two toward the host. A lane is received on the PHY's recovered clock, block-locked, buffered, adjusted by SKIP blocks for clock offset and sent again on the core clock. The design has two levels: the partition `rtmr_port`, placed four times, and the top `rtmr_top` with the sideband engines, the register space, the event log and the register ring's entry node. It holds 212,985 placed cells (four partitions of 43,617 and 38,517 of the top's own, in `closure-1`) and 18 SRAMs. The specification, interface, integration notes and design review are in [doc/](doc/), and the flow runs in [runs/](runs/README.rst).

![Placed rtmr_port](doc/images/rtmr_port_placed.png)

## Targets

The targets are those of the specification. The figures come from run `closure-1`, one `make signoff` from a clean checkout of commit `90aed97` with an empty build folder, which rebuilt both levels of the closure RTL to GDS and ran the sign-off command and the project's own checks. Neither level is signed off: the misses are listed below and in `signoff/pending`.

| Target                                   | Limit                          | Measured in `closure-1`                                   | Met |
|------------------------------------------|--------------------------------|-----------------------------------------------------------|-----|
| Setup, every clock, SS with 5% OCV       | slack ≥ 0, both modes          | +15.4 ps partition, +10.3 ps top (routed, extracted)      | yes |
| Hold, SS, TT and FF                      | slack ≥ 0, both modes          | +8.3 ps partition, +4.7 ps top                            | yes |
| Flat timing across both levels           | slack ≥ 0, every mode, SS, FF  | passes; worst setup +164.5 ps (func, SS), hold +25.4 ps (FF) at the boundary | yes |
| Slew at the top                          | ≤ 0.32 ns                      | 0.3292 ns at SS, 0.3258 ns at FF (24 pins over)           | no  |
| Slowest lane throughput                  | ≥ 20.625 Gb/s                  | 20.627 Gb/s                                               | yes |
| EB read to transmit latency              | ≤ 7 core cycles                | held by the RTL assertion in every bench run              | yes |
| Lane-to-lane skew after a lone restart   | zero added                     | zero on RTL; gate level failed on a testbench fault (`restart-skew-1`) | no  |
| Static IR drop, partition                | ≤ 1.0% per rail                | 0.58% VDD, 0.64% VSS                                      | yes |
| Static IR drop, top                      | ≤ 2.0% per rail                | 1.81% VDD, 1.90% VSS                                      | yes |
| Static IR drop, partition plus top       | ≤ 3% per rail                  | 2.40% VDD, 2.54% VSS                                      | yes |
| SLVT share                               | ≤ 28% of cells                 | 21.2% partition, 0.5% top, 17.5% chip                     | yes |
| Partition outline and utilization        | 1:2, 52%                       | 73.44 x 146.88 um (the frozen outline), 54.9%             | yes |
| Top column utilization                   | none stated                    | 55.2% of the column outside the keep-out                  | n/a |
| Channels between partitions              | ≤ 12 um, plain                 | 10.368 um, no row or cell                                 | yes |
| Keep-out                                 | no cell or signal wire         | none inside (routed top)                                  | yes |
| Clock skew at port registers             | none stated                    | core_clk 23.2 ps partition, 37.9 ps top                   | n/a |
| Partition cells                          | about 24,000 (estimate)        | 43,617 placed, 39,562 synthesized                         | n/a |
| Top cells of its own                     | about 14,000 (estimate)        | 38,517 placed, 34,587 synthesized                         | n/a |
| DRC, routing, LVS                        | no violation                   | 0 at both levels; LVS by trace passes                     | yes |
| Coverage, lines and branches             | ≥ 90%                          | 99.2% / 98.8% partition, 98.1% / 97.1% top                | yes |
| Mutants, whole and control draw          | 85% and 70%                    | 29 of 30, 19 of 20 partition; 28 of 30, 15 of 20 top      | yes |
| ECO outline and pins                     | identical to the frozen ones   | not measured                                              | no  |

Section 2.6 of the specification gives the cells per unit against the plan's estimates.

## Tools

The installed `signoff` command is the project's sign-off, and the build needs it. The build also needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Tcl with tcllib, the ASAP7 PDK as installed under `$PDK_ROOT` and the OpenROAD flow platform under `$FLOW_HOME`.

## Use

`make final` builds every level to its routed database, netlist, SPEF and GDS, the partition first; `make rtmr_port.abstract` writes the partition's LEF abstract and its Liberty views at SS, TT and FF, one corner per session. `make signoff` rebuilds what has changed, runs `signoff` on every level and then the project's own checks: `make figures` (utilization, SLVT share and clock arrival at the port registers of each routed level), `make unit-cells` (cells per unit of each synthesis), `make rtmr_top.check-routed` (the top's floorplan targets on the routed top, its column utilization and no signal wire in the keep-out), `make four-state`, `make scan-shift` and `make rtmr_top.flat-timing`. A full run takes a few hours.

## Tests

`make ci` runs `.ci/run`, the checks of every landing: at both levels the sign-off groups for the lock, the design, the testbench, mutants and coverage; the partition's flow through global placement, its early sign-off and the floorplan and scan targets (with a misplaced case that must fail); the top's synthesis and the early sign-off of that netlist; the four-state simulation and the partition's scan shift simulation at global placement, each with a bad input that must fail.

`make four-state` simulates the RTL of each level in Icarus Verilog from an unknown state, with every reset at its minimum length, and fails if any control output is unknown afterwards. `make scan-shift` writes each level's netlist from the database of `STAGE` (default `6_final`), simulates it with cell models read from the kit's Liberty and shifts a known pattern through every chain, checking each chain's length against the flow's count. `LEVEL` selects one level, and `CASE` names a file of tests/cases that must make the check fail. The scan simulation runs in Verilator by default, which has no unknown values; `SIMULATOR=icarus` shows them, in about 15 minutes at the top.

## Status

RTL freeze was at commit `95467e3`. The closure RTL (commit `6b7a97b`) changes it for reasons from failing tests: a lane restarted alone starts at its partner's delay, out-of-range `EB_THRESH` and `SB_DIVISOR` writes are refused with `RING_ERR_VALUE`, and an armed SKIP action is dropped while the read is stopped (a removal armed before a link disable forwarded wrong blocks, found by a probe of run `eb_thresholds`). The range of `EB_THRESH` gained a lower end, EB_LOW 12, from the sweep in `eb-sweep-1`.

Closed: timing at both levels on routed, extracted databases in both modes at SS, TT and FF; the static drop at each level and in sum; DRC, routing and LVS; equivalence, crossings, the RTL testbench with every sign-off run passing, coverage and both mutant draws at both levels; the floorplan targets of the routed top; the four-state and scan shift simulations. The frozen RTL of commit `95467e3` was signed off at both levels in `port-signoff-4` and `top-signoff-4`.

Open, each with its row in `signoff/pending`:
- Restart skew: `gatesim` failed at both levels in `closure-1` on `resets_alone` and `skip_align`. The cause was the testbench, which counted stream positions from time zero, so words that a random start state showed before the core reset acted offset one lane by 20 or 40 bits (`restart-skew-1`). The design's restarts were the same from every start state. Positions now count from the core reset, and the exact skew rule applies from power-up in every run. With the fixed testbench `gatesim` passes at both levels on the netlists of `closure-1`.
- Slew at the top: one net in `u_sideband2` with 74 loads reaches 0.3258 ns at FF, and one ring-entry gate 0.3292 ns at SS, against 0.32 ns. The flow's repair sets no fanout limit. A trial with a fanout limit of 24 and a wire-length limit of 80 um in the top's repair removed every slew miss but left setup 1.9 ps short (`top-slew-1`); it is not in the flow yet.
- The recorded figures in `runs/signoff.csv` are the frozen RTL's, so `record` fails until a whole run passes and is recorded; `levels` at the top fails while the partition's run fails.
- The pairing window against the 30 ns skew allowance when the fills differ (reasoning, not simulated).

Also open, though their checks pass:
- Mutant survivors without a test or a written reason (partition 1 and 110, top 7, 33, 93, 94, 98, 99 and 102; `closure-1`, section 4).
- The removal hold (a removal waits while fewer than 12 symbols are buffered) forwarded wrong blocks when a stale removal reached it in a probe of run `eb_thresholds`. With stale actions dropped no in-range configuration reaches it, so it is neither exercised nor fixed, and mutants 99 of the top's draw act only there.

ECO (minimum-count SKIP ordered sets): the revision is specified (specification, section 19; interface specification, section 11), reviewed by a reviewer who received only the requirements and the specification, and fixed after that review (design review, section 4). Its RTL and testbench changes are patches in `eco/`: on the ECO'd RTL every bench run passes, the new run `min_count` included, and the frozen RTL fails `min_count` (42 errors). A first scripted ECO on the routed partition (`make -f Makefile -f eco/eco.mk rtmr_port_eco.final`, run `eco-flow-1`) routes clean with the frozen outline and pins, but adds 1,174 cells and misses setup by 33.5 ps, because it rebuilds every cone behind the changed armed action. Its sign-off configurations, the reassembly at the top and the hand-off views are not done.

Figures from commit: `90aed97` for every figure of `closure-1` (151 minutes at 8 threads, flat timing included); `50501b0` for the keep-out wire check and the column utilization, run on the same routed top.
