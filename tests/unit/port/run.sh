#!/usr/bin/env bash
# =============================================================================
# run.sh - build and run the port unit benches
# =============================================================================

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/port/unit}
jobs=${JOBS:-2}

common="$root/rtl/common/rtmr_pkg.sv $root/rtl/common/rtmr_sync.sv $root/rtl/common/rtmr_reset_sync.sv"
port="$root/rtl/port"

declare -A sources
sources[tb_top_link]="$common $port/rtmr_link_tx.sv $port/rtmr_link_rx.sv $port/rtmr_top_link.sv"
sources[tb_ring_node]="$common $port/rtmr_ring_hop.sv $port/rtmr_port_regs.sv $port/rtmr_ring_node.sv"
sources[tb_lane_align]="$common $port/rtmr_lane_align.sv"
sources[tb_link_train]="$common $port/rtmr_link_train.sv"
sources[tb_port]="$common $root/rtl/common/rtmr_clock_gate.sv $root/models/ICGx1_ASAP7_75t_L.v \
  $root/models/fakeregfile_32x46.v $(ls $root/rtl/lane/*.sv | tr '\n' ' ') \
  $port/rtmr_link_tx.sv $port/rtmr_link_rx.sv $port/rtmr_top_link.sv $port/rtmr_lane_align.sv \
  $port/rtmr_link_train.sv $port/rtmr_ring_hop.sv $port/rtmr_port_regs.sv $port/rtmr_ring_node.sv \
  $port/rtmr_port.sv"

benches=${*:-tb_top_link tb_ring_node tb_lane_align tb_link_train tb_port}
passed=0
failed=0

for bench in $benches; do
  log="$build/$bench.log"
  mkdir -p "$build/$bench"
  if verilator --binary --timing -j "$jobs" --assert --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$bench" -Mdir "$build/$bench" -o "$bench" \
       ${sources[$bench]} "$root/tests/unit/port/$bench.sv" > "$log" 2>&1 &&
     "$build/$bench/$bench" >> "$log" 2>&1 &&
     grep -q "^PASS $bench" "$log" &&
     ! grep -q -E "^%Error|Assertion failed|^\[[0-9]+\] %Error" "$log"; then
    echo "PASS $bench"
    passed=$((passed + 1))
  else
    echo "FAIL $bench (log: $log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
