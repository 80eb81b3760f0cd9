#!/usr/bin/env bash
set -euo pipefail

lane=$LANE_BUILD
top=$VMM_BUILD
work=$WORK
out=$OUT

commit=$(git rev-parse --short HEAD)
if [[ -n $(git status --porcelain) ]]; then
  commit+=-dirty
fi

rm -rf "$out"
mkdir -p "$out/vmm_lane" "$out/vmm"
manifest=$out/MANIFEST.tsv
printf 'file\tsha256\ttarget\tstage\tinput hash\tcommit\n' > "$manifest"

# copy one file and record where it came from; the stage's stamp holds the hash of its inputs
take() {
  local source=$1 target=$2 make_target=$3 stamp=$4 stage hash
  if [[ ! -s $source ]]; then
    echo "collect: missing $source" >&2
    exit 1
  fi
  cp "$source" "$out/$target"
  if [[ $stamp == - ]]; then
    stage=source
    hash=-
  else
    stage="$(basename "$(dirname "$stamp")") $(basename "$stamp" .stamp)"
    if [[ -s $stamp ]]; then
      hash=$(cat "$stamp")
    else
      hash="no stamp"
    fi
  fi
  printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$target" "$(sha256sum < "$out/$target" | cut -d' ' -f1)" "$make_target" \
    "$stage" "$hash" "$commit" >> "$manifest"
}

for level in lane vmm; do
  if [[ $level == lane ]]; then
    build=$lane design=vmm_lane
  else
    build=$top design=vmm
  fi
  take "$build/final.gds" "$design/$design.gds" "$level-route" "$build/gds.stamp"
  take "$build/$design.lef" "$design/$design.lef" "$level-abstract" "$build/abstract_slow.stamp"
  for view in slow typical fast; do
    take "$build/${design}_$view.lib" "$design/${design}_$view.lib" "$level-abstract" "$build/abstract_$view.stamp"
  done
  take "$build/final.v" "$design/$design.v" "$level-netlist" "$build/netlist.stamp"

  # the kit has one set of extraction rules, so the three corners share one extraction
  extraction=$build/route.stamp
  spef=$build/final.spef
  if [[ $level == vmm ]]; then
    extraction=$build/closure.stamp
    spef=$build/closed.spef
  fi
  for corner in SS TT FF; do
    take "$spef" "$design/${design}_$corner.spef" "$level-route" "$extraction"
    for mode in func shift; do
      take "$work/sdc/${design}_${mode}_$corner.sdc" "$design/${design}_${mode}_$corner.sdc" handoff \
        "$work/sdc_${design}_${mode}_$corner.stamp"
    done
  done
  mkdir -p "$out/$design/timing" "$out/$design/ir"
  for corner in SS FF; do
    for mode in func shift; do
      take "$work/timing/${design}_${mode}_$corner.rpt" "$design/timing/${design}_${mode}_$corner.rpt" handoff \
        "$work/timing_${design}_${mode}_$corner.stamp"
    done
    take "$work/ir/${design}_$corner.rpt" "$design/ir/${design}_$corner.rpt" handoff "$work/ir_${design}_$corner.stamp"
  done
done

mkdir -p "$out/vmm_lane/slices"
take flow/common/place_slices.tcl vmm_lane/slices/place_slices.tcl - -
take flow/common/slice.tcl vmm_lane/slices/slice.tcl - -
take flow/lane/slice_map.tsv vmm_lane/slices/slice_map.tsv - -
take doc/integration.rst integration.rst - -

echo "collect: $(($(wc -l < "$manifest") - 1)) files in $out, commit $commit"
