#!/usr/bin/env bash
# usage: scripts/exceptions.sh [LEVEL...], from the project's root; CHECK_NETLIST replaces the netlist of a single
# level, CHECK_PART_NETLIST the partition netlist that the top is timed with (empty: PARTITION_VIEWS or a black box),
# and CHECK_SDC_DIR the constraints folder
set -u

build=${CHECK_BUILD:-build/checks/exceptions}
threads=${THREADS:-2}
levels=${*:-thp_partition palawan_thp}
mkdir -p $build
results=$build/results.txt
: > $results
: > $build/exceptions.tsv

for level in $levels; do
  for mode in ${CHECK_MODES:-func mbist shift}; do
    log=$build/$level.$mode.log
    rm -f $build/$level.$mode.tsv
    CHECK_LEVEL=$level CHECK_MODE=$mode CHECK_SDC=${CHECK_SDC_DIR:-constraints}/$level.$mode.sdc \
      CHECK_NETLIST=${CHECK_NETLIST:-build/flow/$level/1_synth.v} \
      CHECK_PART_NETLIST=${CHECK_PART_NETLIST-build/flow/thp_partition/1_synth.v} CHECK_OUTPUT=$build \
      timeout 3600 sta -no_init -no_splash -threads $threads -exit scripts/exceptions.tcl > $log 2>&1
    status=$?
    grep -q '^method' $results || grep -m1 '^method' $log >> $results
    grep -E '^(EXCEPTION|TOTAL|FAIL) ' $log >> $results
    if [ $status -ne 0 ] || ! grep -q "^TOTAL $level $mode " $log; then
      echo "FAIL exceptions/$level/$mode: the session ended with status $status, see $log" >> $results
    else
      cat $build/$level.$mode.tsv >> $build/exceptions.tsv
    fi
  done
done

# a statement that covers no endpoint in any mode matches no path in this netlist
awk -F'\t' '{ count[$3] += $5 } END { for (location in count) if (count[location] == 0)
  printf "NOTE %s covers no endpoint in any mode of this netlist\n", location }' $build/exceptions.tsv \
  | sort >> $results

cat $results
echo "$(grep -c '^EXCEPTION' $results) exceptions counted, $(grep -c '^FAIL' $results) failed"
! grep -q '^FAIL' $results
