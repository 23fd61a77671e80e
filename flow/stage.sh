#!/usr/bin/env bash
# stage.sh STEM [-i INPUT]... [-o OUTPUT]... [-v NAME=VALUE]... -- COMMAND...
#
# Runs COMMAND unless STEM.hash holds the hash of the inputs' content, the values and the command, and every
# output exists. The checkout is laid anew each time, so file dates say nothing and content decides.
set -euo pipefail

stem=$1
shift
inputs=()
outputs=()
values=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  case $1 in
    -i) inputs+=("$2"); shift 2 ;;
    -o) outputs+=("$2"); shift 2 ;;
    -v) values+=("$2"); shift 2 ;;
    *) echo "stage.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
shift

for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "$stem: missing input $input" >&2
    exit 1
  fi
done

hash=$({
  for input in "${inputs[@]}"; do
    printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
  done
  printf '%s\n' "${values[@]}" "$*"
} | sha256sum | cut -d' ' -f1)

current=yes
[ -f "$stem.hash" ] && [ "$(cat "$stem.hash")" = "$hash" ] || current=no
for output in "${outputs[@]}"; do
  [ -e "$output" ] || current=no
done
if [ $current = yes ]; then
  echo "$stem: up to date"
  exit 0
fi

mkdir -p "$(dirname "$stem")"
rm -f "$stem.hash"
echo "$stem: running"
start=$(date +%s)
if ! /usr/bin/time -f '%e %M' -o "$stem.time" "$@" > "$stem.log" 2>&1; then
  tail -n 40 "$stem.log"
  echo "$stem: failed, see $stem.log" >&2
  exit 1
fi
read -r seconds kilobytes < <(tail -n 1 "$stem.time")
printf '%s: %.0f s, peak %.1f GB\n' "$stem" "$seconds" "$(echo "$kilobytes / 1048576" | bc -l)" | tee "$stem.time"
echo "$hash" > "$stem.hash"
