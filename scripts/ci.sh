#!/usr/bin/env bash
# Runs every check of a landing in turn, goes on after a failure, and ends
# with a count of the checks that passed and failed.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

check() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

check function make --no-print-directory ci-function
check bench-fails make --no-print-directory bench-fails
check unit-queues make --no-print-directory unit-skid
check unit-queues-fails make --no-print-directory unit-skid-fails
check unit-bridge make --no-print-directory unit-bridge
check unit-bridge-fails make --no-print-directory unit-bridge-fails
check unit-regs make --no-print-directory unit-regs
check unit-regs-fails make --no-print-directory unit-regs-fails
check unit-spine-reset make --no-print-directory unit-spine-reset
check unit-spine-reset-fails make --no-print-directory unit-spine-reset-fails
check unit-lane make --no-print-directory unit-lane
check unit-lane-fails make --no-print-directory unit-lane-fails
check short-edges-fails make --no-print-directory drc-short-edges-fails
check abstract-true-fails make --no-print-directory abstract-true-fails
check synthesis-lane make --no-print-directory synth-feo_lane
check placement-lane make --no-print-directory build/feo_lane/6_place.odb
check gate-lane make --no-print-directory gate-feo_lane
check gate-fails make --no-print-directory gate-fails
check equivalence-lane make --no-print-directory equiv-placed-feo_lane
check early-lane make --no-print-directory early-feo_lane
check synthesis-top make --no-print-directory synth-kauai_feo
check early-top make --no-print-directory early-kauai_feo
check floorplan-lane make --no-print-directory layout-check-feo_lane
check floorplan-fails make --no-print-directory layout-check-fails
check eco-fails make --no-print-directory layout-eco-fails
check abstract-join-fails make --no-print-directory abstract-join-fails
check margins-fails make --no-print-directory top-margins-fails

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
