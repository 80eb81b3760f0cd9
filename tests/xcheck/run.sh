#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${XCHECK_RTL:-$root/rtl}
build=${XCHECK_BUILD:-$root/build/xcheck}

for tool in iverilog vvp; do
  command -v "$tool" >/dev/null || { echo "XCHECK FAIL: $tool not found" >&2; exit 1; }
done
mkdir -p "$build"

sources="$rtl/vmm_pkg.sv $(ls "$rtl"/*.sv | grep -v '/vmm_pkg.sv$')"
sources="$sources $root/tests/models/fakeram_256x64.sv $root/tests/models/icg_model.sv"
# four-state, so every flip-flop and memory word starts as x
if ! iverilog -g2012 -s vmm_xcheck_tb -o "$build/vmm_xcheck_tb.vvp" \
    $sources "$root/tests/xcheck/vmm_xcheck_tb.sv" >"$build/build.log" 2>&1; then
  grep -v 'sorry: constant selects in always_\* processes' "$build/build.log" | tail -40
  echo "XCHECK FAIL: iverilog could not build the bench"
  exit 1
fi

status=0
vvp -n "$build/vmm_xcheck_tb.vvp" >"$build/sim.log" 2>&1 || status=$?
cat "$build/sim.log"
[ "$status" -eq 0 ] && [ "$(tail -n 1 "$build/sim.log")" = "XCHECK PASS" ]
