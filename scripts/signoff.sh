#!/usr/bin/env bash
# Builds both levels, signs them off and runs the own checks, each step logged in $SIGNOFF_LOG, and ends
# with a table of steps, verdicts and wall times.
set -u
cd "$(dirname "$0")/.."
log=${SIGNOFF_LOG:-build/signoff_make}
make_command=${MAKE:-make}
mkdir -p "$log"
summary=$log/summary.txt
: > "$summary"
failed=0
begin=$SECONDS

step() {
  local name=$1
  shift
  local start=$SECONDS
  local verdict
  if "$@" > "$log/$name.log" 2>&1; then
    verdict=pass
  else
    verdict=FAIL
    failed=1
  fi
  local last
  last=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log/$name.log" | tail -1)
  printf '%-14s %-5s %6d s  %s\n' "$name" "$verdict" $((SECONDS - start)) "$last" | tee -a "$summary"
}

empty=yes
if [ -n "$(ls -A build/feo_lane build/kauai_feo 2>/dev/null)" ]; then
  empty=no
fi
echo "commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD || echo ' with local changes'), build folder empty at start: $empty" | tee -a "$summary"

step build $make_command --no-print-directory synth layout
step lane signoff run signoff/feo_lane.toml
step cluster signoff run signoff/kauai_feo.toml
step checks $make_command --no-print-directory -k checks layout-check
step checks-fails $make_command --no-print-directory -k checks-fails layout-check-fails

echo "total $((SECONDS - begin)) s" | tee -a "$summary"
exit $failed
