#!/bin/sh
# Release build and sign-off, run by make signoff

cd "$(dirname "$0")/.." || exit 1
make=${MAKE:-make}
threads=${THREADS:-4}
jobs=${SIGNOFF_JOBS:-$threads}
out=build/release
mkdir -p $out

passed=0
failed=0
missed=""

# Every step runs, the summary counts them, and any failed step fails the whole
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
    tail -n 20 $out/$name.log
  fi
  echo "=== $name: $verdict in $(( $(date +%s) - start )) s (log $out/$name.log)"
}

# Layout of every level from a clean build folder, the two partitions side by side
step layout $make -j 2 gds-mask_slice views-mask_slice gds-fragment_writer views-fragment_writer gds-rop_backend
step extract_rop_backend $make extract-rop_backend

# Sign-off, one whole run at a time, partitions before the top
for level in mask_slice fragment_writer rop_backend; do
  step signoff_$level signoff run signoff/$level.toml -j $jobs ${RELEASE:+--release}
done

# The layout flow's extraction and timing against sign-off's, on sign-off's reports of this run
step correlate_extraction $make correlate-extraction
for level in mask_slice fragment_writer rop_backend; do
  step correlate_timing_$level $make correlate-timing-$level
done
for level in mask_slice fragment_writer rop_backend; do
  step correlate_ports_$level $make correlate-ports-$level
done

# The project's own checks
for level in mask_slice fragment_writer rop_backend; do
  step scan_shift_$level $make scan-shift-$level
  step four_state_$level $make four-state-$level
done
step flat_timing $make flat-timing
step targets $make targets
step handoff $make handoff
step check_handoff_sdc $make check-handoff-sdc

# Figures of the release record: power and cells by class, what the hold buffers pad, and the top's
# repair buffers by net group
step power_classes $make power-classes
step hold_causes $make hold-causes
step repeater_groups $make repeater-groups

if [ -n "$missed" ]; then
  echo "failed:$missed"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
