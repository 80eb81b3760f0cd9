#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
period=1.111

# one run from the project root, with a random register start
if [ "${1:-}" = --one ]; then
  args=$2
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  begin=$(date +%s.%N)
  status=0
  (cd "$root" && "$build/obj/vmm_tb" +verilator+seed+7 +verilator+rand+reset+2 $args +period_ns=$period) \
    >"$log" 2>&1 || status=$?
  seconds=$(awk -v begin="$begin" -v end="$(date +%s.%N)" 'BEGIN { print end - begin }')
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$' "$log" | tail -1)
  verdict=FAIL
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
    verdict=pass
  fi
  printf '%-4s %6.2f s  %s\n' "$verdict" "$seconds" "$args" >"$log.verdict"
  exit 0
fi

pattern=${1:-}
runs='+test=mul2048 +seed=1
+test=mul4096 +seed=2
+test=workload +seed=3
+test=switch +seed=4
+test=norm +seed=5
+test=ports +seed=6
+test=illegal +seed=7
+test=reset_core +seed=8
+test=reset_ring +seed=9
+test=config +seed=10
+test=random +seed=11
+test=random +seed=12'

icg="$root/tests/models/icg_model.sv"
if [ ! -f "$icg" ]; then
  icg="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
fi
sources="$root/rtl/vmm_pkg.sv $(ls "$root"/rtl/*.sv | grep -v '/vmm_pkg.sv$') $root/tests/models/fakeram_256x64.sv $icg"

mkdir -p "$build/logs"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique \
    --top-module vmm_tb -Mdir "$build/obj" -o vmm_tb \
    $sources "$root/tb/vmm_tb.sv" >"$build/build.log" 2>&1; then
  tail -40 "$build/build.log"
  echo "bench build failed"
  exit 1
fi

echo "$runs" | grep -- "$pattern" >"$build/selected" || true
if [ ! -s "$build/selected" ]; then
  echo "no run matches '$pattern'"
  exit 1
fi
rm -f "$build"/logs/*.verdict
tr '\n' '\0' <"$build/selected" | xargs -0 -P 4 -I{} sh "$0" --one {}

failed=0
total=0
while IFS= read -r args; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  total=$((total + 1))
  if [ -f "$build/logs/$name.log.verdict" ]; then
    cat "$build/logs/$name.log.verdict"
  else
    printf 'FAIL no verdict  %s\n' "$args"
  fi
  grep -q '^pass' "$build/logs/$name.log.verdict" 2>/dev/null || failed=$((failed + 1))
  grep '^FIGURE' "$build/logs/$name.log" 2>/dev/null | sed 's/^/     /' || true
done <"$build/selected"

echo "$((total - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
