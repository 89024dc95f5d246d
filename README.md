# Tenrec-RTMR

Tenrec-RTMR is the transport logic of a four-port USB4 board retimer that also carries Thunderbolt 3 links, built in ASAP7 at 1.0625 GHz. Each port relays two lanes toward the device and two toward the host. A lane is received on the PHY's recovered clock, block-locked, buffered, adjusted by SKIP blocks for clock offset and sent again on the core clock. The design has two levels: the partition `rtmr_port`, placed four times, and the top `rtmr_top` with the sideband engines, the register space, the event log and the register ring's entry node. It holds 214,335 placed cells (four partitions of 43,652 and 39,727 of the top's own, in `release-1`) and 18 SRAMs. The specification, interface, integration notes, pin plan and design review are in [doc/](doc/), and the flow runs in [runs/](runs/README.rst).

![Placed rtmr_port](doc/images/rtmr_port_placed.png)

## Targets

The targets are those of the specification. The figures come from run `release-1`: one `make -j2 THREADS=8 SIGNOFF_FLAGS=--release signoff` from a clean checkout of commit `0ba9a2a` with an empty build folder, which rebuilt the frozen design and the ECO at both levels to GDS, ran the sign-off command with `--release` on all four configurations and then the project's own checks. All four give `SIGNOFF PASS`.

| Target                                   | Limit                          | Frozen design                                             | ECO                                   | Met |
|------------------------------------------|--------------------------------|-----------------------------------------------------------|---------------------------------------|-----|
| Setup, every clock, SS with 5% OCV       | slack ≥ 0, both modes          | +14.9 ps partition, +26.7 ps top (routed, extracted)      | +15.1 ps partition, +26.7 ps top      | yes |
| Hold, SS, TT and FF                      | slack ≥ 0, both modes          | +10.0 ps partition, +7.6 ps top                           | +10.0 ps partition, +7.6 ps top       | yes |
| Flat timing across both levels           | slack ≥ 0, every mode, SS, FF  | worst setup +182.8 ps (func, SS), hold +34.4 ps (FF)      | +184.7 ps, +34.0 ps                   | yes |
| Slew, capacitance and fanout             | ≤ 0.32 ns slew                 | no pin over at either level                               | no pin over                           | yes |
| Slowest lane throughput                  | ≥ 20.625 Gb/s                  | 20.627 Gb/s                                               | 20.627 Gb/s                           | yes |
| EB read to transmit latency              | ≤ 7 core cycles                | held by the RTL assertion in every bench run              | the same                              | yes |
| Lane-to-lane skew                        | zero added                     | exact in every run from power-up and after every restart, RTL and both netlists | the same, `min_count` included | yes |
| Static IR drop, partition                | ≤ 1.0% per rail                | 0.58% VDD, 0.64% VSS                                      | 0.58%, 0.64%                          | yes |
| Static IR drop, top                      | ≤ 2.0% per rail                | 1.82% VDD, 1.90% VSS                                      | 1.82%, 1.90%                          | yes |
| Static IR drop, partition plus top       | ≤ 3% per rail                  | 2.40% VDD, 2.54% VSS                                      | 2.40%, 2.54%                          | yes |
| SLVT share                               | ≤ 28% of cells                 | 21.3% partition, 0.6% top, 17.5% chip                     | 21.3%, 0.6%, 17.5%                    | yes |
| Partition outline and utilization        | 1:2, 52%                       | 73.44 x 146.88 um (the frozen outline), 55.0%             | outline and every pin identical, 55.1% | yes |
| Top column utilization                   | none stated                    | 56.2% of the column outside the keep-out                  | unchanged                             | n/a |
| Channels between partitions              | ≤ 12 um, plain                 | 10.368 um, no row or cell                                 | unchanged                             | yes |
| Keep-out                                 | no cell or signal wire         | none inside (routed top)                                  | unchanged                             | yes |
| Clock at port registers, core_clk        | none stated                    | insertion 193.5 to 217.2 ps, skew 23.8 ps partition; 258.0 to 281.5 ps, 23.5 ps top | 193.8 to 217.5 ps, 23.8 ps partition; top unchanged | n/a |
| Partition cells                          | about 24,000 (estimate)        | 43,652 placed, 39,570 synthesized                         | 43,776 placed, 39,366 synthesized     | n/a |
| Top cells of its own                     | about 14,000 (estimate)        | 39,727 placed, 34,587 synthesized                         | unchanged                             | n/a |
| DRC, routing, LVS                        | no violation                   | 0 at both levels; LVS passes                              | 0; LVS passes                         | yes |
| Coverage, lines and branches             | ≥ 90%                          | 99.2% / 98.8% partition, 98.1% / 97.1% top                | 99.2% / 98.9% partition, 98.2% / 97.2% top | yes |
| Mutants, whole and control draw          | 85% and 70%                    | 30 of 30, 20 of 20 partition; 29 of 30, 16 of 20 top      | 30 of 30, 20 of 20 partition; 29 of 30, 16 of 20 top | yes |
| ECO frozen checks                        | outline, pins, placement kept  | n/a                                                       | `[frozen]` passes at both levels: 184 cells added, 60 removed, 0 moved, 569 nets rerouted | yes |

Section 2.6 of the specification gives the cells per unit against the plan's estimates.

## Tools

The installed `signoff` command is the project's sign-off, and the build needs it. The build also needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Tcl with tcllib, the ASAP7 PDK as installed under `$PDK_ROOT` and the OpenROAD flow platform under `$FLOW_HOME`.

## Use

`make final` builds every level of the frozen design to its routed database, netlist, SPEF and GDS, the partition first; `make rtmr_port.abstract` writes the partition's LEF abstract and its Liberty views at SS, TT and FF, one corner per session. The ECO (minimum-count SKIP ordered sets) is built from the frozen databases: `make rtmr_port_eco.final rtmr_port_eco.abstract` applies `eco/rtl.patch` to a copy of the RTL, synthesizes it and implements the change on the routed partition, and `make rtmr_top_eco.final` reassembles the top around the ECO'd partition. The testbench change is `eco/tb.patch`, applied to a copy by `make rtmr_eco.designs`. The ECO stages run at four threads whatever `THREADS` is, since their goals were set at that count.

`make -j2 THREADS=8 signoff` rebuilds what has changed, runs `signoff` on the four configurations (`signoff/rtmr_port.toml`, `rtmr_top.toml`, `rtmr_port_eco.toml` and `rtmr_top_eco.toml`, each top after its partition, with `-j2` the ECO beside the frozen top) and then the project's own checks: `make figures` (utilization, SLVT share and clock arrival at the port registers of each routed level; `make eco-figures` gives the same for the ECO'd levels), `make unit-cells` (cells per unit of each synthesis), `make rtmr_top.check-routed` (the top's floorplan targets on the routed top, its column utilization and no signal wire in the keep-out), `make four-state`, `make scan-shift` and the flat timing of both assemblies, `make rtmr_top.flat-timing` and `make rtmr_top_eco.flat-timing`. `SIGNOFF_FLAGS=--release` makes every sign-off run a release run. From a clean checkout the whole target takes about three hours.

`make handoff` collects the hand-off views under `build/handoff/frozen` and `build/handoff/eco`, one folder per level: database, GDS, netlist after scan insertion, SPEF, LEF, Liberty at SS, TT and FF, and the SDC of `func` and `shift`, with a list of digests. `make pin-plan` writes [doc/pin_plan.rst](doc/pin_plan.rst), every pin of both levels and the keep-out's blockages, from the routed databases.

## Tests

`make ci` runs `.ci/run`, the checks of every landing: at both levels the sign-off groups for the lock, the design, the testbench, mutants and coverage; the partition's flow through global placement, its early sign-off and the floorplan and scan targets (with a misplaced case that must fail); the top's synthesis and the early sign-off of that netlist; the four-state simulation and the partition's scan shift simulation at global placement, each with a bad input that must fail.

`make four-state` simulates the RTL of each level in Icarus Verilog from an unknown state, with every reset at its minimum length, and fails if any control output is unknown afterwards. `make scan-shift` writes each level's netlist from the database of `STAGE` (default `6_final`), simulates it with cell models read from the kit's Liberty and shifts a known pattern through every chain, checking each chain's length against the flow's count. `LEVEL` selects one level, and `CASE` names a file of tests/cases that must make the check fail. The scan simulation runs in Verilator by default, which has no unknown values; `SIMULATOR=icarus` shows them, in about 15 minutes at the top.

## Release 1.0

Release 1.0 is commit `0ba9a2a` (tag `release-1.0`). Run `release-1` built it from a clean checkout and gave `SIGNOFF PASS` with `--release` at all four configurations, the frozen partition and top and the ECO'd partition and reassembled top, with flat timing of both assemblies passing in both modes at SS and FF and every project check passing. The ECO'd partition keeps the frozen outline and every pin exactly (`[frozen]` ports, pins, pin order, outline and placement: 0 changes), and the testbench run `min_count` shows the deferred removal against a minimum-count partner with `LANE_STATUS` bit 24 read back over the ring. `make handoff` built the hand-off views of both levels and both designs in that run. The later commits add the run records and documents of `release-1`, the `make eco-figures` target, one testbench phase (`survivors-2`), a reproduction case of an open defect and its pending row; they change no RTL, constraint or flow script.

Open in release 1.0, each with a row in `signoff/pending` that the command does not judge:
- `eb_start_low_band`: a lane started at EB_START 12 (the bottom of the `EB_THRESH` band) at 128b/132b underruns before its first insertion under a receive clock 10,000 ppm slow with sets every 48 blocks, which the drift rule of the specification (section 2.2) allows. The range rule does not allow for the intervals before the first adjustment. The fix changes the RTL and is not made (`eb-start-1`, reproduced by `tests/cases/eb_start_low_band.patch`).
- `pair_window_skew`: with fill matching the receive skew that keeps the lanes paired is 30 ns less one block (specification, section 7.1), and no run checks pairing at that skew.
- `eco_counts_dropped_set`: the dropped-set case of the ECO testbench's Counts phase (specification, section 19.9) is not written, because the testbench cannot aim a buffer overflow's dropped word at a chosen set.

Other known weaknesses: the removal hold of the EB read is never reached by a test, and the argument that it cannot act in range rests on a measured bound with no margin at 64b/66b (`survivors-2`). The testbench phase that catches the top's mutant 99 came after release 1.0 and has run on the RTL only; in `release-1` that mutant survived at both tops (29 of 30 and 16 of 20, above the bars). Survivors 33, 93, 94 and 102 of the top have written reasons in `survivors-1`. The 12 runs of the ECO'd testbench took 47 s in the command in `release-1` (reassembled top), against its guide of 40 s.

## Status

RTL freeze was at commit `95467e3`. The RTL changed after it for reasons from failing tests: in the closure RTL (commit `6b7a97b`) a lane restarted alone starts at its partner's delay, out-of-range `EB_THRESH` and `SB_DIVISOR` writes are refused with `RING_ERR_VALUE`, and an armed SKIP action is dropped while the read is stopped; in commit `e265a69` the PRBS clock gate stays open two cycles after compliance ends (`survivors-1`).

The ECO (minimum-count SKIP ordered sets; specification, section 19; interface specification, section 11) is a script on the routed partition that cuts the change at the loads of the armed action, copies 191 cells (25 on spares) and keeps outline, pins and every start cell's place (`eco-signoff-1`). The reassembled top needed no repair.

Figures from commit: `0ba9a2a` for every figure of `release-1` and of the targets table (the ECO'd levels' utilization, SLVT share and clock figures by `scripts/routed_figures.tcl`, as `make eco-figures` runs it, on that build); the earlier records name their own commits.
