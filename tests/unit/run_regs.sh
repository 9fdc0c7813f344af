#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${REGS_BUILD:-$root/build/regs}

if [ -z "${SIM4:-}" ]; then
  echo "SIM4 is not set, so the four-state run cannot take place" >&2
  exit 1
fi

origin=rtl
case "${1:-}" in
  "")
    ;;
  --broken)
    build=$build/broken
    origin=tests/cases/release_1_2
    ;;
  --release)
    release=${2:-}
    build=$build/release_${release//./_}
    origin=tests/cases/release_${release//./_}
    if [ -z "$release" ] || [ ! -d "$origin" ]; then
      echo "no copies of release '$release' in tests/cases" >&2
      exit 1
    fi
    ;;
  *)
    echo "usage: $0 [--broken | --release VERSION]" >&2
    exit 1
    ;;
esac
mkdir -p "$build/rtl"

# copies whose reset sites each read a bit of their own
python3 tests/unit/reset_sites.py --reset rst_n --module feo_regs \
  --header "$build/rtl/regs_sites.svh" --constant REGS_SITES \
  $origin/feo_regs.sv "$build/rtl/feo_regs.sv"
python3 tests/unit/reset_sites.py --reset core_rst_n --module feo_ahb_bridge \
  --header "$build/rtl/bridge_sites.svh" --constant BRIDGE_SITES \
  $origin/feo_ahb_bridge.sv "$build/rtl/feo_ahb_bridge.sv"

sources="rtl/sim/ICGx1_ASAP7_75t_L.sv rtl/sim/AO22x1_ASAP7_75t_L.sv rtl/sim/INVx1_ASAP7_75t_L.sv
  rtl/feo_clock_gate.sv rtl/feo_reset_sync.sv rtl/feo_sync.sv rtl/feo_ahb.sv
  $build/rtl/feo_ahb_bridge.sv $build/rtl/feo_regs.sv tests/unit/feo_regs_tb.sv"

# one line a case: the runs that fail, by reason and by mask, and the count of each outcome
summary() {
  local log=$1 label=$2
  for case in odd even refused-odd refused-even; do
    awk -v case=$case -v label="$label" '
      $1 == "feo_regs_tb:" && $2 == case && $3 == "phase" {
        runs++
        split($0, parts, ": ")
        outcome[parts[3]]++
        if (parts[4] ~ /^FAIL/) {
          failed++
          reason[substr(parts[4], 7)]++
          mask = $11 == "random" ? "random" : $11 " " $12
          sub(/:$/, "", mask)
          masks[mask]++
        }
      }
      END {
        line = sprintf("%s %s: %d of %d runs fail", case, label, failed, runs)
        if (runs == 0) line = line " (no runs)"
        for (name in outcome) line = line sprintf("; %s at %d", name, outcome[name])
        for (name in reason) line = line sprintf("; FAIL %s at %d", name, reason[name])
        if (failed == runs && runs) {
          line = line "; every mask"
        } else if (failed) {
          list = ""
          for (name in masks) list = list sprintf(", %s at %d", name, masks[name])
          line = line "; masks " substr(list, 3)
        }
        print line
      }' "$log"
  done
  grep -E '^feo_regs_tb: (PASS|FAIL)' "$log" | sed "s/^/$label: /" || echo "$label: no verdict, see $log"
}

status=0

start=$SECONDS
if verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module feo_regs_tb \
    -I"$build/rtl" -Mdir "$build/verilator" $sources > "$build/verilator.build.log" 2>&1; then
  "$build/verilator/Vfeo_regs_tb" > "$build/verilator.log" 2>&1 || true
  summary "$build/verilator.log" two-state
  grep -q '^feo_regs_tb: PASS' "$build/verilator.log" || status=1
else
  echo "two-state: build failed, see $build/verilator.build.log"
  status=1
fi
echo "two-state: $((SECONDS - start)) s"

start=$SECONDS
$SIM4 --timescale 1ns/1ps --top feo_regs_tb -I "$build/rtl" $sources > "$build/four_state.log" 2>&1 || true
summary "$build/four_state.log" four-state
grep -q '^feo_regs_tb: PASS' "$build/four_state.log" || status=1
echo "four-state: $((SECONDS - start)) s"

if [ $status -ne 0 ]; then
  echo "regs: FAILED"
else
  echo "regs: passed"
fi
exit $status
