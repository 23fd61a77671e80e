#!/usr/bin/env bash
# usage: scripts/check_flat_timing.sh, from the project's root, with CHECK_TOP_NETLIST, CHECK_PART_NETLIST,
# CHECK_TOP_SPEF_DIR and CHECK_PART_SPEF_DIR (CORNER.spef in each) to replace the routed levels under build/signoff
set -u

build=${CHECK_BUILD:-build/checks/flat_timing}
threads=${THREADS:-4}
mkdir -p $build
results=$build/results.txt
: > $results

# one corner a session, so that no clock latency mixes the corners
for mode in ${CHECK_MODES:-func mbist shift}; do
  for corner in ${CHECK_CORNERS:-SS FF}; do
    log=$build/$mode.$corner.log
    CHECK_SDC=${CHECK_SDC_DIR:-constraints}/palawan_thp.$mode.sdc CHECK_MODE=$mode CHECK_CORNER=$corner \
      CHECK_TOP_SPEF=${CHECK_TOP_SPEF_DIR:-build/signoff/palawan_thp/parasitics}/$corner.spef \
      CHECK_PART_SPEF=${CHECK_PART_SPEF_DIR:-build/signoff/thp_partition/parasitics}/$corner.spef \
      CHECK_TOP_NETLIST=${CHECK_TOP_NETLIST:-build/signoff/palawan_thp/layout/final.v} \
      CHECK_PART_NETLIST=${CHECK_PART_NETLIST:-build/signoff/thp_partition/layout/final.v} CHECK_OUTPUT=$build \
      timeout 3600 sta -no_init -no_splash -threads $threads -exit scripts/check_flat_timing.tcl > $log 2>&1
    status=$?
    grep -E '^(PASS|FAIL) ' $log >> $results
    expected=2
    [ $mode = shift ] && expected=3
    if [ $status -ne 0 ] || [ "$(grep -cE '^(PASS|FAIL) flat/(setup|hold|gates)/' $log)" -ne $expected ]; then
      echo "FAIL flat/$mode/$corner: the session ended with status $status, see $log" >> $results
    fi
  done
done

cat $results
passed=$(grep -c '^PASS' $results)
failed=$(grep -c '^FAIL' $results)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
