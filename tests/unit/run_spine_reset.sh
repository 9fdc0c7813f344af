#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${SPINE_RESET_BUILD:-$root/build/spine_reset}

if [ -z "${SIM4:-}" ]; then
  echo "SIM4 is not set, so the four-state run cannot take place" >&2
  exit 1
fi

source=rtl
if [ "${1:-}" = "--broken" ]; then
  source=tests/cases/release_1_2
  build=$build/broken
fi
mkdir -p "$build/rtl"

# copies whose reset sites read a bit each of rst_n_site
python3 tests/unit/spine_reset_copy.py $source "$build/rtl"

sources="rtl/sim/ICGx1_ASAP7_75t_L.sv rtl/sim/AO22x1_ASAP7_75t_L.sv rtl/sim/INVx1_ASAP7_75t_L.sv
  rtl/feo_clock_gate.sv rtl/feo_reset_sync.sv $build/rtl/feo_skid_spine.sv $build/rtl/feo_ingress_spine.sv
  $build/rtl/feo_xbar_spine.sv tests/unit/feo_spine_reset_tb.sv"

# one line a unit: its count of failing runs and of each reason
summary() {
  local log=$1 label=$2
  for unit in ingress xbar; do
    awk -v unit=$unit -v label="$label" '
      $2 == unit && $3 == "at" {
        runs++
        cut = index($0, ": FAIL, ")
        if (cut == 0) { next }
        failed++
        count = split(substr($0, cut + 8), reasons, "; ")
        for (k = 1; k <= count; k++) { seen[reasons[k]]++ }
      }
      END {
        printf "%s %s: %d of %d runs fail\n", label, unit, failed, runs
        for (reason in seen) { printf "%s %s:   %s, at %d\n", label, unit, reason, seen[reason] }
      }' "$log" | sort -s -k1,2
  done
  grep -E '^feo_spine_reset_tb: (ingress bus|xbar responses|xbar bank requests|[0-9]+ runs could)' "$log" | sed "s/^/$label: /" || true
  grep -E '^feo_spine_reset_tb: (PASS|FAIL)$' "$log" | sed "s/^/$label: /" || echo "$label: no verdict, see $log"
}

status=0

start=$SECONDS
if verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --top-module feo_spine_reset_tb -I"$build/rtl" -Mdir "$build/verilator" $sources > "$build/verilator.build.log" 2>&1; then
  "$build/verilator/Vfeo_spine_reset_tb" > "$build/verilator.log" 2>&1 || true
  summary "$build/verilator.log" two-state
  grep -qx 'feo_spine_reset_tb: PASS' "$build/verilator.log" || status=1
else
  echo "two-state: build failed, see $build/verilator.build.log"
  status=1
fi
echo "two-state: $((SECONDS - start)) s"

start=$SECONDS
$SIM4 --timescale 1ns/1ps -I "$build/rtl" --top feo_spine_reset_tb $sources > "$build/four_state.log" 2>&1 || true
summary "$build/four_state.log" four-state
grep -qx 'feo_spine_reset_tb: PASS' "$build/four_state.log" || status=1
echo "four-state: $((SECONDS - start)) s"

if [ $status -ne 0 ]; then
  echo "spine reset: FAILED"
else
  echo "spine reset: passed"
fi
exit $status
