#!/usr/bin/env bash
# Closure of the top on the ECO's extracted wires: the phases of flow/vmm/closure.tcl, with each detailed route in
# a new process (flow/vmm/eco_route.tcl, which reads DRT-1231 from this stage's log).
set -euo pipefail
: "${OUT:?}"
openroad=(openroad -no_init -exit)
export ECO_LOG=$OUT/closure.log

route() {
  local iterations=$1 attempt rc
  for attempt in 1 2 3 4 5 6; do
    rc=0
    env ITERATIONS="$iterations" "${openroad[@]}" flow/vmm/eco_route.tcl || rc=$?
    case $rc in
      0) return 0 ;;
      3) echo "closure: route attempt $attempt stopped on pins without an access point; routing again" ;;
      *) echo "closure: route failed with status $rc" >&2; exit "$rc" ;;
    esac
  done
  echo "closure: no route after $attempt attempts" >&2
  exit 1
}

next_iterations() {
  sed -n 's/.*iterations \([0-9]*\).*/\1/p' "$OUT/eco_next.txt"
}

rc=0
env CLOSURE_PHASE=repair "${openroad[@]}" flow/vmm/closure.tcl || rc=$?
if [[ $rc != 4 ]]; then
  echo "closure: the repair phase ended with status $rc, not with a database to route" >&2
  exit 1
fi
route "$(next_iterations)"
for pass in 1 2 3 4 5 6 7 8 9; do
  rc=0
  env CLOSURE_PHASE=finish "${openroad[@]}" flow/vmm/closure.tcl || rc=$?
  case $rc in
    0)
      rm -f "$OUT/eco_to_route.odb" "$OUT/eco_routed.odb"
      exit 0 ;;
    4) route "$(next_iterations)" ;;
    *) echo "closure: the finish phase failed with status $rc" >&2; exit "$rc" ;;
  esac
done
echo "closure: still routing after $pass passes" >&2
exit 1
