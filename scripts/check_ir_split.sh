#!/usr/bin/env bash
# usage: scripts/check_ir_split.sh [PARTITION_REPORT TOP_REPORT], the sign-off command's report.json of each level
set -u

part_report=${1:-build/signoff/thp_partition/report.json}
top_report=${2:-build/signoff/palawan_thp/report.json}
limit=3.0
results=$(mktemp)
trap 'rm -f $results' EXIT

# each level's drop per supply net, in % of the supply, from the ir check's items drop/NET
drops() {
  jq -er '.figures.ir_drop_pct as $worst | if ($worst | type) != "number" then error("no ir_drop_pct") else . end
    | .checks.ir.items[] | select(.name | startswith("drop/")) | "\(.name | ltrimstr("drop/")) \(.text | split(" ")[0])"' "$1"
}

declare -A part top
for level in part top; do
  report=$([ $level = part ] && echo $part_report || echo $top_report)
  if ! lines=$(drops $report 2>/dev/null) || [ -z "$lines" ]; then
    echo "FAIL ir_split: $report holds no ir_drop_pct figure or no drop per supply net" >> $results
    continue
  fi
  while read -r net value; do
    if [[ ! $value =~ ^[0-9.eE+-]+$ ]]; then
      echo "FAIL ir_split/$net: $report gives '$value' for $net" >> $results
    elif [ $level = part ]; then
      part[$net]=$value
    else
      top[$net]=$value
    fi
  done <<< "$lines"
done

# the levels' drops add up on each rail
for net in $(printf '%s\n' "${!part[@]}" "${!top[@]}" | sort -u); do
  if [ -z "${part[$net]:-}" ] || [ -z "${top[$net]:-}" ]; then
    echo "FAIL ir_split/$net: a drop at only one level" >> $results
    continue
  fi
  awk -v net=$net -v part=${part[$net]} -v top=${top[$net]} -v limit=$limit 'BEGIN {
    printf "%s ir_split/%s: %.3f%% (partition %.3f%% + top %.3f%%, at most %.1f%%)\n",
      part + top <= limit ? "PASS" : "FAIL", net, part + top, part, top, limit }' >> $results
done

cat $results
passed=$(grep -c '^PASS' $results)
failed=$(grep -c '^FAIL' $results)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
