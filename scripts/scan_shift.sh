#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh - scan shift simulation of one level's netlist
# ==============================================================================

set -uo pipefail

level=$1
stage=$2
out=$3
port_stage=${PORT_STAGE:-$stage}
case_file=${CASE:-}
threads=${THREADS:-2}
simulator=${SIMULATOR:-verilator}

mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

fail() {
  echo "scan shift $level: FAIL, $*"
  exit 1
}

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

cells=$out/cells.v
if ! CELLS=$cells yosys -q -c scripts/scan_cells.tcl > "$out/cells.log" 2>&1; then
  tail -20 "$out/cells.log"
  fail "no cell models from Liberty"
fi

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# The case file, if any, edits the partition's netlist, which every level holds
write_netlist() {
  local block=$1 block_stage=$2 edit=$3
  local database=build/$block/$block_stage.odb
  [ -f "$database" ] || fail "no database $database"
  CASE=$edit DATABASE=$database NETLIST=$out/$block.v STUBS=$out/$block.stubs.v \
    openroad -threads "$threads" -exit -no_init scripts/scan_netlist.tcl > "$out/$block.netlist.log" 2>&1 ||
    { tail -20 "$out/$block.netlist.log"; fail "no netlist from $database"; }
  grep "^case:" "$out/$block.netlist.log"
}

scan_flops() {
  sed -n 's/^scan flip-flops: //p' "$out/$1.netlist.log"
}

# The flow prints the length of every chain it stitches
flow_lengths() {
  sed -n -E 's/^scan chain ([0-9]+): ([0-9]+) flops$/\1 \2/p' build/$1/logs/3_1_global_place.log
}

for block in rtmr_port $level; do
  [ -f build/$block/logs/3_1_global_place.log ] || fail "no stitching log build/$block/logs/3_1_global_place.log"
done

write_netlist rtmr_port "$port_stage" "$case_file"
netlists=("$out/rtmr_port.v" "$out/rtmr_port.stubs.v")
port_lengths=$(flow_lengths rtmr_port)
[ "$(grep -c . <<< "$port_lengths")" -eq 9 ] || fail "the partition's log gives $(grep -c . <<< "$port_lengths") chains, not 9"

lengths=()
counted=0
if [ "$level" = rtmr_port ]; then
  flops=$(scan_flops rtmr_port)
  while read -r chain length; do
    lengths+=("+length_$chain=$length")
    counted=$((counted + length))
  done <<< "$port_lengths"
else
  write_netlist rtmr_top "$stage" ""
  flops=$(scan_flops rtmr_top)
  netlists+=("$out/rtmr_top.v" "$out/rtmr_top.stubs.v")
  while read -r chain length; do
    for port in 0 1 2 3; do
      lengths+=("+length_$((9 * port + chain))=$length")
    done
  done <<< "$port_lengths"
  top_lengths=$(flow_lengths rtmr_top)
  [ "$(grep -c . <<< "$top_lengths")" -eq 3 ] || fail "the top's log gives $(grep -c . <<< "$top_lengths") chains, not 3"
  while read -r chain length; do
    lengths+=("+length_$chain=$length")
    counted=$((counted + length))
  done <<< "$top_lengths"
fi

# Every scan flip-flop of the level's own netlist must be in one of its chains
echo "scan flip-flops in the $level netlist: $flops, in its chains by the flow's count: $counted"
[ "$flops" = "$counted" ] || fail "the netlist holds $flops scan flip-flops and the flow's chains $counted"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

bench=scan_shift_${level#rtmr_}
sources=(scripts/$bench.sv scripts/scan_shift_chains.sv "${netlists[@]}" "$cells" models/*.v)
compile_log=$out/$level.compile.log

# Verilator is the default, because Icarus takes about 15 minutes at the top.
# Icarus is four-state, so a floating scan input there shows as unknown.
if [ "$simulator" = icarus ]; then
  iverilog -g2012 -s $bench -o "$out/$level.vvp" "${sources[@]}" > "$compile_log" 2>&1
  compiled=$?
  run=(vvp -n "$out/$level.vvp")
  unsupported=$(grep "sorry:" "$compile_log" | sort -u)
else
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" -CFLAGS -O0 \
    --top-module $bench -Mdir "$out/$level.obj" -o simulation "${sources[@]}" > "$compile_log" 2>&1
  compiled=$?
  run=("$out/$level.obj/simulation")
  unsupported=$(grep "%Error" "$compile_log" | sort -u)
fi
if [ $compiled -ne 0 ]; then
  grep -i "error" "$compile_log" | head -40
  fail "$simulator could not compile the netlists (see $compile_log)"
fi
if [ -n "$unsupported" ]; then
  echo "$unsupported" | head -20
  fail "$simulator does not support the constructs above"
fi

"${run[@]}" "${lengths[@]}" > "$out/$level.log" 2>&1
status=$?
rm -rf "$out/$level.obj"
grep "^ \|^chain\|^scan shift" "$out/$level.log"
[ $status -eq 0 ] || fail "the simulation exited with $status"
grep -q "^scan shift: FAIL$" "$out/$level.log" && fail "see the chains above"
grep -q "^scan shift: pass$" "$out/$level.log" || fail "the run gave no verdict"
echo "scan shift $level: pass"
