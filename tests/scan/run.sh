#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${SCAN_BUILD:-$root/build/scan_flush}
db=${SCAN_DB:-$root/build/lane/final.odb}
chain=${SCAN_CHAIN:-$root/build/lane/scan_chain.txt}
nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

for tool in openroad yosys iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "FLUSH FAIL: $tool not found" >&2; exit 1; }
done
for file in "$db" "$chain"; do
  [[ -f $file ]] || { echo "FLUSH FAIL: no $file" >&2; exit 1; }
done
mkdir -p "$build"

length=$(awk '$1 == "length" { print $2 }' "$chain")
inverted=$(awk '$1 == "inverted" { print $2 }' "$chain")
if [[ -z $length || -z $inverted ]]; then
  echo "FLUSH FAIL: $chain gives no length or inversion" >&2
  exit 1
fi

echo "read_db $db
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/netlist.v" > "$build/netlist.tcl"
openroad -no_init -exit "$build/netlist.tcl" > "$build/netlist.log" 2>&1 || { tail -20 "$build/netlist.log"; exit 1; }

# cell models from the slow Liberty; the clock gate has none there and comes from the project's model
reads=""
for vt in LVT RVT SLVT; do
  for lib in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
    SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    reads+="read_liberty -ignore_miss_func $nldm/asap7sc7p5t_$lib; "
  done
done
yosys -q -l "$build/cells.log" -p "$reads write_verilog -noattr $build/cells.v" > /dev/null

# a zero-delay clock tree races the chain, so flops update 1 ns after their edge
{ echo '`timescale 1ns/1ps'; sed 's/ <= / <= #1 /' "$build/cells.v"; } > "$build/cells_delayed.v"
iverilog -g2012 -DLENGTH="$length" -DINVERTED="$inverted" -s flush_tb -o "$build/flush_tb.vvp" \
  "$build/cells_delayed.v" "$root/tests/models/icg_model.sv" "$build/netlist.v" "$root/tests/scan/flush_tb.sv" \
  > "$build/build.log" 2>&1 || { grep -iv warning "$build/build.log" | tail -20; exit 1; }
vvp -n "$build/flush_tb.vvp" | tee "$build/run.log"
grep -q '^FLUSH PASS$' "$build/run.log"
