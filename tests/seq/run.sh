#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${SEQ_TB_BUILD:-$root/build/seq_tb}
mkdir -p "$build"

rtl=(
  "$root/rtl/vmm_pkg.sv"
  "$root/tests/models/icg_model.sv"
  "$root/tests/models/fakeram_256x64.sv"
  "$root/rtl/vmm_clock_gate.sv"
  "$root/rtl/vmm_sync.sv"
  "$root/rtl/vmm_reset_sync.sv"
  "$root/rtl/vmm_ring.sv"
  "$root/rtl/vmm_config.sv"
  "$root/rtl/vmm_compressor_3to2.sv"
  "$root/rtl/vmm_compressor_4to2.sv"
  "$root/rtl/vmm_compressor_tree.sv"
  "$root/rtl/vmm_booth_rows.sv"
  "$root/rtl/vmm_resolve_adder.sv"
  "$root/rtl/vmm_lane.sv"
  "$root/rtl/vmm_window.sv"
  "$root/rtl/vmm_sram.sv"
  "$root/rtl/vmm_operand.sv"
  "$root/rtl/vmm_collect.sv"
  "$root/rtl/vmm_row_buffers.sv"
  "$root/rtl/vmm_broadcast.sv"
  "$root/rtl/vmm_issue_decode.sv"
  "$root/rtl/vmm_sequencer.sv"
  "$root/rtl/vmm.sv"
)

# the block must lint clean apart from the waivers in lint.vlt
verilator --lint-only -Wall --top-module vmm "$root/tests/seq/lint.vlt" "${rtl[@]}" \
  > "$build/lint.log" 2>&1 || { grep '%' "$build/lint.log" | head -20; echo "seq FAIL"; exit 1; }

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module seq_tb --Mdir "$build/obj" -o seq_tb "${rtl[@]}" "$root/tests/seq/seq_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

failed=0
cd "$build"

# slot stream against the model, slot for slot
for k in 2 3 8 9 16 41 80; do
  python3 "$root/tests/seq/cases.py" trace --k "$k" --out "stream_$k.txt"
  (cd "$root" && python3 -m model.vmm_model trace --k "$k" --out "$build/expected_$k.txt")
  if [ "$k" = 41 ]; then
    (cd "$root" && python3 -m model.vmm_model figure) | sed -n 's/^FIGURE mm2048_cycles /figure /p' >> "expected_$k.txt"
  fi
  obj/seq_tb +stream="stream_$k.txt" +trace="trace_$k.txt" > "run_$k.log"
  if ! grep -q '^seq_tb PASS' "run_$k.log"; then
    echo "k=$k: results differ from the model"
    grep ERROR "run_$k.log" | head -5 || true
    failed=1
  fi
  if [ "$k" != 41 ]; then
    grep -v '^figure' "trace_$k.txt" > "trace_$k.cmp"
  else
    cp "trace_$k.txt" "trace_$k.cmp"
  fi
  if ! diff -q "expected_$k.txt" "trace_$k.cmp" > /dev/null; then
    echo "k=$k: slot trace differs from the model"
    diff "expected_$k.txt" "trace_$k.cmp" | head -10 || true
    failed=1
  else
    echo "k=$k: $(grep -c . "trace_$k.cmp") trace lines equal, $(grep -o '[0-9]* rows checked' "run_$k.log")"
  fi
done

# a first pass that waits for the lanes to drain, and passes that follow other ops
for case in abandoned resumed; do
  python3 "$root/tests/seq/cases.py" "$case" --out "stream_$case.txt" --trace "expected_$case.txt"
  obj/seq_tb +stream="stream_$case.txt" +trace="trace_$case.txt" > "run_$case.log"
  grep -v '^figure' "trace_$case.txt" > "trace_$case.cmp"
  if ! grep -q '^seq_tb PASS' "run_$case.log"; then
    echo "$case passes: results differ from the model"
    grep ERROR "run_$case.log" | head -5 || true
    failed=1
  elif ! diff -q "expected_$case.txt" "trace_$case.cmp" > /dev/null; then
    echo "$case passes: slot trace differs from the model"
    diff "expected_$case.txt" "trace_$case.cmp" | head -10 || true
    failed=1
  else
    rows=$(grep -o '[0-9]* rows checked' "run_$case.log")
    echo "$case passes: $(grep -c . "trace_$case.cmp") trace lines equal, $rows"
  fi
done

# end-to-end op stream
python3 "$root/tests/seq/cases.py" mixed --seed 1 --out stream_mixed.txt
obj/seq_tb +stream=stream_mixed.txt +trace=trace_mixed.txt +wb_policy=1 > run_mixed.log
if grep -q '^seq_tb PASS' run_mixed.log; then
  echo "mixed stream: $(grep -o '[0-9]* rows checked' run_mixed.log)"
else
  echo "mixed stream: results differ from the model"
  grep ERROR run_mixed.log | head -5 || true
  failed=1
fi

if [ "$failed" != 0 ]; then
  echo "seq FAIL"
  exit 1
fi
echo "seq PASS"
