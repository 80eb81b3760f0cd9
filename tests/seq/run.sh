#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${SEQ_TB_BUILD:-/var/cache/rishiri-build/seq_tb}
mkdir -p "$build"

sources=(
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
  "$root/rtl/vmm_sequencer.sv"
  "$root/rtl/vmm.sv"
  "$root/tests/seq/seq_tb.sv"
)

verilator --binary --timing -j 4 -Wall -Wno-fatal "$root/tests/seq/lint.vlt" \
  --top-module seq_tb --Mdir "$build/obj" -o seq_tb "${sources[@]}" \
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

# a first pass that waits for the lanes to drain
python3 "$root/tests/seq/cases.py" abandoned --out stream_abandoned.txt --trace expected_abandoned.txt
obj/seq_tb +stream=stream_abandoned.txt +trace=trace_abandoned.txt > run_abandoned.log
grep -v '^figure' trace_abandoned.txt > trace_abandoned.cmp
if ! grep -q '^seq_tb PASS' run_abandoned.log; then
  echo "abandoned pass: results differ from the model"
  failed=1
elif ! diff -q expected_abandoned.txt trace_abandoned.cmp > /dev/null; then
  echo "abandoned pass: slot trace differs from the model"
  diff expected_abandoned.txt trace_abandoned.cmp | head -10 || true
  failed=1
else
  echo "abandoned pass: $(grep -c . trace_abandoned.cmp) trace lines equal"
fi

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
