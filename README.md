# Tenrec-RTMR

Tenrec-RTMR is the transport logic of a four-port USB4 board retimer that also carries Thunderbolt 3 links, built in ASAP7 at 1.0625 GHz. Each port relays two lanes toward the device and two toward the host. A lane is received on the PHY's recovered clock, block-locked, buffered, adjusted by SKIP blocks for clock offset and sent again on the core clock. The design has two levels: the partition `rtmr_port`, placed four times, and the top `rtmr_top` with the sideband engines, the register space, the event log and the register ring's entry node. It holds about 110,000 cells and 18 SRAMs. The specification, interface, integration notes and design review are in [doc/](doc/), and the flow runs in [runs/](runs/README.rst).

![Placed rtmr_port](doc/images/rtmr_port_placed.png)

## Targets

The targets are those of the specification. Figures come from the runs named beside them, at this milestone (placement of the partition, RTL benches at both levels); none is a sign-off figure.

| Target                                   | Limit                          | Measured                                        | Run                                   |
|------------------------------------------|--------------------------------|-------------------------------------------------|---------------------------------------|
| Setup, `core_clk` 0.9411 ns, SS with OCV | WNS ≥ 0                        | -0.2 ps placed, ideal clocks (partition)        | `port-place-2` (placed, not routed)   |
| Setup, receive clocks 0.9697 ns          | WNS ≥ 0                        | +295.0 ps worst of four, placed (partition)     | `port-place-2`                        |
| Hold, SS and FF                          | WNS ≥ 0                        | not measured (no clock tree yet)                | next milestone                        |
| Flat timing across both levels           | WNS ≥ 0, every mode and corner | not measured (needs both routed levels)         | next milestone                        |
| Slowest lane throughput                  | ≥ 20.625 Gb/s                  | 20.627 Gb/s                                     | bench `workload`, sign-off bench check|
| EB read to transmit latency              | ≤ 7 core cycles                | held by the RTL assertion in every bench run    | bench, lane unit bench (67 of 67)     |
| Partition cells                          | about 24,000                   | 38,191 placed                                   | `port-place-2`                        |
| Top cells of its own                     | about 14,000                   | 35,003 synthesized (partitions as black boxes)  | top synthesis of this commit          |
| SLVT share                               | ≤ 28% of cells                 | 23.9% (partition, placed)                       | `port-place-2`                        |
| Partition utilization                    | 52%, outline 1:2               | 49.0%, 73.44 x 146.88 um core                   | `port-place-2`                        |
| Static IR drop, partition and top        | ≤ 1.0% and ≤ 2.0% per rail     | not measured                                    | next milestone                        |
| DRC and LVS                              | no class beyond a stock block  | not measured                                    | next milestone                        |
| Mutants, partition draw                  | 85% all, 70% control           | 28 of 30, 18 of 20                              | sign-off mutant check, partition      |
| Mutants, top draw                        | 85% all, 70% control           | 24 of 30 (open), 15 of 20                       | `top-mutants-3`, sign-off mutant check|
| ECO outline and pins                     | identical to the frozen ones   | not measured                                    | ECO milestone                         |

## Tools

The installed `signoff` command is the project's sign-off. The build also needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Tcl with tcllib, the ASAP7 PDK as installed under `$PDK_ROOT` and the OpenROAD flow platform under `$FLOW_HOME`.

## Tests

`make ci` runs `.ci/run`, the checks of every landing: at both levels the sign-off groups for the lock, the design, the testbench and mutants; the partition's flow through global placement, its early sign-off and the floorplan and scan targets (with a misplaced case that must fail); the top's synthesis and the early sign-off of that netlist. `make pictures` draws the placed partition. `make signoff` is meant to rebuild every level to GDS and run the full sign-off; the flow stops at placement today, so it fails on the missing routed database.

## Status

This milestone builds the whole design at full size and places the partition. Closed: the RTL of both levels, its testbench on RTL (ten runs, all passing at both levels), the partition's mutant draw, and placed partition timing within 5% of the period in every clock. Open, each with its row in `signoff/pending`: the top's mutant draw (24 of 30 against 26 needed), the coverage build of the bench (run `prbs` fails there while the plain build passes), the top level's placement with the partition's abstract, clock trees, routing, GDS and every layout, timing and deck check, the project's scan shift, four-state and flat timing scripts, and the partition size (38,191 placed cells against the 24,000 estimate at the smallest realignment depth). The design is not signed off.

Figures from commit: the commit that adds this README text; runs named in `runs/`.
