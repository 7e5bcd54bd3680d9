#!/bin/sh
# Landing checks, run by make ci from a clean build folder

cd "$(dirname "$0")/.." || exit 1
make=${MAKE:-make}
threads=${THREADS:-4}
out=build/ci
mkdir -p $out

passed=0
failed=0
missed=""

# Every step runs, and any failed step fails the whole
step() {
  name=$1
  shift
  echo "=== $name: $*"
  start=$(date +%s)
  if "$@" > $out/$name.log 2>&1; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    missed="$missed $name"
    verdict=FAIL
    tail -n 30 $out/$name.log
  fi
  echo "=== $name: $verdict in $(( $(date +%s) - start )) s (log $out/$name.log)"
}

# Early sign-off of one level on a placed DEF or a synthesized netlist, which make builds first
early() {
  level=$1
  target=$2
  database=$3
  $make $target && signoff run signoff/$level.toml -j $threads --early $database --out $out/early_$level
}

# Top lock, design description, testbench, coverage and mutants
step signoff_top signoff run signoff/rop_backend.toml -j 8 --only lock,design,bench,coverage,mutants --out $out/signoff_top

# Main partition through placement, its equivalence to the RTL, and its floorplan and scan targets
step place_mask_slice $make ci-place
step equivalence_mask_slice $make equiv-mask_slice
step floorplan_mask_slice $make check-floorplan-mask_slice

# Constraints and taps of every level against its limits
step early_mask_slice early mask_slice place-mask_slice build/mask_slice/db/5_place.def
step early_fragment_writer early fragment_writer synth-fragment_writer build/fragment_writer/synth/fragment_writer.v
step early_rop_backend early rop_backend synth-rop_backend build/rop_backend/synth/rop_backend.v

# The plan's port budgets against the partitions' constraints, and the check seen to fail on a changed budget
step port_budgets $make check-budgets
step port_budgets_bad $make check-budgets-bad

if [ -n "$missed" ]; then
  echo "failed:$missed"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
