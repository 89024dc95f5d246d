#!/usr/bin/env bash
# =============================================================================
# run.sh - build and run the top unit testbenches
# =============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/top}
jobs=${JOBS:-2}
here=tests/unit/top

common="rtl/common/rtmr_pkg.sv rtl/common/rtmr_sync.sv"
sideband="rtl/top/rtmr_sb_crc.sv rtl/top/rtmr_sb_uart_rx.sv rtl/top/rtmr_sb_uart_tx.sv
          rtl/top/rtmr_sb_frame_rx.sv rtl/top/rtmr_sb_frame_tx.sv rtl/top/rtmr_sb_local.sv
          rtl/top/rtmr_sideband.sv"
regspace="models/fakeram7_256x32.v rtl/top/rtmr_regspace_ram.sv rtl/top/rtmr_regspace.sv"
event_log="models/fakeram_256x64.v rtl/top/rtmr_eventlog_ram.sv rtl/top/rtmr_event_queue.sv
           rtl/top/rtmr_event_log.sv"

top="rtl/common/rtmr_reset_sync.sv rtl/common/rtmr_clock_gate.sv models/ICGx1_ASAP7_75t_L.v
     models/fakeregfile_32x46.v rtl/lane/*.sv rtl/port/*.sv rtl/top/*.sv models/fakeram7_256x32.v
     models/fakeram_256x64.v"

declare -A bench_sources=(
  [tb_rtmr_sideband]="$common $regspace $sideband"
  [tb_rtmr_regspace]="$common $regspace"
  [tb_rtmr_event_log]="$common $event_log"
  [tb_rtmr_top_wiring]="$common $top"
)

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(tb_rtmr_sideband tb_rtmr_regspace tb_rtmr_event_log tb_rtmr_top_wiring)
fi

passed=0
failed=0
cd "$root"
for bench in "${benches[@]}"; do
  mkdir -p "$out/$bench"
  if verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$bench" --Mdir "$out/$bench" -o "$bench" \
       ${bench_sources[$bench]} "$here/$bench.sv" > "$out/$bench/build.log" 2>&1 &&
     "$out/$bench/$bench" > "$out/$bench/run.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $bench: $(grep -m1 ' checks, ' "$out/$bench/run.log")"
  else
    failed=$((failed + 1))
    echo "FAIL $bench (logs in $out/$bench)"
    tail -n 20 "$out/$bench/build.log" "$out/$bench/run.log" 2>/dev/null
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
