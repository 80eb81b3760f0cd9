#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/ring_tb
mkdir -p "$build"

verilator --binary --timing -j 4 --timescale 1ps/1fs \
  -Wno-ZERODLY \
  --top-module ring_tb \
  -Mdir "$build/obj" \
  "$root/rtl/vmm_sync.sv" \
  "$root/rtl/vmm_reset_sync.sv" \
  "$root/rtl/vmm_ring.sv" \
  "$root/rtl/vmm_config.sv" \
  "$root/tests/ring/ring_tb.sv" >"$build/build.log" 2>&1 || {
  cat "$build/build.log"
  exit 1
}

"$build/obj/Vring_tb" | tee "$build/sim.log"
grep -q '^PASS$' "$build/sim.log"
