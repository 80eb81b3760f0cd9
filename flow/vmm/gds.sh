#!/usr/bin/env bash
set -euo pipefail

platform=$FLOW_HOME/platforms/asap7
lefs="$platform/lef/asap7_tech_1x_201209.lef"
cells=""
for tag in L R SL; do
  lefs+=" $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef"
  cells+=" $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds"
done
lefs+=" $platform/lef/fakeram_256x64.lef $PWD/build/lane/vmm_lane.lef"
cells+=" $PWD/build/lane/final.gds"

# the kit's technology file names its LEFs relative to the DEF's folder, so a run-time copy is written outside the repository
tech=$(mktemp -d)
trap 'rm -rf "$tech"' EXIT
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$tech/asap7.lyt" --reference-dir "$(dirname "$DEF")" --lef-files $lefs

# the platform ships no layout for the fakeram, which stays an empty cell
GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name="$DESIGN" -rd in_def="$DEF" -rd in_files="$cells" -rd seal_file= \
  -rd layer_map= -rd out_file="$GDS" -rd tech_file="$tech/asap7.lyt" -r "$FLOW_HOME/util/def2stream.py"
