"""Write the lane's port budgets, as the top must meet them, from its sign-off configuration.

Every figure comes from a [[timing.port]] entry of the configuration and must agree with the
delays of the hand-off constraints, which were resolved against the final layout. Delays count
from the lane's mean clock arrival, as sign-off defines them: an input must arrive at the lane's
pin between min and max after it, and an output leaves max of the period to the top.
"""

import argparse
import csv
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+-clock \[get_clocks \{([^}]+)\}\]"
                   r"(?P<flags>.*?)\[get_ports \{([^}]+)\}\]\s*$")
CLOCK = re.compile(r"^create_clock -name (\S+) -period ([\d.]+)")


def configuration(path):
    config = tomllib.loads(path.read_text())
    included = config.get("include")
    if included:
        base = tomllib.loads(Path(included).read_text())
        for key, value in base.get("timing", {}).items():
            config.setdefault("timing", {}).setdefault(key, value)
    return config


def period_ns(config, clock, mode):
    for entry in config["timing"].get("clock", []):
        if entry["name"] == clock and mode in entry.get("modes", [mode]):
            return entry["period_ns"]
    sys.exit(f"no period of {clock} in mode {mode} in the configuration")


def expected(entry, direction, period):
    if f"{direction}_ns" in entry:
        low, high = entry[f"{direction}_ns"]
    elif f"{direction}_pct" in entry:
        low, high = (period * pct / 100 for pct in entry[f"{direction}_pct"])
    else:
        return None
    return low, high


def read_sdc(path):
    """{(direction, port): {'min': ps, 'max': ps}}, the clock and the period in ns."""
    delays, clocks = defaultdict(dict), {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if match := CLOCK.match(line):
            clocks[match.group(1)] = float(match.group(2)) / 1000
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = DELAY.match(line)
        if not match:
            sys.exit(f"{path}:{number}: delay not understood: {line[:120]}")
        direction, value, clock, port = match.group(1), float(match.group(2)), match.group(3), match.group(5)
        flags = match.group("flags")
        sides = [side for side in ("min", "max") if f"-{side}" in flags] or ["min", "max"]
        for side in sides:
            delays[direction, port][side] = (clock, value / 1000)
    return delays, clocks


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", type=Path, required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE, the hand-off constraints")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    config = configuration(args.config)
    entries = config["timing"].get("port", [])
    rows, faults = [], []
    for item in args.sdc:
        mode, path = item.split("=", 1)
        delays, clocks = read_sdc(Path(path))
        if not delays:
            faults.append(f"{path}: no port delays")
        groups = defaultdict(list)
        for (direction, port), sides in sorted(delays.items()):
            entry = next((each for each in entries if mode in each.get("modes", [mode])
                          and any(fnmatch.fnmatchcase(port, name) for name in
                                  ([each["name"]] if isinstance(each["name"], str) else each["name"]))), None)
            if entry is None:
                faults.append(f"{mode}: {port} has a delay but no [[timing.port]] entry")
                continue
            if set(sides) != {"min", "max"}:
                faults.append(f"{mode}: {port} lacks a {'min' if 'min' not in sides else 'max'} delay")
                continue
            clock = sides["max"][0]
            period = period_ns(config, clock, mode)
            if abs(clocks.get(clock, period) - period) > 1e-6:
                faults.append(f"{mode}: {clock} has a period of {clocks[clock]} ns in the constraints, {period} ns in the configuration")
            budget = expected(entry, direction, period)
            if budget is None:
                faults.append(f"{mode}: the entry for {port} gives no {direction} budget")
                continue
            found = (sides["min"][1], sides["max"][1])
            if any(abs(a - b) > 0.0001 for a, b in zip(found, budget)):
                faults.append(f"{mode}: {port} {direction} delay {found} ns against {tuple(round(b, 4) for b in budget)} ns")
            groups[direction, bus(port), clock, period, budget, entry.get("driver", ""), entry.get("load_ff", "")].append(port)
        for (direction, name, clock, period, (low, high), driver, load), ports in groups.items():
            rows.append([mode, direction, name, len(ports), clock, f"{period:g}", f"{low:.4f}", f"{high:.4f}", driver, load])

    if faults:
        for fault in faults:
            print(f"FAIL port budgets: {fault}")
        sys.exit(1)
    with args.out.open("w", newline="") as out:
        out.write(f"# generated by scripts/handoff_ports.py from {args.config} and the hand-off constraints\n")
        out.write("# delays in ns from the lane's mean clock arrival: an input arrives between min and max after it,\n")
        out.write("# and an output leaves max to the top's next register, which must hold it at least min\n")
        table = csv.writer(out, lineterminator="\n")
        table.writerow(["mode", "direction", "port", "bits", "clock", "period_ns", "min_ns", "max_ns", "driver", "load_ff"])
        table.writerows(rows)
    print(f"port budgets: {len(rows)} rows in {args.out}")


if __name__ == "__main__":
    main()
