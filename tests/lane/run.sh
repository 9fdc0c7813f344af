#!/bin/bash
# The lane bench: five runs with one or two pipes, in the two-state and the four-state simulator,
# whose command comes from SIM4. With --broken every run takes a copy of the sequencer whose single
# pipe reads the wrong coefficient for the second role (next_phase + 3 in place of next_phase - 3),
# and the runs with one pipe must fail.
set -u
cd "$(dirname "$0")/../.."

build=${LANE_BUILD:-build/lane}
mkdir -p "$build"
sources=($(python3 -c 'import json; print(" ".join(json.load(open("designs/feo_lane.json"))["files"]))') rtl/sim/*.sv)
status=0

if [ "${1:-}" = "--broken" ]; then
  build=$build/broken
  mkdir -p "$build"
  python3 - rtl/feo_seq.sv "$build/feo_seq.sv" <<'PY' || exit 1
import sys
text = open(sys.argv[1]).read()
good = ("next_role = (next_phase >= 3'd3);\n"
        "        next_index = 2'((next_phase >= 3'd3) ? next_phase - 3'd3 : next_phase);")
bad = good.replace("next_phase - 3'd3", "next_phase + 3'd3")
if text.count(good) != 1:
    sys.exit("run.sh: the single pipe's coefficient index is not found in rtl/feo_seq.sv, so no broken copy is made")
open(sys.argv[2], "w").write(text.replace(good, bad))
PY
  for i in "${!sources[@]}"; do
    [ "${sources[$i]}" = rtl/feo_seq.sv ] && sources[$i]=$build/feo_seq.sv
  done
  if ! printf '%s\n' "${sources[@]}" | grep -qx "$build/feo_seq.sv"; then
    echo "run.sh: rtl/feo_seq.sv is not among the lane's sources"
    exit 1
  fi
fi

python3 tests/lane/gen_lane_cases.py || exit 1

if ! python3 tests/lane/check_schedule.py > "$build/schedule.log"; then
  echo "schedule: FAIL"
  status=1
fi
sed "s/^/schedule: /" "$build/schedule.log"

run_two_state() {
  local name=$1
  shift
  local dir="$build/$name"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module lane_tb -Mdir "$dir" -j 4 \
      "$@" tests/lane/lane_tb.sv "${sources[@]}" > "$dir.build.log" 2>&1; then
    echo "$name: build failed, see $dir.build.log"
    status=1
    return
  fi
  "$dir/Vlane_tb" > "$dir.log" 2>&1
  local code=$?
  grep -E "^(lane|cycles|refills|FIGURE|error|PASS)" "$dir.log" | sed "s/^/$name: /"
  if [ $code -ne 0 ] || ! grep -q "^PASS" "$dir.log"; then
    echo "$name: FAIL"
    status=1
  fi
}

run_four_state() {
  local name=$1
  shift
  if [ -z "${SIM4:-}" ]; then
    echo "$name: four-state simulator not set (SIM4), FAIL"
    status=1
    return
  fi
  local log="$build/$name.log"
  $SIM4 --top lane_tb "$@" tests/lane/lane_tb.sv "${sources[@]}" > "$log" 2>&1
  local code=$?
  grep -E "^(lane|cycles|refills|FIGURE|error|PASS)" "$log" | sed "s/^/$name: /"
  if [ $code -ne 0 ] || ! grep -q "^PASS" "$log"; then
    echo "$name: FAIL, see $log"
    status=1
  fi
}

run_two_state two_pipes_fixed -GFMA_PIPES=2 -GCASE='"a"' -GDELAY_MAX=7
run_two_state two_pipes_special -GFMA_PIPES=2 -GCASE='"b"' -GDELAY_MAX=40 -GSTALL_PERCENT=25 -GLANE=0 -GSEED=7
run_two_state one_pipe_fixed -GFMA_PIPES=1 -GCASE='"a"' -GDELAY_MAX=7 -GLANE=7
run_two_state two_pipes_gaps -GFMA_PIPES=2 -GCASE='"b"' -GDELAY_MAX=20 -GSTALL_PERCENT=10 -GGAP_MAX=1500 -GLANE=3 -GSEED=11
run_four_state four_state_random -G FMA_PIPES=2 -G 'CASE="a"' -G DELAY_MAX=25 -G STALL_PERCENT=10 -G SEED=3

exit $status
