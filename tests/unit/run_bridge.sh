#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${BRIDGE_BUILD:-$root/build/bridge}

if [ -z "${SIM4:-}" ]; then
  echo "SIM4 is not set, so the four-state run cannot take place" >&2
  exit 1
fi

origin=rtl
copy=plain
case "${1:-}" in
  "")
    ;;
  --broken)
    build=$build/broken
    copy=broken
    ;;
  --short-count)
    build=$build/short_count
    copy=short_count
    ;;
  --release)
    release=${2:-}
    build=$build/release_${release//./_}
    origin=tests/cases/release_${release//./_}
    if [ -z "$release" ] || [ ! -f "$origin/feo_ahb_bridge.sv" ]; then
      echo "no copy of release '$release' of the bridge in tests/cases" >&2
      exit 1
    fi
    ;;
  *)
    echo "usage: $0 [--broken | --short-count | --release VERSION]" >&2
    exit 1
    ;;
esac
mkdir -p "$build/rtl"

# skewed copy of the bridge
# the bench drives the bridge's reset ports with the late reset, and in the
# served cases the core port with the one at once too, so all in it reads the
# port's reset. The copy adds the ports fabric_rst_n_early and
# core_rst_n_early, and an enable of u_fabric_hold_gate or u_core_hold_gate
# that depends on a reset is written out through its assigns, in the bridge
# and in feo_ahb, with the reset terms on the early ports; nothing else
# changes. With --broken the enables go back to start and to access_valid & core_rst_n, which
# carry the reset. With --short-count the acknowledge-low count allows a start after four
# fabric cycles in place of eight.
python3 - $origin/feo_ahb_bridge.sv rtl/feo_ahb.sv "$build/rtl/feo_ahb_bridge.sv" $copy <<'PY'
import re
import sys

source, slave, target, copy = sys.argv[1:]
text = open(source).read()
slave_text = open(slave).read()

def fail(message):
    sys.exit(f"run_bridge.sh: {message}, so no copy is made")

def replace_once(text, old, new, what):
    if text.count(old) != 1:
        fail(f"{what} is not found once in {source}")
    return text.replace(old, new)

def assigns(text):
    return {m.group(1): m.group(2).strip() for m in re.finditer(r"^\s*assign\s+(\w+)\s*=\s*([^;]*);", text, re.M)}

def ports(text, direction):
    return set(re.findall(rf"^\s*{direction}\s+logic\s+(?:\[[^]]*\]\s*)?(\w+)", text, re.M))

def expand(expression, table):
    for _ in range(16):
        grown = re.sub(r"\b[A-Za-z_]\w*\b", lambda m: f"({table[m.group(0)]})" if m.group(0) in table else m.group(0),
                       expression)
        if grown == expression:
            return expression
        expression = grown
    fail(f"the assigns behind {expression} do not end")

def names(expression):
    return set(re.findall(r"\b[A-Za-z_]\w*\b", expression))

if copy == "broken":
    text = replace_once(text, ".enable      (start_load),", ".enable      (start),", "the fabric hold gate's enable")
    text = replace_once(text, ".enable      (access_valid),", ".enable      (access_valid & core_rst_n),", "the core hold gate's enable")
elif copy == "short_count":
    text = replace_once(text, "end else if (!acknowledge_low_count[3]) begin",
                        "end else if (!acknowledge_low_count[2]) begin", "the acknowledge-low count's end")
    text = replace_once(text, "assign start_allowed = ~request & acknowledge_low_count[3];",
                        "assign start_allowed = ~request & acknowledge_low_count[2];", "start_allowed")

text = replace_once(text, "  input  logic        core_rst_n,\n",
                    "  input  logic        core_rst_n,\n"
                    "  input  logic        fabric_rst_n_early,\n"
                    "  input  logic        core_rst_n_early,\n",
                    "the core_rst_n port")

# the slave's outputs into the bridge are written out where they name only what the bridge sees
bridge_inputs = ports(text, "input")
visible = bridge_inputs | set(re.findall(r"^\s*logic\s+(?:\[[^]]*\]\s*)?(\w+);", text, re.M))
slave_assigns = assigns(slave_text)
table = assigns(text)
for name in ports(slave_text, "output") & bridge_inputs:
    if name in slave_assigns:
        written = re.sub(r"\brst_n\b", "fabric_rst_n", slave_assigns[name])
        if names(written) <= visible | {"fabric_rst_n"}:
            table[name] = written
        elif re.search(r"\brst_n\b", expand(slave_assigns[name], slave_assigns)):
            table[name] = None

resets = re.compile(r"\b(fabric_rst_n|core_rst_n)\b")
for gate in ("u_fabric_hold_gate", "u_core_hold_gate"):
    pattern = rf"(feo_clock_gate {gate} \([^;]*?\.enable\s*\()([^)]*)\)"
    found = re.findall(pattern, text)
    if len(found) != 1:
        fail(f"the enable of {gate} is not found once in {source}")
    enable = found[0][1].strip()
    written = expand(enable, {name: value for name, value in table.items() if value is not None})
    if any(table.get(name, "") is None for name in names(written)):
        fail(f"the enable of {gate} reads a reset inside {slave} that the copy cannot reach")
    if resets.search(written):
        early = resets.sub(r"\1_early", written)
        text = re.sub(pattern, lambda match: match.group(1) + early + ")", text, count=1)
        enable = early
    print(f"{gate} enable: {enable}")

open(target, "w").write(text)
PY

sources="rtl/sim/ICGx1_ASAP7_75t_L.sv rtl/sim/AO22x1_ASAP7_75t_L.sv rtl/sim/INVx1_ASAP7_75t_L.sv
  rtl/feo_clock_gate.sv rtl/feo_reset_sync.sv rtl/feo_sync.sv rtl/feo_ahb.sv rtl/feo_regs.sv
  $build/rtl/feo_ahb_bridge.sv tests/unit/feo_bridge_tb.sv"

# one line a case: its failing phase/gap pairs and the count of each outcome, for the
# served cases the failing runs by cycle and arrival and the count of each fault, and for
# the wait-state case the failing phases and the runs of each read at each count of wait states
summary() {
  local log=$1 label=$2
  for case in core fabric; do
    awk -v case=$case -v label="$label" '
      $2 == case && $3 == "phase" {
        runs++
        split($0, parts, ": ")
        outcome[parts[3]]++
        if ($0 ~ /: FAIL/) { failed++; list = list " " $4 "/" $6 }
      }
      END {
        line = sprintf("%s %s: %d of %d runs fail", case, label, failed, runs)
        if (failed == runs) line = line " (every run)"
        else if (failed) line = line " (" substr(list, 2) ")"
        for (name in outcome) line = line sprintf("; %s at %d", name, outcome[name])
        print line
      }' "$log"
  done
  for case in served-no-edge served-one-edge; do
    awk -v case=$case -v label="$label" '
      $1 == "feo_bridge_tb:" && $2 == case && $3 == "phase" {
        runs++
        split($0, parts, ": ")
        outcome[parts[3]]++
        if (parts[4] ~ /^FAIL/) {
          failed++
          group[$6 " " $8]++
          count = split(substr(parts[4], 7), faults, ", ")
          for (i = 1; i <= count; i++) reason[faults[i]]++
        }
      }
      END {
        line = sprintf("%s %s: %d of %d runs fail", case, label, failed, runs)
        if (runs == 0) line = line " (no runs)"
        else if (failed == runs) line = line " (every run)"
        else if (failed) {
          list = ""
          split("ll le el ee", arrivals, " ")
          for (cycle = 1; cycle <= 2; cycle++)
            for (i = 1; i <= 4; i++)
              if (group[cycle " " arrivals[i]])
                list = list sprintf(", cycle %d %s at %d", cycle, arrivals[i], group[cycle " " arrivals[i]])
          line = line " (" substr(list, 3) ")"
        }
        for (name in outcome) line = line sprintf("; %s at %d", name, outcome[name])
        for (name in reason) line = line sprintf("; FAIL %s at %d", name, reason[name])
        print line
      }' "$log"
  done
  awk -v label="$label" '
    $1 == "feo_bridge_tb:" && $2 == "wait-states" && $3 == "phase" {
      runs++
      split($0, parts, ": ")
      count = split(parts[3], reads, ", ")
      for (i = 1; i <= count; i++) {
        if (match(reads[i], / [0-9]+ /) == 0) continue
        name = substr(reads[i], 1, RSTART - 1)
        if (!(name in known)) { known[name] = 1; order[++names] = name }
        waits[name, substr(reads[i], RSTART + 1, RLENGTH - 2) + 0]++
      }
      if (parts[4] ~ /^FAIL/) {
        failed++
        list = list " " $4
        count = split(substr(parts[4], 7), faults, ", ")
        for (i = 1; i <= count; i++) reason[faults[i]]++
      }
    }
    END {
      line = sprintf("wait-states %s: %d of %d runs fail", label, failed, runs)
      if (runs == 0) line = line " (no runs)"
      else if (failed == runs) line = line " (every run)"
      else if (failed) line = line " (" substr(list, 2) ")"
      for (i = 1; i <= names; i++) {
        counts = ""
        for (count = 0; count <= 200; count++)
          if (waits[order[i], count]) counts = counts sprintf(", %d at %d", count, waits[order[i], count])
        line = line "; " order[i] " " substr(counts, 3)
      }
      for (name in reason) line = line sprintf("; FAIL %s at %d", name, reason[name])
      print line
    }' "$log"
  grep -E '^feo_bridge_tb: (PASS|FAIL)' "$log" | sed "s/^/$label: /" || echo "$label: no verdict, see $log"
}

status=0

start=$SECONDS
if verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module feo_bridge_tb \
    -Mdir "$build/verilator" $sources > "$build/verilator.build.log" 2>&1; then
  "$build/verilator/Vfeo_bridge_tb" > "$build/verilator.log" 2>&1 || true
  summary "$build/verilator.log" two-state
  grep -q '^feo_bridge_tb: PASS' "$build/verilator.log" || status=1
else
  echo "two-state: build failed, see $build/verilator.build.log"
  status=1
fi
echo "two-state: $((SECONDS - start)) s"

start=$SECONDS
$SIM4 --timescale 1ns/1ps --top feo_bridge_tb $sources > "$build/four_state.log" 2>&1 || true
summary "$build/four_state.log" four-state
grep -q '^feo_bridge_tb: PASS' "$build/four_state.log" || status=1
echo "four-state: $((SECONDS - start)) s"

if [ $status -ne 0 ]; then
  echo "bridge: FAILED"
else
  echo "bridge: passed"
fi
exit $status
