#!/usr/bin/env bash
# The queue feo_skid against a model, in each of its modes and in the shapes the design uses, in the
# two-state and the four-state simulator. With --broken the bench runs on a copy of the module whose
# read slot misses the pops that come without a push, and must fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${SKID_BUILD:-$root/build/skid}
mkdir -p "$build"

if [ -z "${SIM4:-}" ]; then
  echo "SIM4 is not set, so the four-state runs cannot take place" >&2
  exit 1
fi

skid=rtl/feo_skid.sv
broken=no
if [ "${1:-}" = "--broken" ]; then
  mkdir -p "$build/broken"
  skid=$build/broken/feo_skid.sv
  python3 - rtl/feo_skid.sv "$skid" <<'PY'
import sys
text = open(sys.argv[1]).read()
good = "end else if (out_ready) begin\n        read_slot_0 <= ~read_slot_0;"
bad = "end else if (out_ready && in_valid) begin\n        read_slot_0 <= ~read_slot_0;"
if text.count(good) != 1:
    sys.exit("run_skid.sh: the read slot's update is not found in rtl/feo_skid.sv, so no broken copy is made")
open(sys.argv[2], "w").write(text.replace(good, bad))
PY
  build=$build/broken
  broken=yes
fi

sources="rtl/feo_clock_gate.sv rtl/sim/ICGx1_ASAP7_75t_L.sv $skid tests/unit/feo_skid_tb.sv"

# name, WIDTH, DEPTH, RING, HEAD, four-state run
shapes=(
  "drain 129 3 1 1 yes"
  "response 32 2 1 1 yes"
  "head_ring 8 5 1 1 no"
  "head_narrow 1 2 1 1 no"
  "request 42 2 1 0 yes"
  "ring 8 4 1 0 no"
  "crossbar 45 2 0 0 no"
  "order 3 4 0 0 no"
)

# the run's figures and verdict, with its first error
summary() {
  grep -m 1 '^feo_skid_tb: cycle' "$1" | sed "s/^/$2: /" || true
  grep -E '^feo_skid_tb: (WIDTH|PASS|FAIL)' "$1" | sed "s/^/$2: /" || echo "$2: no verdict, see $1"
}

status=0
for shape in "${shapes[@]}"; do
  set -- $shape
  name=$1
  # the broken copy differs only in the mode with an output buffer
  if [ $broken = yes ] && [ "$5" != 1 ]; then
    continue
  fi
  params="-GWIDTH=$2 -GDEPTH=$3 -GRING=$4 -GHEAD=$5"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module feo_skid_tb $params \
      -Mdir "$build/verilator_$name" $sources > "$build/verilator_$name.build.log" 2>&1; then
    echo "$name: build failed, see $build/verilator_$name.build.log"
    status=1
    continue
  fi
  "$build/verilator_$name/Vfeo_skid_tb" > "$build/verilator_$name.log" 2>&1 || true
  summary "$build/verilator_$name.log" "$name two-state"
  grep -qx 'feo_skid_tb: PASS' "$build/verilator_$name.log" || status=1
  if [ "$6" = yes ]; then
    $SIM4 --top feo_skid_tb -G WIDTH=$2 -G DEPTH=$3 -G RING=$4 -G HEAD=$5 $sources > "$build/four_state_$name.log" 2>&1 || true
    summary "$build/four_state_$name.log" "$name four-state"
    grep -qx 'feo_skid_tb: PASS' "$build/four_state_$name.log" || status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "skid: FAILED"
else
  echo "skid: passed"
fi
exit $status
