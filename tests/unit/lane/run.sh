#!/bin/sh
# Unit runs of the lane datapath. One build per realignment depth, then every
# lane rate at both clock offsets, and at depth 8 the removal- and
# insertion-heavy runs, resets in mid-traffic, an underrun and the PRBS runs,
# and a few of them again in a four-state simulator.
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${LANE_BUILD:-$root/build/lane/unit}
jobs=${JOBS:-2}
cycles=${CYCLES:-30000}
mkdir -p "$work"

sources="$root/rtl/common/rtmr_pkg.sv $root/rtl/common/rtmr_sync.sv
  $root/rtl/common/rtmr_reset_sync.sv $root/rtl/common/rtmr_clock_gate.sv
  $root/models/ICGx1_ASAP7_75t_L.v $root/models/fakeregfile_32x46.v
  $root/rtl/lane/*.sv $root/tests/unit/lane/tb_rtmr_lane.sv"

runs=0
failed=0

run() {
  depth=$1
  shift
  result=$("$work/depth$depth/sim" "$@" | grep -E "^(rate|prbs|PASS|FAIL|ERROR|\[)" | tr '\n' ' ')
  runs=$((runs + 1))
  case "$result" in
    *PASS*) echo "pass  depth $depth $* : $result" ;;
    *)      echo "FAIL  depth $depth $* : $result"; failed=$((failed + 1)) ;;
  esac
}

for depth in ${DEPTHS:-4 8 16}; do
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --assert \
    --top-module tb_rtmr_lane -GTX_REALIGN_DEPTH=$depth -Mdir "$work/depth$depth" -o sim \
    $sources > "$work/depth$depth.build.log" 2>&1 ||
    { echo "build failed, see $work/depth$depth.build.log"; exit 1; }
  for rate in 0 1 2 3; do
    for ppm in 300 -300; do
      run $depth +rate=$rate +ppm=$ppm +seed=$((depth * 100 + rate * 10 + ${ppm#-} / 100)) +cycles=$cycles
    done
  done
done

if [ -x "$work/depth8/sim" ]; then
  for rate in 0 1 2 3; do
    for adjust in 1 2; do
      run 8 +rate=$rate +ppm=300 +adjust=$adjust +seed=$((rate + 40 * adjust)) +cycles=$cycles
      run 8 +rate=$rate +ppm=-300 +adjust=$adjust +seed=$((rate + 50 * adjust)) +cycles=$cycles
    done
    for kind in rx core both; do
      run 8 +rate=$rate +ppm=300 +reset=$kind +reset_at=$((9000 + rate * 1111)) +seed=$((rate + 60)) +cycles=$cycles
    done
    run 8 +rate=$rate +ppm=300 +pause_at=12000 +pause_len=60 +seed=$((rate + 70)) +cycles=$cycles
  done
  for pattern in 0 1 2; do
    run 8 +mode=prbs +prbs=$pattern +rate=0 +ppm=300 +seed=$((pattern + 80)) +cycles=60000
    run 8 +mode=prbs +prbs=$pattern +rate=$((pattern + 1)) +ppm=-300 +seed=$((pattern + 90)) +cycles=60000
  done
  run 8 +mode=prbs +prbs=2 +rate=0 +ppm=8000 +prbs_late=4000 +seed=301 +cycles=40000
  run 8 +mode=prbs +prbs=1 +rate=2 +ppm=8000 +prbs_late=8000 +seed=302 +cycles=40000
fi

# Four-state runs, which also check that no control output is unknown after
# reset and that no valid slot carries unknown data.
iverilog -g2012 -o "$work/four_state.vvp" -s tb_rtmr_lane $sources > "$work/four_state.build.log" 2>&1 ||
  { echo "four-state build failed, see $work/four_state.build.log"; exit 1; }
for args in "+rate=0 +seed=201" "+rate=1 +reset=rx +reset_at=3000 +seed=202" \
            "+rate=3 +reset=core +reset_at=3000 +seed=203" "+rate=2 +pause_at=3000 +pause_len=60 +seed=204" \
            "+mode=prbs +prbs=2 +rate=0 +seed=205"; do
  result=$(vvp -n "$work/four_state.vvp" $args +cycles=9000 | grep -E "^(rate|prbs|PASS|FAIL|ERROR)" | tr '\n' ' ')
  runs=$((runs + 1))
  case "$result" in
    *PASS*) echo "pass  four-state $args : $result" ;;
    *)      echo "FAIL  four-state $args : $result"; failed=$((failed + 1)) ;;
  esac
done

echo "$runs runs, $failed failed"
[ "$failed" -eq 0 ]
