#!/bin/sh
# Runs one flow stage, unless the content of its inputs and its command are those of the last good run
# usage: run_stage.sh STAMP LOG "OUTPUTS" INPUT... -- COMMAND...

stamp=$1
log=$2
outputs=$3
shift 3

inputs=""
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
shift

for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "missing input: $file" >&2
    exit 1
  fi
done

sum=$( { echo "$*"; for file in $inputs; do echo "$file"; sha256sum < "$file"; done; } | sha256sum | cut -d' ' -f1)

fresh=yes
for file in $outputs; do
  [ -e "$file" ] || fresh=no
done
if [ "$fresh" = yes ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
  echo "up to date: $stamp"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
echo "running: $*"
start=$(date +%s)
if ! /usr/bin/time -f "stage time %e s, peak memory %M kB" "$@" > "$log" 2>&1; then
  tail -n 40 "$log"
  echo "failed: $* (log $log)" >&2
  exit 1
fi
for file in $outputs; do
  if [ ! -e "$file" ]; then
    echo "not written: $file (log $log)" >&2
    exit 1
  fi
done
echo "$sum" > "$stamp"
echo "done in $(( $(date +%s) - start )) s: $stamp"
tail -n 1 "$log"
