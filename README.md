# Tenrec-RTMR

Tenrec-RTMR is the transport logic of a four-port USB4 board retimer that also carries Thunderbolt 3 links, built in ASAP7 at 1.0625 GHz. Each port relays two lanes toward the device and two toward the host. A lane is received on the PHY's recovered clock, block-locked, buffered, adjusted by SKIP blocks for clock offset and sent again on the core clock. The design has two levels: the partition `rtmr_port`, placed four times, and the top `rtmr_top` with the sideband engines, the register space, the event log and the register ring's entry node. It holds 214,335 placed cells (four partitions of 43,652 and 39,727 of the top's own, in `release-1`) and 18 SRAMs. The specification, interface, integration notes, pin plan and design review are in [doc/](doc/), and the flow runs in [runs/](runs/README.rst).

![Placed rtmr_port](doc/images/rtmr_port_placed.png)

## Targets

The targets are those of the specification. The release 1.0 figures come from run `release-1`: one `make -j2 THREADS=8 SIGNOFF_FLAGS=--release signoff` from a clean checkout of commit `0ba9a2a` with an empty build folder, which gave `SIGNOFF PASS` at all four configurations of release 1.0. Run `release-1.1b` rebuilt those four from a clean checkout of commit `2b210e6` with the same result and byte-identical DEF and netlists. The flat-timing figures of release 1.0 come from run `flat-chip-1`. The release 1.1 figures come from run `release-1.1b` on commit `5bcef2e` (see below), which built release 1.1 by make on release 1.0's databases and ran its two configurations with `--record`, not as release runs.

| Target                                   | Limit                          | Release 1.0, frozen                                       | Release 1.0, ECO                      | Release 1.1                           | Met |
|------------------------------------------|--------------------------------|-----------------------------------------------------------|---------------------------------------|---------------------------------------|-----|
| Setup, every clock, SS with 5% OCV       | slack ≥ 0, both modes          | +14.9 ps partition, +26.7 ps top (routed, extracted)      | +15.1 ps partition, +26.7 ps top      | +10.2 ps partition, +26.7 ps top | yes |
| Hold, SS, TT and FF                      | slack ≥ 0, both modes          | +10.0 ps partition, +7.6 ps top                           | +10.0 ps partition, +7.6 ps top       | +11.4 ps partition, +7.6 ps top | yes |
| Flat timing, paths through partition pins | slack ≥ 0, every mode, SS, FF | setup +182.8 ps (func, SS), hold +34.4 ps (FF)            | +184.7 ps, +34.0 ps                   | +185.9 ps, +45.8 ps | yes |
| Flat timing, every path of the chip      | slack ≥ 0, every mode, SS, FF  | setup +25.8 ps (func, SS), hold +7.6 ps (FF)              | +25.0 ps, +7.6 ps                     | +14.3 ps (func, SS, inside `u_port3`), +7.6 ps | yes |
| Slew, capacitance and fanout             | ≤ 0.32 ns slew                 | no pin over at either level                               | no pin over                           | no pin over at the partition; none at the top | yes |
| Slowest lane throughput                  | ≥ 20.625 Gb/s                  | 20.627 Gb/s                                               | 20.627 Gb/s                           | 20.627 Gb/s (RTL)                     | yes |
| EB read to transmit latency              | ≤ 7 core cycles                | held by the RTL assertion in every bench run              | the same                              | the same                              | yes |
| Lane-to-lane skew                        | zero added                     | exact in every run; open cases in the design review, section 5 | the same                      | exact in every run by the rule of specification 5.9; open cases in the design review, section 5 | open |
| Static IR drop, partition                | ≤ 1.0% per rail                | 0.58% VDD, 0.64% VSS                                      | 0.58%, 0.64%                          | 0.64% worst rail | yes |
| Static IR drop, top                      | ≤ 2.0% per rail                | 1.82% VDD, 1.90% VSS                                      | 1.82%, 1.90%                          | 1.91% worst rail | yes |
| SLVT share                               | ≤ 28% of cells                 | 21.3% partition, 0.6% top, 17.5% chip                     | 21.3%, 0.6%, 17.5%                    | 21.2%, 0.6% | yes |
| Partition outline                        | 1:2                            | 73.44 x 146.88 um                                         | outline and every pin identical       | outline and every pin identical       | yes |
| Partition utilization                    | 52%                            | 50.9% synthesized (floorplan stage), 55.0% routed         | 55.1% routed                          | 56.1% routed | no |
| Top column utilization                   | none stated                    | 56.2% of the column outside the keep-out                  | unchanged                             | unchanged                             | n/a |
| Channels between partitions              | ≤ 12 um, plain                 | 10.368 um, no row or cell                                 | unchanged                             | unchanged                             | yes |
| Keep-out                                 | no cell or signal wire         | none inside (routed top)                                  | unchanged                             | unchanged                             | yes |
| Partition cells                          | about 24,000 (estimate)        | 43,652 placed, 39,570 synthesized                         | 43,776 placed, 39,366 synthesized     | 44,960 placed, 39,894 synthesized | n/a |
| DRC, routing, LVS                        | no violation                   | 0 at both levels; LVS passes                              | 0; LVS passes                         | 0 at both levels; LVS passes | yes |
| Coverage, lines and branches             | ≥ 90%                          | 99.2% / 98.8% partition, 98.1% / 97.1% top                | 99.2% / 98.9%, 98.2% / 97.2%          | 99.2% / 98.9% partition, 98.2% / 97.2% top | yes |
| Mutants, whole and control draw          | 85% and 70%                    | 30 of 30, 20 of 20 partition; 29 of 30, 16 of 20 top      | 30 of 30, 20 of 20; 29 of 30, 16 of 20 | 28 of 30, 19 of 20 partition; 28 of 30, 16 of 20 top | yes |
| ECO frozen checks                        | outline, pins, placement kept  | n/a                                                       | `[frozen]` passes at both levels: 184 cells added, 60 removed, 0 moved | against release 1.0's ECO'd databases: partition 1,802 cells added (fill included), 618 removed, 0 moved, 4,384 nets rerouted; top passes (netlist unchanged, 0 cells added) | yes |

The utilization target is marked open. The specification (section 2.5) sized the outline at 52% from the first synthesis. Release 1.0's synthesized netlist after scan insertion fills 50.9% of the core with taps and SRAMs, and the routed partitions fill 55.0% to 55.4%, so 52% holds at neither stage (row `partition_utilization` of `signoff/pending`). The top's mutant-99 phase passes at gate level on release 1.0's netlists (`gates-99-1`), and with the testbench of commit `080bd22` (shorter runs, same checks) the mutant draws of the frozen design, run by `.ci/run` on that commit, catch 29 of 30 and 17 of 20 at the top and 30 of 30 and 20 of 20 at the partition; the frozen testbench runs take 22.6 s (partition) and 23.3 s (top), and release 1.1's 32.2 s and 31.0 s (`release-1.1b`), against the command's guide of 40 s. Section 2.6 of the specification gives the cells per unit against the plan's estimates.

## Tools

The installed `signoff` command is the project's sign-off, and the build needs it. The build also needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Tcl with tcllib, the ASAP7 PDK as installed under `$PDK_ROOT` and the OpenROAD flow platform under `$FLOW_HOME`.

## Use

`make final` builds every level of the frozen design to its routed database, netlist, SPEF and GDS, the partition first; `make rtmr_port.abstract` writes the partition's LEF abstract and its Liberty views at SS, TT and FF, one corner per session.

The ECO of release 1.0 (minimum-count SKIP ordered sets) is built from the frozen databases: `make rtmr_port_eco.final rtmr_port_eco.abstract` applies `eco/rtl.patch` to a copy of the RTL, synthesizes it and implements the change on the routed partition, and `make rtmr_top_eco.final` reassembles the top around the ECO'd partition. Its testbench change is `eco/tb.patch` (`make rtmr_eco.designs`).

Release 1.1 is built from release 1.0's ECO'd databases: `make rtmr_port_eco2.final rtmr_port_eco2.abstract` applies `eco/rtl.patch` and then `eco/rtl2.patch`, synthesizes, runs the change on the ECO'd partition (6_change), a repair round on its routing and threshold swaps on its extraction (6_final), and `make rtmr_top_eco2.final` reassembles the top. Its testbench is the frozen one with `eco/tb.patch` and `eco/tb2.patch` (`make rtmr_eco2.designs`). The cells that each change must remove are derived by `scripts/eco_except.tcl` from the base database and the patch's cut points (`eco/rtl.cuts`, `eco/rtl2.cuts`). The ECO stages run at four threads whatever `THREADS` is, since their goals were set at that count.

`make -j2 THREADS=8 signoff` rebuilds what has changed, runs `signoff` on the six configurations (`signoff/rtmr_port.toml`, `rtmr_top.toml`, `rtmr_port_eco.toml`, `rtmr_top_eco.toml`, `rtmr_port_eco2.toml` and `rtmr_top_eco2.toml`, each top after its partition) and then the project's own checks: `make figures` (utilization, SLVT share and clock arrival at the port registers of each routed level; `make eco-figures` and `make eco2-figures` give the same for the ECO'd levels), `make unit-cells`, `make rtmr_top.check-routed`, `make four-state`, `make scan-shift` and the flat timing of the three assemblies (`make rtmr_top.flat-timing`, `rtmr_top_eco.flat-timing`, `rtmr_top_eco2.flat-timing`). Flat timing reports, per mode and corner, the worst setup and hold path through the partition pins and over every path of the chip, and fails on any negative slack. `SIGNOFF_FLAGS=--release` makes every sign-off run a release run.

