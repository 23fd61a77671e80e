#!/usr/bin/env bash
# gds.sh BUILD LEVEL: streams BUILD/final.def with the platform's cell layouts into BUILD/final.gds
set -euo pipefail
build=$1
level=$2
platform=$PLATFORM_DIR

# The technology file finds its LEFs relative to the DEF's folder, so it is written there. Streamed with a
# technology file from elsewhere, the GDS loses its vias with only a warning.
lefs=($platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef)
layouts=($platform/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds)

# the top takes the routed partition as a cell
if [ -n "${PARTITION_VIEWS:-}" ]; then
  lefs+=("$(realpath "$PARTITION_VIEWS/thp_partition.lef")")
  layouts+=("$(realpath "$PARTITION_VIEWS/final.gds")")
fi
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$build"

# the fakerams have no layout and stay empty cells
GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name="$level" -rd in_def="$build/final.def" \
  -rd in_files="${layouts[*]}" -rd seal_file="" \
  -rd out_file="$build/final.gds" -rd tech_file="$build/klayout.lyt" -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
