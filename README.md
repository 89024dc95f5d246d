# Tenrec-RTMR

Tenrec-RTMR is the transport logic of a four-port USB4 board retimer that also carries Thunderbolt 3 links, built in ASAP7 at 1.0625 GHz. Each port relays two lanes toward the device and two toward the host. A lane is received on the PHY's recovered clock, block-locked, buffered, adjusted by SKIP blocks for clock offset and sent again on the core clock. The design has two levels: the partition `rtmr_port`, placed four times, and the top `rtmr_top` with the sideband engines, the register space, the event log and the register ring's entry node. It holds about 175,000 placed cells and 18 SRAMs. The specification, interface, integration notes and design review are in [doc/](doc/), and the flow runs in [runs/](runs/README.rst).

![Placed rtmr_port](doc/images/rtmr_port_placed.png)

## Targets

The targets are those of the specification. Partition figures come from `port-signoff-3`, the whole sign-off run that gave SIGNOFF PASS on the routed partition built at commit `95467e3`, with the testbench of commit `8d0f457`; top figures from the runs named beside them.

| Target                                   | Limit                          | Measured                                              | Run                                |
|------------------------------------------|--------------------------------|-------------------------------------------------------|------------------------------------|
| Setup, every clock, SS with 5% OCV       | slack ≥ 0, both modes          | +17.1 ps (partition, routed, extracted)               | `port-signoff-3`                   |
| Hold, SS, TT and FF                      | slack ≥ 0, both modes          | +10.7 ps (partition)                                  | `port-signoff-3`                   |
| Setup and hold, top (routed, extracted)  | slack ≥ 0, both modes          | +12.9 ps setup, +4.7 ps hold                          | `top-signoff-2`                    |
| Flat timing across both levels           | slack ≥ 0, every mode, SS, FF  | passes: +192.6 ps setup, +36.2 ps hold at the boundary | `top-signoff-1`                   |
| Slowest lane throughput                  | ≥ 20.625 Gb/s                  | 20.627 Gb/s                                           | bench `workload`, sign-off bench   |
| EB read to transmit latency              | ≤ 7 core cycles                | held by the RTL assertion in every bench run          | bench, lane unit bench             |
| Static IR drop, partition                | ≤ 1.0% per rail                | 0.68% VDD, 0.64% VSS                                  | `port-signoff-3`                   |
| Static IR drop, top                      | ≤ 2.0% per rail                | 2.02% VDD, 2.11% VSS (project estimate; the sign-off check cannot run, see pending) | `top-route-1`, open |
| SLVT share                               | ≤ 28% of cells                 | 21.5% (partition, routed)                             | `make figures`, `port-signoff-3`   |
| Partition outline and utilization        | 1:2, 52%                       | 73.44 x 146.88 um, 52.6%                              | `port-signoff-3`                   |
| Partition cells                          | about 24,000 (estimate)        | 41,761 placed (37,782 synthesized)                    | `port-signoff-3`                   |
| Top cells of its own                     | about 14,000 (estimate)        | 38,508 placed (34,609 synthesized)                    | `top-signoff-1`                    |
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


Closed: the RTL of both levels and its testbench (ten sign-off runs passing at both levels, coverage and mutants above their limits at both levels), and the partition `rtmr_port`, whose whole sign-off run gave SIGNOFF PASS in `port-signoff-3`. The top is routed with no violation, and its whole sign-off run (`top-signoff-2`, in `runs/top-signoff-1.rst`) passed every check but these: one pin 60 ps over the slew limit, the levels check (the partition's GDS had been rewritten after the partition's run), and the power and drop checks, which stop on the locked macro power of a register file that only the partition holds (a `tool:` row; the project's estimate reads 2.02% and 2.11% against 2.0%). Flat timing across both levels passes in both modes at SS and FF. Open, each with its row in `signoff/pending`: those top items, the residual lane skew after a single-lane restart, and `EB_THRESH` values outside the specified range. The partition is 41,761 placed cells against the 24,000 estimate at the smallest realignment depth. The design is not signed off.

Figures from commit: `8d0f457` and the runs named in `runs/`.
