#!/usr/bin/env bash
# usage: scripts/check_budgets.sh, from the project's root, with the inputs of scripts/check_flat_timing.sh; JOBS
# sessions run at once, each with THREADS threads
set -u

build=${CHECK_BUILD:-build/checks/budgets}
threads=${THREADS:-4}
jobs=${JOBS:-1}
mkdir -p $build
results=$build/results.txt
: > $results

session() {
  local mode=$1 corner=$2
  CHECK_SDC=${CHECK_SDC_DIR:-constraints}/palawan_thp.$mode.sdc CHECK_MODE=$mode CHECK_CORNER=$corner \
    CHECK_TOP_SPEF=${CHECK_TOP_SPEF_DIR:-build/signoff/palawan_thp/parasitics}/$corner.spef \
    CHECK_PART_SPEF=${CHECK_PART_SPEF_DIR:-build/signoff/thp_partition/parasitics}/$corner.spef \
    CHECK_TOP_NETLIST=${CHECK_TOP_NETLIST:-build/signoff/palawan_thp/layout/final.v} \
    CHECK_PART_NETLIST=${CHECK_PART_NETLIST:-build/signoff/thp_partition/layout/final.v} CHECK_OUTPUT=$build \
    timeout 3600 sta -no_init -no_splash -threads $threads -exit scripts/check_budgets.tcl > $build/$mode.$corner.log 2>&1
  echo $? > $build/$mode.$corner.status
}

# wires from the top's database, when one is named
if [ -n "${CHECK_TOP_DB:-}" ]; then
  CHECK_OUTPUT=$build CHECK_TOP_DB=$CHECK_TOP_DB timeout 1800 openroad -exit -no_init -no_splash -threads 1 \
    scripts/budget_wires.tcl > $build/wires.log 2>&1
  status=$?
  grep -E '^(FAIL )?budget/wires' $build/wires.log >> $results
  if [ $status -ne 0 ] || [ "$(grep -c '^budget/wires/' $build/wires.log)" -ne 8 ]; then
    echo "FAIL budget/wires: the session ended with status $status, see $build/wires.log" >> $results
  fi
fi

sessions=()
for mode in ${CHECK_MODES:-func mbist shift}; do
  for corner in ${CHECK_CORNERS:-SS FF}; do
    sessions+=("$mode $corner")
  done
done
for entry in "${sessions[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  session $entry &
done
wait

# six group directions in func and mbist, and the scan group's two in shift as well
for entry in "${sessions[@]}"; do
  set -- $entry
  log=$build/$1.$2.log
  grep -E '^(PASS|FAIL) ' $log >> $results
  expected=6
  [ $1 = shift ] && expected=8
  status=$(cat $build/$1.$2.status)
  if [ "$status" -ne 0 ] || [ "$(grep -cE "^(PASS|FAIL) budget/$1/$2/" $log)" -ne $expected ]; then
    echo "FAIL budget/$1/$2: the session ended with status $status and $(grep -cE "^(PASS|FAIL) budget/$1/$2/" $log) of $expected groups, see $log" >> $results
  fi
done

cat $results
passed=$(grep -c '^PASS' $results)
failed=$(grep -c '^FAIL' $results)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
