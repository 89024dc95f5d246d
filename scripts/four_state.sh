#!/usr/bin/env bash
# ==============================================================================
# four_state.sh - four-state simulation of one level after reset
# ==============================================================================

set -uo pipefail

level=$1
out=$2
case_file=${CASE:-}

mkdir -p "$out"
compile_log=$out/$level.compile.log
run_log=$out/$level.log

fail() {
  echo "four-state $level: FAIL, $*"
  exit 1
}

# ------------------------------------------------------------------------------
# Compile
# ------------------------------------------------------------------------------

defines=()
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || fail "no case file $case_file"
  defines=("-DFOUR_STATE_CASE=\"$case_file\"")
fi

bench=four_state_${level#rtmr_}
files=$(tclsh scripts/design_files.tcl designs/$level.json) || fail "no file list from designs/$level.json"

if ! iverilog -g2012 "${defines[@]}" -s $bench -o "$out/$level.vvp" \
     scripts/$bench.sv scripts/four_state_monitor.sv $files models/*.v > "$compile_log" 2>&1; then
  grep -v "constant selects in always_\* processes" "$compile_log" | head -40
  fail "Icarus could not compile the design (see $compile_log)"
fi

# Icarus makes an always_comb with a constant part-select sensitive to the
# whole vector. That only wakes the process more often. Any other 'sorry' is a
# construct that Icarus does not simulate as written, so it fails the check.
unsupported=$(grep "sorry:" "$compile_log" | grep -v "constant selects in always_\* processes" | sort -u)
if [ -n "$unsupported" ]; then
  echo "$unsupported"
  fail "Icarus does not support the constructs above"
fi

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

vvp -n "$out/$level.vvp" > "$run_log" 2>&1
status=$?
grep -v "\$finish called" "$run_log"
[ $status -eq 0 ] || fail "vvp exited with $status"

# An RTL assertion that fires fails the run as well
assertions=$(grep -c "^ERROR:" "$run_log")
[ "$assertions" -eq 0 ] || fail "$assertions assertion messages"

grep -q "^four-state $level: FAIL$" "$run_log" && exit 1
grep -q "^four-state $level: pass$" "$run_log" || fail "the run gave no verdict"
exit 0
