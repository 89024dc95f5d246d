# Tenrec-RTMR

Tenrec-RTMR is the transport logic of a four-port USB4 board retimer that also carries Thunderbolt 3 links, built in ASAP7 at 1.0625 GHz. Each port relays two lanes toward the device and two toward the host. A lane is received on the PHY's recovered clock, block-locked, buffered, adjusted by SKIP blocks for clock offset and sent again on the core clock. The design has two levels: the partition `rtmr_port`, placed four times, and the top `rtmr_top` with the sideband engines, the register space, the event log and the register ring's entry node. It holds 205,563 placed cells (four partitions of 41,761 and 38,519 of the top's own, in `top-signoff-3`) and 18 SRAMs. The specification, interface, integration notes and design review are in [doc/](doc/), and the flow runs in [runs/](runs/README.rst).

![Placed rtmr_port](doc/images/rtmr_port_placed.png)

## Targets

The targets are those of the specification. Partition figures come from `port-signoff-3` and `port-signoff-4`, the whole sign-off runs that gave SIGNOFF PASS on the routed partition built at commit `95467e3` (the second with the GDS written again without timestamps at commit `4b7df20`), with the testbench of commit `8d0f457`; top figures from the runs named beside them.

| Target                                   | Limit                          | Measured                                              | Run                                |
|------------------------------------------|--------------------------------|-------------------------------------------------------|------------------------------------|
| Setup, every clock, SS with 5% OCV       | slack ≥ 0, both modes          | +17.1 ps (partition, routed, extracted)               | `port-signoff-3`                   |
| Hold, SS, TT and FF                      | slack ≥ 0, both modes          | +10.7 ps (partition)                                  | `port-signoff-3`                   |
| Setup and hold, top (routed, extracted)  | slack ≥ 0, both modes          | +17.4 ps setup, +2.7 ps hold                          | `top-signoff-3`                    |
| Flat timing across both levels           | slack ≥ 0, every mode, SS, FF  | passes: +192.2 ps setup, +33.6 ps hold at the boundary | `top-flat-2`                      |
| Slowest lane throughput                  | ≥ 20.625 Gb/s                  | 20.627 Gb/s                                           | bench `workload`, sign-off bench   |
| EB read to transmit latency              | ≤ 7 core cycles                | held by the RTL assertion in every bench run          | bench, lane unit bench             |
| Static IR drop, partition                | ≤ 1.0% per rail                | 0.68% VDD, 0.64% VSS                                  | `port-signoff-4`                   |
| Static IR drop, top                      | ≤ 2.0% per rail                | 1.78% VDD, 1.86% VSS (sign-off command)               | `top-signoff-3`                    |
| Static IR drop, partition plus top       | ≤ 3% per rail                  | 2.46% VDD, 2.50% VSS                                  | `port-signoff-4`, `top-signoff-3`  |
| SLVT share                               | ≤ 28% of cells                 | 21.5% (partition, routed)                             | `make figures`, `port-signoff-3`   |
| Partition outline and utilization        | 1:2, 52%                       | 73.44 x 146.88 um, 52.6%                              | `port-signoff-3`                   |
| Partition cells                          | about 24,000 (estimate)        | 41,761 placed (37,782 synthesized)                    | `port-signoff-3`                   |
| Top cells of its own                     | about 14,000 (estimate)        | 38,519 placed                                         | `top-signoff-3`                    |
| DRC, routing, LVS (partition)            | no violation                   | 0 router, 0 deck violations; LVS by trace passes      | `port-signoff-3`                   |
| Coverage, lines and branches             | ≥ 90%                          | 99.1% / 98.7% (partition), 98.1% / 96.9% (top)        | `port-coverage-2`, `top-coverage-1`|
| Mutants, whole and control draw          | 85% and 70%                    | 30 of 30, 19 of 20 (partition); 27 of 30, 16 of 20 (top) | `port-coverage-2`, `top-mutants-4` |
| ECO outline and pins                     | identical to the frozen ones   | not measured                                          | ECO milestone                      |

## Tools

The installed `signoff` command is the project's sign-off, and the build needs it. The build also needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Tcl with tcllib, the ASAP7 PDK as installed under `$PDK_ROOT` and the OpenROAD flow platform under `$FLOW_HOME`.

## Use

`make final` builds every level to its routed database, netlist, SPEF and GDS, the partition first; `make rtmr_port.abstract` writes the partition's LEF abstract and its Liberty views at SS, TT and FF, one corner per session. `make signoff` rebuilds what has changed, runs `signoff` on every level and then the project's own checks: `make figures` (utilization, SLVT share and clock arrival at the port registers of each routed level), `make four-state`, `make scan-shift` and `make rtmr_top.flat-timing`. A full run takes a few hours.

## Tests

`make ci` runs `.ci/run`, the checks of every landing: at both levels the sign-off groups for the lock, the design, the testbench, mutants and coverage; the partition's flow through global placement, its early sign-off and the floorplan and scan targets (with a misplaced case that must fail); the top's synthesis and the early sign-off of that netlist; the four-state simulation and the partition's scan shift simulation at global placement, each with a bad input that must fail.

`make four-state` simulates the RTL of each level in Icarus Verilog from an unknown state, with every reset at its minimum length, and fails if any control output is unknown afterwards. `make scan-shift` writes each level's netlist from the database of `STAGE` (default `6_final`), simulates it with cell models read from the kit's Liberty and shifts a known pattern through every chain, checking each chain's length against the flow's count. `LEVEL` selects one level, and `CASE` names a file of tests/cases that must make the check fail. The scan simulation runs in Verilator by default, which has no unknown values; `SIMULATOR=icarus` shows them, in about 15 minutes at the top.

## Status

RTL freeze: the RTL of both levels is frozen at commit `95467e3`. A later RTL change needs a reason from a report, a review or a failing test.


Closed: the partition `rtmr_port`, whose whole sign-off run gave SIGNOFF PASS again in `port-signoff-4` (29 checks, the frozen outline's die-area goal among them) on the routed database of `port-signoff-3`, and the RTL of both levels with its testbench (coverage and mutants above their limits at both levels). The top was rebuilt with a slew margin in its repair and the pad-wide bump feed. Its whole sign-off run (`top-signoff-3`) passed 27 checks: timing (+17.4 ps setup, +2.7 ps hold), electrical with no slew miss, the command's drop at 1.78% and 1.86% against the top's 2.0% share, DRC, routing, LVS, equivalence, crossings, the testbench, mutants (27 of 30, 16 of 20), coverage and the die-area goal. It failed only on two pending rows that its fixes had made stale (slew and levels), and its record check was open because the top had never been recorded. The slew, levels and record rows are now removed. The run made again with `--record` gave SIGNOFF PASS (29 checks), and its figures are in `runs/signoff.csv`, so both levels of the frozen RTL are signed off from their own runs. The closing milestone's single clean `make signoff` has not been run. Flat timing across both levels passes in both modes at SS and FF on the routed databases of both levels (`top-flat-2`).

Open, each with its row in `signoff/pending`: the lane-to-lane skew that a single-lane restart or a start of both lanes can add, `EB_THRESH` accepting values outside the specified range, and the pairing window, which is shorter than the specification's 30 ns skew allowance once the two fills differ (found by reasoning, not simulated). The RTL fixes for the skew and the register range, with their testbench checks, are not landed, so the design's RTL is still that of commit `95467e3`. The ECO'd revision for minimum-count SKIP ordered sets is specified (specification, section 19; interface specification, section 11) and has not been reviewed or implemented. The RTL fixes above and the closing run from an empty build folder are still open, so the release is not signed off.

Figures from commit: `8d0f457` for the RTL and testbench, `4b7df20` for `port-signoff-4`, `top-ir-2` and `top-signoff-3`, and the runs named in `runs/` (`top-signoff-4` and `top-flat-2` at commit `be6aeb3`).