`make handoff` collects the hand-off views under `build/handoff/frozen`, `build/handoff/eco` and `build/handoff/eco2`, one folder per level: database, GDS, netlist after scan insertion, SPEF, LEF, Liberty at SS, TT and FF, and the SDC of `func` and `shift`, with a list of digests. `make pin-plan` writes [doc/pin_plan.rst](doc/pin_plan.rst) from the routed databases.

## Tests

`make ci` runs `.ci/run`, the checks of every landing: at both levels the sign-off groups for the lock, the design, the testbench, mutants and coverage; the partition's flow through global placement, its early sign-off and the floorplan and scan targets (with a misplaced case that must fail); the top's synthesis and the early sign-off of that netlist; the four-state simulation and the partition's scan shift simulation at global placement, each with a bad input that must fail.

`make four-state` simulates the RTL of each level in Icarus Verilog from an unknown state, with every reset at its minimum length, and fails if any control output is unknown afterwards. `make scan-shift` writes each level's netlist from the database of `STAGE` (default `6_final`), simulates it with cell models read from the kit's Liberty and shifts a known pattern through every chain. `LEVEL` selects one level, and `CASE` names a file of tests/cases that must make the check fail. `tests/cases/eco_stray_removal.tcl` removes one unrelated gate from an ECO'd database, on which the `[frozen]` check fails (`eco-except-1`).

