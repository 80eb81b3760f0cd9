#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${LANE_TB_BUILD:-$root/build/lane_tb}
icg_model=${ICG_MODEL:-$root/tests/models/icg_model.sv}

mkdir -p "$build"

verilator --binary --timing -j 4 -Wall --timescale 1ns/10ps \
  --top-module vmm_lane_tb \
  --Mdir "$build/obj" \
  -o vmm_lane_tb \
  "$root/tests/lane/lint.vlt" \
  "$root/rtl/vmm_pkg.sv" \
  "$icg_model" \
  "$root/rtl/vmm_clock_gate.sv" \
  "$root/rtl/vmm_compressor_3to2.sv" \
  "$root/rtl/vmm_compressor_4to2.sv" \
  "$root/rtl/vmm_compressor_tree.sv" \
  "$root/rtl/vmm_booth_rows.sv" \
  "$root/rtl/vmm_resolve_adder.sv" \
  "$root/rtl/vmm_lane.sv" \
  "$root/tests/lane/vmm_lane_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

"$build/obj/vmm_lane_tb" +verilator+seed+${LANE_TB_SEED:-1} | tee "$build/run.log"
grep -q '^lane_tb PASS$' "$build/run.log"
