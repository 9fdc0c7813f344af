#!/usr/bin/env python3
"""Writes runs/signoff.csv from the report.json of each level's last whole sign-off run."""
import argparse
import csv
import json

FIGURES = ["bench_element_cycles", "cell_area_um2", "core_area_um2", "die_area_um2", "excepted_endpoints",
           "exceptions", "hold_slack_ns", "max_delays_ns", "period_ns", "power_mw", "setup_slack_ns",
           "synth_cells", "timed_endpoints", "wire_length_um"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", nargs="+", required=True, help="NAME=build/signoff/NAME/report.json")
    parser.add_argument("--out", default="runs/signoff.csv")
    args = parser.parse_args()

    rows = []
    for pair in args.report:
        name, path = pair.split("=", 1)
        report = json.load(open(path))
        print(f"{name}: verdict {report.get('verdict')} in {path}")
        figures = report["figures"]
        for figure in FIGURES:
            if figure in figures:
                value = figures[figure]
                rows.append([name, figure, f"{value:.6g}"])
    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        writer.writerows(rows)
    print(f"wrote {args.out}: {len(rows)} figures")


if __name__ == "__main__":
    main()
