#!/usr/bin/env bash
# synth.sh LEVEL SDC RTL...
set -euo pipefail
level=$1
sdc=$2
shift 2

work=$PWD/build/flow/$level/orfs
results=$work/results/asap7/$level/base
rm -rf "$work"
make -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/$level.mk" WORK_HOME="$work" \
  VERILOG_FILES="$(realpath "$@" | tr '\n' ' ')" SDC_FILE="$(realpath "$sdc")" \
  NUM_CORES="$THREADS" DONT_USE_CELLS="$FLOW_DONT_USE" "$results/1_2_yosys.v"

cp "$results/1_2_yosys.v" "build/flow/$level/1_synth.v"
cp "$work/reports/asap7/$level/base/synth_stat.txt" "build/flow/$level/1_synth.stat"
