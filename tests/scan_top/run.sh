#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan_top
build=${SCAN_TOP_BUILD:-$root/build/scan_top}
db=${SCAN_TOP_DB:-$root/build/vmm/trimmed.odb}
lane_db=${SCAN_TOP_LANE_DB:-$root/build/lane/final.odb}
chains=${SCAN_TOP_CHAINS:-$root/build/vmm/scan_order.txt}
lane_chain=${SCAN_TOP_LANE_CHAIN:-$root/build/lane/scan_chain.txt}
window=${SCAN_TOP_WINDOW:-500}
limit=${SCAN_TOP_TIMEOUT:-3600}
nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

fail() {
  echo "$*"
  echo "SCAN_TOP FAIL"
  exit 1
}

# run a step under the time limit, its output in a log
step() {
  local name=$1 log=$2 status=0
  shift 2
  timeout "$limit" "$@" > "$log" 2>&1 || status=$?
  if (( status == 124 )); then
    fail "$name: timed out after $limit s, log in $log"
  elif (( status != 0 )); then
    grep -iv warning "$log" | tail -20
    fail "$name: exit status $status, log in $log"
  fi
}

for tool in openroad yosys iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$db" "$lane_db" "$chains" "$lane_chain" "$here/shift_tb.sv" "$here/chains.py" \
  "$root/tests/models/icg_model.sv" "$root/tests/models/fakeram_256x64.sv"; do
  [[ -f $file ]] || fail "no $file"
done
[[ $window =~ ^[0-9]+$ ]] && (( 10#$window >= 16 )) || fail "window '$window' is not a number of at least 16 cycles"
window=$((10#$window))
mkdir -p "$build"
rm -f "$build/top.v" "$build/lane.v" "$build/chains.svh" "$build/shift_tb.vvp" "$build/run.log"
start=$SECONDS

# netlists
for level in top lane; do
  if [[ $level == top ]]; then source_db=$db; else source_db=$lane_db; fi
  echo "read_db $source_db
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/$level.v" > "$build/$level.tcl"
  step "$level netlist" "$build/${level}_netlist.log" openroad -no_init -exit "$build/$level.tcl"
  [[ -s $build/$level.v ]] || fail "$level netlist: $build/$level.v not written"
done
grep -q '^module vmm (' "$build/top.v" || fail "$db does not hold module vmm"
grep -q '^module vmm_lane (' "$build/lane.v" || fail "$lane_db does not hold module vmm_lane"
tiles=$(grep -c '^ vmm_lane \\lanes\[[0-7]\]\.u_lane ' "$build/top.v" || true)
srams=$(grep -c '^ fakeram_256x64 ' "$build/top.v" || true)
[[ $tiles == 8 && $srams == 8 ]] || fail "top netlist has $tiles tiles and $srams SRAMs, expected 8 and 8"

width=$(sed -n 's/^ input \[\([0-9]*\):0\] scan_in;$/\1/p' "$build/top.v")
[[ -n $width ]] || fail "top netlist has no scan_in bus"
count=$((width + 1))
python3 "$here/chains.py" "$chains" "$lane_chain" "$count" "$build/chains.svh" > "$build/chains.log" 2>&1 \
  || fail "$(cat "$build/chains.log")"

# cell models from the slow Liberty, the clock gate from the project's model
reads=""
for vt in LVT RVT SLVT; do
  for lib in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
    SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    [[ -f $nldm/asap7sc7p5t_$lib ]] || fail "no $nldm/asap7sc7p5t_$lib"
    reads+="read_liberty -ignore_miss_func $nldm/asap7sc7p5t_$lib; "
  done
done
step "cell models" "$build/cells.log" yosys -q -p "$reads write_verilog -noattr $build/cells.v"

# flops update 1 ns after their edge, so that a zero-delay clock tree cannot race the chain
{ echo '`timescale 1ns/1ps'; sed 's/ <= / <= #1 /' "$build/cells.v"; } > "$build/cells_delayed.v"

step "build" "$build/build.log" iverilog -g2012 -DCHAINS="$count" -I "$build" -s shift_tb -o "$build/shift_tb.vvp" \
  "$build/cells_delayed.v" "$root/tests/models/icg_model.sv" "$root/tests/models/fakeram_256x64.sv" \
  "$build/lane.v" "$build/top.v" "$here/shift_tb.sv"
echo "netlists, models and build: $((SECONDS - start)) s"

simulation=$SECONDS
step "simulation" "$build/run.log" vvp -n "$build/shift_tb.vvp" "+window=$window"
echo "simulation: $((SECONDS - simulation)) s"
grep -v '\$finish called' "$build/run.log"

passed=$(grep -c '^chain [0-9]*: .*: pass$' "$build/run.log" || true)
if grep -q '^SCAN_TOP PASS$' "$build/run.log" && [[ $passed == "$count" ]]; then
  exit 0
fi
if ! grep -q '^SCAN_TOP FAIL$' "$build/run.log"; then
  fail "$passed of $count chains reported as passing"
fi
exit 1
