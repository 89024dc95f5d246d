# Tenrec-RTMR

Tenrec-RTMR is the transport logic of a four-port USB4 board retimer that also carries Thunderbolt 3 links, built in ASAP7 at 1.0625 GHz. Each port relays two lanes toward the device and two toward the host. A lane is received on the PHY's recovered clock, block-locked, buffered, adjusted by SKIP blocks for clock offset and sent again on the core clock. The design has two levels: the partition `rtmr_port`, placed four times, and the top `rtmr_top` with the sideband engines, the register space, the event log and the register ring's entry node. It holds about 110,000 cells and 18 SRAMs. The specification, interface, integration notes and design review are in [doc/](doc/), and the flow runs in [runs/](runs/README.rst).

![Placed rtmr_port](doc/images/rtmr_port_placed.png)

## Targets

The targets are those of the specification. Measured values are filled in from sign-off runs.

| Target                                   | Limit                          | Measured         | Run                    |
|------------------------------------------|--------------------------------|------------------|------------------------|
| Setup, `core_clk` 0.9411 ns, SS with OCV | WNS ≥ 0                        | not yet measured | `signoff`, both levels |
| Hold, SS and FF                          | WNS ≥ 0                        | not yet measured | `signoff`, both levels |
| Flat timing across both levels           | WNS ≥ 0, every mode and corner | not yet measured | flat timing script     |
| Slowest lane throughput                  | ≥ 20.625 Gb/s                  | not yet measured | testbench `workload`   |
| EB read to transmit latency              | ≤ 7 core cycles                | not yet measured | RTL assertion          |
| Partition cells                          | about 24,000                   | not yet measured | `signoff`, partition   |
| Top cells of its own                     | about 14,000                   | not yet measured | `signoff`, top         |
| SLVT share                               | ≤ 28% of cells                 | not yet measured | floorplan check        |
| Partition utilization                    | 52%, outline 1:2               | not yet measured | floorplan check        |
| Static IR drop, partition and top        | ≤ 1.0% and ≤ 2.0% per rail     | not yet measured | `signoff`, both levels |
| DRC and LVS                              | no class beyond a stock block  | not yet measured | `signoff`, both levels |
| ECO outline and pins                     | identical to the frozen ones   | not yet measured | `signoff`, ECO         |

## Tools

The installed `signoff` command is the project's sign-off. The build also needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Tcl with tcllib, the ASAP7 PDK as installed under `$PDK_ROOT` and the OpenROAD flow platform under `$FLOW_HOME`.

## Tests

`make ci` runs the checks of every landing: the sign-off groups for the lock, the design and the testbench, the flow through global placement of the partition, the early sign-off of that placement, and the floorplan and scan targets. `make signoff` rebuilds every level from a clean checkout to GDS, the ECO included, and runs the full sign-off.

## Status

Nothing is closed yet. The design is not signed off, and every target above is open. The continuous integration covers the partition only so far, and the top's steps are still to be added.

Figures from commit: none yet.
