#!/usr/bin/env bash
# Post-route ECO of the top: the phases of flow/vmm/eco.tcl, with each detailed route in a new process
# (flow/vmm/eco_route.tcl). Output goes to the stage's log, which the route process reads for DRT-1231.
set -euo pipefail
: "${OUT:?}"
openroad=(openroad -no_init -exit)

route() {
  local iterations=$1 attempt rc
  for attempt in 1 2 3 4 5 6; do
    rc=0
    env ITERATIONS="$iterations" "${openroad[@]}" flow/vmm/eco_route.tcl || rc=$?
    case $rc in
      0) return 0 ;;
      3) echo "eco: route attempt $attempt stopped on pins without an access point; routing again" ;;
      *) echo "eco: route failed with status $rc" >&2; exit "$rc" ;;
    esac
  done
  echo "eco: no route after $attempt attempts" >&2
  exit 1
}

next_iterations() {
  sed -n 's/.*iterations \([0-9]*\).*/\1/p' "$OUT/eco_next.txt"
}

# ECO_FROM=finish takes up a stopped ECO at its finish phase, from the last routed database and eco_next.txt
if [[ ${ECO_FROM:-repair} == repair ]]; then
  rc=0
  env ECO_PHASE=repair "${openroad[@]}" flow/vmm/eco.tcl || rc=$?
  if [[ $rc != 4 ]]; then
    echo "eco: the repair phase ended with status $rc, not with a database to route" >&2
    exit 1
  fi
  route "$(next_iterations)"
fi
for pass in 1 2 3 4 5 6 7; do
  rc=0
  env ECO_PHASE=finish "${openroad[@]}" flow/vmm/eco.tcl || rc=$?
  case $rc in
    0)
      rm -f "$OUT/eco_to_route.odb" "$OUT/eco_routed.odb"
      exit 0 ;;
    4) route "$(next_iterations)" ;;
    *) echo "eco: the finish phase failed with status $rc" >&2; exit "$rc" ;;
  esac
done
echo "eco: still routing after $pass passes" >&2
exit 1
