#!/usr/bin/env bash
# usage: scripts/check_clock.sh, from the project's root, with CHECK_DB and CHECK_LEVEL for one database, or else
# CHECK_TOP_NETLIST, CHECK_PART_NETLIST and CHECK_TOP_SPEF_DIR, CHECK_PART_SPEF_DIR (CORNER.spef in each) for both levels
set -u

build=${CHECK_BUILD:-build/checks/clock}
level=${CHECK_LEVEL:-palawan_thp}
threads=${THREADS:-4}
mkdir -p $build
results=$build/results.txt
: > $results

for mode in ${CHECK_MODES:-func mbist shift}; do
  for corner in ${CHECK_CORNERS:-SS FF}; do
    log=$build/$mode.$corner.log
    sdc=constraints/$level.$mode.sdc
    if [ -n "${CHECK_DB:-}" ]; then
      CHECK_SDC=$sdc CHECK_MODE=$mode CHECK_CORNER=$corner \
        timeout 1800 openroad -exit -no_init -threads $threads scripts/check_clock.tcl > $log 2>&1
    else
      CHECK_SDC=$sdc CHECK_MODE=$mode CHECK_CORNER=$corner \
        CHECK_TOP_SPEF=${CHECK_TOP_SPEF_DIR:-build/signoff/palawan_thp/parasitics}/$corner.spef \
        CHECK_PART_SPEF=${CHECK_PART_SPEF_DIR:-build/signoff/thp_partition/parasitics}/$corner.spef \
        CHECK_TOP_NETLIST=${CHECK_TOP_NETLIST:-build/signoff/palawan_thp/layout/final.v} \
        CHECK_PART_NETLIST=${CHECK_PART_NETLIST:-build/signoff/thp_partition/layout/final.v} \
        timeout 1800 sta -no_init -no_splash -threads $threads -exit scripts/check_clock.tcl > $log 2>&1
    fi
    status=$?
    grep -E '^(PASS|FAIL) ' $log >> $results
    if [ $status -ne 0 ] || ! grep -qE '^(PASS|FAIL) ' $log; then
      echo "FAIL clock/$mode/$corner: the session ended with status $status, see $log" >> $results
    fi
  done
done

cat $results
passed=$(grep -c '^PASS' $results)
failed=$(grep -c '^FAIL' $results)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
