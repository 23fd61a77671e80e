#!/usr/bin/env bash
# usage: scripts/check_reset_x.sh [LEVEL...], from the project's root; CHECK_FILES replaces the RTL of a single level
set -u

build=${CHECK_BUILD:-build/checks/reset_x}
seed=${CHECK_SEED:-1}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
levels=${*:-thp_partition palawan_thp}
mkdir -p $build

# the kit's fakeram models without their specify blocks, whose path syntax Icarus does not read
for ram in fakeram_256x128 fakeram_256x64; do
  sed '/^ *specify/,/^ *endspecify/d' $platform/verilog/$ram.v > $build/$ram.v
done
models="$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $build/fakeram_256x128.v $build/fakeram_256x64.v"

declare -A bench=([thp_partition]=check_reset_x_partition [palawan_thp]=check_reset_x_top)
declare -A outputs=([thp_partition]=4 [palawan_thp]=5)
results=$build/results.txt
: > $results

for level in $levels; do
  files=${CHECK_FILES:-$(jq -r '.files[]' designs/$level.json 2>/dev/null)}
  log=$build/$level.log
  if [ -z "${bench[$level]:-}" ] || [ -z "$files" ]; then
    echo "FAIL $level: no testbench or no RTL file list" >> $results
    continue
  fi
  if ! timeout 300 iverilog -g2012 -o $build/$level.vvp -s ${bench[$level]} scripts/check_reset_x.v $files $models > $log 2>&1; then
    echo "FAIL $level: Icarus could not build the design, see $log" >> $results
    continue
  fi
  timeout 900 vvp -n $build/$level.vvp +seed=$seed >> $log 2>&1
  status=$?
  grep -E "^(PASS|FAIL) $level/" $log >> $results
  found=$(grep -cE "^(PASS|FAIL) $level/" $log)
  if [ $status -ne 0 ] || [ "$found" -ne "${outputs[$level]}" ]; then
    echo "FAIL $level: simulation ended with status $status after $found of ${outputs[$level]} results, see $log" >> $results
  fi
done

cat $results
passed=$(grep -c '^PASS' $results)
failed=$(grep -c '^FAIL' $results)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
