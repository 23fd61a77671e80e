#!/usr/bin/env bash
# usage: scripts/check_scan.sh LEVEL, from the project's root, with CHECK_PART_NETLIST and, for palawan_thp,
# CHECK_TOP_NETLIST (scan-stitched netlists; a database is written out as one first), and the flow's chain lists
# in CHECK_PART_CHAINS and CHECK_TOP_CHAINS where they are not the default ones
set -u

level=${1:-thp_partition}
build=${CHECK_BUILD:-build/checks/scan}/$level
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
models=$platform/verilog/stdcell
mkdir -p $build
results=$build/results.txt
: > $results

finish() {
  cat $results
  passed=$(grep -c '^PASS' $results)
  failed=$(grep -c '^FAIL' $results)
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit
}

# netlists, written out of a database where one is given
netlist() {
  local input=$1 output=$build/$2.v
  if [[ $input == *.odb ]]; then
    echo "read_db $input; write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $output" > $build/$2.export.tcl
    timeout 600 openroad -exit -no_init $build/$2.export.tcl > $build/$2.export.log 2>&1 || return 1
    echo $output
  else
    [ -f "$input" ] && echo $input
  fi
}
part=$(netlist "${CHECK_PART_NETLIST:-build/flow/thp_partition/5_place.odb}" thp_partition) \
  || { echo "FAIL scan/$level: no partition netlist" >> $results; finish; }
top=""
width=6
if [ "$level" = palawan_thp ]; then
  top=$(netlist "${CHECK_TOP_NETLIST:-build/flow/palawan_thp/5_place.odb}" palawan_thp) \
    || { echo "FAIL scan/$level: no top netlist" >> $results; finish; }
  width=52
fi

# chains traced in the netlists
CHECK_LEVEL=$level CHECK_PART_NETLIST=$part CHECK_TOP_NETLIST=$top CHECK_CHAINS=$build/chains.hex \
  timeout 900 sta -no_init -no_splash -exit scripts/check_scan.tcl > $build/trace.log 2>&1
status=$?
grep -E '^(PASS|FAIL) ' $build/trace.log >> $results
if [ $status -ne 0 ] || ! grep -q '^traced ' $build/trace.log; then
  echo "FAIL scan/$level: tracing ended with status $status, see $build/trace.log" >> $results
  finish
fi

# traced lengths against the chain lists that the flow writes; top chain 4 + 6p + c has the length of partition
# chain c
part_list=${CHECK_PART_CHAINS:-build/flow/thp_partition/scan_chains.txt}
top_list=${CHECK_TOP_CHAINS:-build/flow/palawan_thp/scan_chains.txt}
lists="$part_list"
[ "$level" = palawan_thp ] && lists="$part_list $top_list"
for list in $lists; do
  [ -s "$list" ] || echo "FAIL scan/$level: no chain list $list" >> $results
done
declare -A listed
[ -s "$part_list" ] && while read -r word chain clock length rest; do
  [ "$word" = chain ] && listed[p$chain]=$length
done < "$part_list"
[ "$level" = palawan_thp ] && [ -s "$top_list" ] && while read -r word chain clock length rest; do
  [ "$word" = chain ] && listed[t$chain]=$length
done < "$top_list"
while read -r index entry; do
  chain=$((16#${index#@}))
  traced=$((16#$entry & 0xffff))
  if [ "$level" = thp_partition ]; then
    key=p$chain
  elif [ $chain -lt 4 ]; then
    key=t$chain
  else
    key=p$(((chain - 4) % 6))
  fi
  if [ -z "${listed[$key]:-}" ]; then
    echo "FAIL scan/$level/chain$chain: traced with $traced flops, not in the chain list"
  elif [ "${listed[$key]}" -ne "$traced" ]; then
    echo "FAIL scan/$level/chain$chain: traced with $traced flops, listed with ${listed[$key]}"
  else
    echo "PASS scan/$level/chain$chain: $traced flops as listed"
  fi
done < $build/chains.hex >> $results

# the kit's cell models once for each Vt, their shared primitives once, and the fakeram models without specify blocks
# flop and latch outputs take 100 ps, so that a flop behind a clock gate, whose edge comes some delta cycles late in a
# simulation without delays, still takes the old value of the flop before it
cells=$build/cells.v
sed -n '/^primitive/,/^endprimitive/p' $models/asap7sc7p5t_SEQ_RVT_TT_220101.v > $cells
for vt in R L SL; do
  for file in $models/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v $models/empty.v; do
    sed -e '/^primitive/,/^endprimitive/d' -e 's/^\(\s*\)buf (Q/\1buf #0.1 (Q/' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" $file >> $cells
  done
done
for ram in fakeram_256x128 fakeram_256x64; do
  sed '/^ *specify/,/^ *endspecify/d' $platform/verilog/$ram.v >> $cells
done

define=$([ "$level" = palawan_thp ] && echo -DCHECK_TOP)
if ! timeout 900 iverilog -g2012 $define -Pcheck_scan.WIDTH=$width -o $build/scan.vvp -s check_scan \
    scripts/check_scan.v $part $top $cells > $build/build.log 2>&1; then
  echo "FAIL scan/$level: Icarus could not build the netlist, see $build/build.log" >> $results
  finish
fi
timeout 7200 vvp -n $build/scan.vvp +chains=$build/chains.hex +level=$level > $build/sim.log 2>&1
status=$?
grep -E '^(PASS|FAIL) ' $build/sim.log >> $results
traced=$(grep -c . $build/chains.hex)
simulated=$(grep -cE '^(PASS|FAIL) scan/[a-z_]+/chain' $build/sim.log)
if [ $status -ne 0 ] || [ "$simulated" -ne "$traced" ]; then
  echo "FAIL scan/$level: simulation ended with status $status after $simulated of $traced chains, see $build/sim.log" >> $results
fi
finish