## Releases

Releases are named by commit; the repository carries no tags.

**Release 1.0** is commit `0ba9a2a`. Run `release-1` built it from a clean checkout and gave `SIGNOFF PASS` with `--release` at all four configurations, the frozen partition and top and the ECO'd partition and reassembled top, with flat timing of both assemblies passing in both modes at SS and FF and every project check passing. The ECO'd partition keeps the frozen outline and every pin exactly, and the run `min_count` shows the deferred removal against a minimum-count partner with `LANE_STATUS` bit 24 read back over the ring. Known defects of release 1.0, found later: a lane started low in the `EB_THRESH` band under a slow receive clock underruns (`eb-start-1`), the pairing window does not cover its stated allowance at 128b/132b (`pair_window_skew`), and the start cases of the design review, section 5 (`review-probe-1`).

**Release 1.1** is commit `5bcef2e`. Its partition gives `SIGNOFF PASS` and its reassembled top `SIGNOFF PASS`, in run `release-1.1b`, which built it by make on release 1.0's databases (the DEF and netlists of a clean rebuild, byte for byte) and ran both configurations with `--record`; it was not one clean `make signoff` and its runs are not release runs. The RTL change (`eco/rtl2.patch`; specification, section 20) starts a lane's read only when it is locked and past its lock point, so no word written before block lock is forwarded, keeps a stopped read clear of the write side, refuses EB_START below EB_LOW + 4 and widens the pairing window to 40 cycles. It fixes the start at the bottom of the band and the pairing allowance of release 1.0 (`eb-start-1`) and design review findings F1 and G1. The change on the routed ECO'd partition copied 1,256 cells (7 onto spares) and removed 618, because synthesis maps the changed modules anew; a repair round puts the loads that the copied cones add to critical base nets behind buffers of their own, holds every base cell at its place and swaps 40 cells to SLVT on the extraction (`eco2-flow-2`). The partition meets setup by 10.2 ps and hold by 11.4 ps and keeps the outline, every pin and every base cell's place. Flat timing of the release 1.1 assembly passes in both modes at SS and FF. The hand-off views of release 1.1 were not built. Clean-clone CI (`.ci/run`) passed on commit `053b5f0`, 14 steps, 0 failed; the later commits change records, the README and `runs/signoff.csv`.

## Status

RTL freeze was at commit `95467e3`. The RTL changed after it for reasons from failing tests: in the closure RTL (commit `6b7a97b`), in commit `e265a69` (`survivors-1`), and as the two ECO patches, whose reasons are the specification's sections 19 and 20 and, for the lock point, the failing `eb_thresholds` run of release 1.1's first revision.

Open, each with a row in `signoff/pending`:
- `review_start_cases`: F3 to F5, F7, O1, G2, G5 and O2 of the design reviews of release 1.1 (starts beside a partner, after a rate change and at the return to paired mode, and a start at the 10 Gb/s rates worked on paper only). They hold in both releases and need RTL changes beyond release 1.1.
- `partition_utilization`: 52% holds neither at synthesis (50.9%) nor routed (55.0% to 56.1%).
- `eb_start_low_band`, `pair_window_skew`: open in release 1.0, fixed in release 1.1.
- `eco_counts_dropped_set`: open in release 1.0's testbench, run in release 1.1's.
- `tb_skew_phase_1_0`: release 1.0's testbench takes the receive phase from the nominal bit time; none of its runs reaches the error, and release 1.1's testbench measures it.
- `release_1_1_clean_run`: release 1.0 was rebuilt from a clean checkout; release 1.1 was not built in one `make signoff` from one.

Not listed there, because the sign-off command passes them: the mutant draws of release 1.1 leave three survivors in the new stopped-read logic at the partition and five at the top, for which no better test is written yet, and the change reroutes 4,384 nets of release 1.0's ECO'd partition (`release-1.1b`).

Figures from commit: `0ba9a2a` for `release-1`; `2b210e6` for release 1.0 in `release-1.1b`; `5bcef2e` for release 1.1 in `release-1.1b`; the earlier records name their own commits.
