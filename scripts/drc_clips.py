"""Run the flow's DRC deck on the windows that sign-off's draws never took, each cut out of the GDS.

Sign-off's DRC runs the deck on a draw of windows of about 10 um, and scripts/drc_coverage.py records
which windows each seed drew. This check stands in for the windows no recorded seed drew: each is cut
out of the GDS with a margin around its square (shapes are cut at the margin's edge), the flow's deck
runs on the cut, and the markers that touch the square itself are counted, so that faults made by the
cut, which lie at the margin's edge, are left out. A window with a marker of a judged rule is cut again
with twice the margin, and a marker that the second cut does not give again is listed as made by the
first cut's edge; one that it gives again fails. The latch-up rule looks for a tap within 30 um of
each transistor, so the tap cells within that reach of the square are placed in the cut whole. The rules that sign-off leaves unjudged are taken
from the runs it passed: a rule with a marker in a window that a passing run drew is one that stock
blocks break too. A marker of any other rule in a square fails the check, as does a deck run that
stops, times out or writes no report. With --control N the first N windows drawn by the recorded seeds
are cut and checked too, so that their counts can be set beside sign-off's.
"""

import argparse
import json
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as db

POINT = re.compile(r"(-?\d+(?:\.\d+)?(?:e-?\d+)?),(-?\d+(?:\.\d+)?(?:e-?\d+)?)")
KINDS = ("polygon", "edge-pair", "edge", "box")


def fail(text):
    print(f"FAIL drc clips: {text}")
    sys.exit(1)


def deck_markers(path, top):
    """[(rule, left, bottom, right, top)] in um from a KLayout report database of the flat cell top."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise RuntimeError(f"{path} can't be read: {error}")
    items = root.find("items")
    if items is None:
        raise RuntimeError(f"{path} has no items section")
    descriptions = {}
    for category in root.iter("category"):
        name, text = category.findtext("name"), category.findtext("description") or ""
        if name is not None and not name.strip() and " : " in text:
            descriptions[name] = text.split(" : ")[0].strip()
    found = []
    for number, item in enumerate(items.findall("item")):
        rule = (item.findtext("category") or "").strip().strip("'").strip()
        if not rule:
            # the deck gives some rules a blank name; their description starts with the rule
            rule = descriptions.get((item.findtext("category") or "").strip().strip("'"), "")
        elif " : " in rule:
            # and one a name that is the rule twice and its description, run together
            rule = rule.split(" : ")[0].strip()
            half = len(rule) // 2
            if len(rule) % 2 == 0 and rule[:half] == rule[half:]:
                rule = rule[:half]
        values = [v.text or "" for v in item.iter("value")]
        shapes = [v for v in values if v.split(":")[0].strip() in KINDS]
        points = [(float(x), float(y)) for v in shapes for x, y in POINT.findall(v.split(":", 1)[1])]
        if item.findtext("cell") != top:
            raise RuntimeError(f"{path}: item {number} lies in cell {item.findtext('cell')}, not in the flat {top}")
        if not rule or not points:
            raise RuntimeError(f"{path}: item {number} not understood: {rule!r} {values[:1]}")
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        found.append((rule, min(xs), min(ys), max(xs), max(ys)))
    return found


def signoff_markers(path):
    found = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5:
            fail(f"{path}:{number}: marker not understood: {line[:80]}")
        found.append((words[0], *map(float, words[1:])))
    return found


def touches(marker, box):
    return marker[1] <= box[2] and marker[3] >= box[0] and marker[2] <= box[3] and marker[4] >= box[1]


def recorded(args):
    """The grid, the windows drawn with sign-off's count of stock markers in each, and the stock rules."""
    entries = [json.loads(p.read_text()) for p in sorted(args.records.glob("seed*.json"))]
    entries = [e for e in entries if e["layout"] == args.layout]
    if not entries:
        fail(f"no seed of {args.level} recorded on layout {args.layout[:12]}")
    xs, ys = entries[0]["grid"]
    drawn, stock = {}, set()
    for entry in entries:
        if entry["status"] != "pass" or entry["faults"]:
            fail(f"seed {entry['seed']} did not pass; judge it first")
        markers = signoff_markers(Path(entry["run"]) / "drc" / "violations.txt")
        for window in entry["windows"]:
            key = (window["column"], window["line"])
            drawn.setdefault(key, window["stock_markers"])
            stock |= {m[0] for m in markers if touches(m, window["box"])}
    return entries, xs, ys, drawn, stock


def listed_undrawn(path, level, layout, columns, lines):
    """The windows that the first coverage listing of the level (of the layout whose hash starts with LAYOUT, if
    given) in a file, as drc_coverage.py prints it, gives as not drawn."""
    text = path.read_text().splitlines()
    start = next((i for i, t in enumerate(text) if t.strip().startswith(f"{level}: layout {layout or ''}")), None)
    if start is None:
        fail(f"{path} holds no coverage listing of {level}{' on layout ' + layout if layout else ''}")
    header = re.search(r"(\d+) x (\d+) windows", text[start])
    if not header or (int(header.group(1)), int(header.group(2))) != (columns, lines):
        fail(f"{path}: the listing's grid is not {columns} x {lines}")
    found, covered = [], None
    for t in text[start + 1:]:
        t = t.strip()
        if t.startswith("covered:"):
            covered = int(t.split()[1])
        match = re.match(r"not drawn, line (\d+) \(.*\): columns (.*)$", t)
        if match:
            for part in match.group(2).split(", "):
                low, _, high = part.partition("-")
                found += [(c, int(match.group(1))) for c in range(int(low), int(high or low) + 1)]
        elif found and not t.startswith(("not drawn", "covered")):
            break
    if covered is None or covered + len(found) != columns * lines:
        fail(f"{path}: the windows listed as not drawn ({len(found)}) and covered ({covered}) do not make {columns * lines}")
    return found


def run_deck(args, name, clip):
    report = args.out / f"{name}.lyrdb"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(args.deck), "-rd", f"in_gds={clip.resolve()}",
               "-rd", f"report_file={report.resolve()}"]
    try:
        with open(args.out / f"{name}.log", "w") as log:
            done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=args.out)
    except subprocess.TimeoutExpired:
        return None, f"{name}: the deck timed out after {args.timeout} s"
    if done.returncode != 0:
        return None, f"{name}: the deck exited with {done.returncode} ({name}.log)"
    try:
        return deck_markers(report, clip.stem and f"{args.level}_{name}"), None
    except RuntimeError as error:
        return None, str(error)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--gds", type=Path, required=True, help="the GDS the records were drawn from")
    parser.add_argument("--layout", required=True, help="its sha256, as the records name it")
    parser.add_argument("--records", type=Path, required=True, help="the seed records of scripts/drc_coverage.py")
    parser.add_argument("--deck", type=Path, required=True, help="the flow's KLayout deck")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--margin", type=float, default=1.0, help="um cut around each square")
    parser.add_argument("--tap-cells", default="TAPCELL.*", help="name pattern of the tap cells")
    parser.add_argument("--tap-reach", type=float, default=30.0, help="um that the latch-up rule reaches")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a deck run may take")
    parser.add_argument("--control", type=int, default=0, help="drawn windows to check as well")
    parser.add_argument("--windows", nargs="*", help="COLUMN,LINE to check instead of the undrawn ones")
    parser.add_argument("--undrawn-from", type=Path,
                        help="a coverage listing (drc_coverage.py summary) whose windows not drawn are checked instead")
    parser.add_argument("--undrawn-layout", help="the start of the layout hash whose listing in --undrawn-from is read")
    args = parser.parse_args()

    entries, xs, ys, drawn, stock = recorded(args)
    every = [(c, l) for l in range(len(ys) - 1) for c in range(len(xs) - 1)]
    if args.windows is not None:
        targets = [tuple(map(int, w.split(","))) for w in args.windows]
    elif args.undrawn_from:
        targets = listed_undrawn(args.undrawn_from, args.level, args.undrawn_layout, len(xs) - 1, len(ys) - 1)
    else:
        targets = [w for w in every if w not in drawn]
    control = sorted(drawn)[:: max(1, len(drawn) // args.control)][: args.control] if args.control else []

    layout = db.Layout()
    layout.read(str(args.gds))
    top = layout.cell(args.level)
    if top is None:
        fail(f"no cell {args.level} in {args.gds}")
    tap_cells = [cell.cell_index() for cell in layout.each_cell() if re.fullmatch(args.tap_cells, cell.name)]
    if not tap_cells:
        fail(f"no cell named {args.tap_cells} in {args.gds}")
    # every tap cell at any depth, with its place in the die and its box in um
    tap_places, found = [], db.RecursiveInstanceIterator(layout, top)
    found.targets = tap_cells
    while not found.at_end():
        place = found.trans() * found.inst_trans()
        tap_places.append((found.inst_cell().cell_index(), place, found.inst_cell().bbox().transformed(place).to_dtype(layout.dbu)))
        found.next()
    args.out.mkdir(parents=True, exist_ok=True)

    def cut_out(column, line, margin, name):
        square = (xs[column], ys[line], xs[column + 1], ys[line + 1])
        cut = db.DBox(square[0] - margin, square[1] - margin, square[2] + margin, square[3] + margin)
        clip = layout.cell(layout.clip(top.cell_index(), cut))
        # the latch-up rule looks for a tap within its reach of each transistor: the tap cells within that
        # reach of the square are placed in the cut whole
        reach = db.DBox(square[0] - args.tap_reach, square[1] - args.tap_reach,
                        square[2] + args.tap_reach, square[3] + args.tap_reach)
        taps = 0
        for cell_index, place, box in tap_places:
            if box.overlaps(reach) and not box.inside(cut):
                clip.insert(db.CellInstArray(cell_index, place))
                taps += 1
        clip.name = f"{args.level}_{name}"
        # flat, so that every marker is reported in the die's coordinates
        clip.flatten(True)
        clip.write(str(args.out / f"{name}.gds"))
        if taps == 0:
            print(f"note: {name}: no tap cell within {args.tap_reach:g} um of the square lies outside the cut")
        return (column, line), name, square

    jobs = [cut_out(column, line, args.margin, f"window_{column}_{line}") for column, line in targets + control]
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: run_deck(args, job[1], args.out / f"{job[1]}.gds"), jobs))

    # A window with a marker of a judged rule is cut again with twice the margin. A marker found again
    # there, of the same rule within 2 nm of the same box, stands; one that the second cut does not give
    # is a fault of the first cut's edge, and is listed as such.
    again = [job for job, (markers, error) in zip(jobs, results)
             if not error and any(touches(m, job[2]) and m[0] not in stock for m in markers)]
    second_jobs = [cut_out(*key, 2 * args.margin, f"{name}_again") for key, name, _ in again]
    with ThreadPoolExecutor(args.jobs) as pool:
        second = dict(zip([job[1][: -len("_again")] for job in second_jobs],
                          pool.map(lambda job: run_deck(args, job[1], args.out / f"{job[1]}.gds"), second_jobs)))
    same = lambda a, b: a[0] == b[0] and all(abs(x - y) <= 0.002 for x, y in zip(a[1:], b[1:]))

    rows, faults, judged_total, artifacts = [], [], 0, []
    for ((column, line), name, square), (markers, error) in zip(jobs, results):
        if error:
            faults.append(error)
            continue
        inside = [m for m in markers if touches(m, square)]
        judged = [m for m in inside if m[0] not in stock]
        if judged:
            markers_again, error_again = second[name]
            if error_again:
                faults.append(error_again)
                continue
            kept = [m for m in judged if any(same(m, n) for n in markers_again)]
            artifacts += [(name, m) for m in judged if m not in kept]
            inside = [m for m in inside if m not in judged or m in kept]
            judged = kept
        judged_total += len(judged)
        kind = "control" if (column, line) in control else "drawn" if (column, line) in drawn else "undrawn"
        rows.append((column, line, kind, len(inside) - len(judged), len(judged),
                     drawn.get((column, line), "-"), sorted({m[0] for m in judged}), len(markers) - len(inside)))
        for marker in judged[:5]:
            faults.append(f"{name}: {marker[0]} at {marker[1]:.3f} {marker[2]:.3f} {marker[3]:.3f} {marker[4]:.3f}")

    text = [f"{args.level}: the flow's deck on cut windows, layout {args.layout[:12]}, margin {args.margin:g} um",
            f"windows: {len(every)}; drawn by {len(entries)} recorded seeds: {len(drawn)}; checked here: "
            f"{len(targets)} {'given' if args.windows is not None else f'listed as never drawn in {args.undrawn_from}' if args.undrawn_from else 'never drawn'} and {len(control)} drawn as control",
            f"rules that sign-off's passing runs leave unjudged (stock): {', '.join(sorted(stock)) or 'none'}",
            "column  line  kind     stock  judged  sign-off stock  in margin  judged rules"]
    text += [f"{c:<7} {l:<5} {k:<8} {s:<6} {j:<7} {so!s:<15} {mg:<10} {' '.join(r) or '-'}"
             for c, l, k, s, j, so, r, mg in rows]
    text.append(f"checked: {len(rows)} of {len(jobs)} windows; judged markers: {judged_total}")
    text.append(f"cut again with a {2 * args.margin:g} um margin: {len(second_jobs)} windows; "
                f"markers of the first cut's edge, not found again: {len(artifacts)}")
    text += [f"edge of the cut, not found again: {name}: {m[0]} at {m[1]:.3f} {m[2]:.3f} {m[3]:.3f} {m[4]:.3f}"
             for name, m in artifacts]
    (args.out / "summary.txt").write_text("\n".join(text + faults) + "\n")
    print("\n".join(text))
    for fault in faults:
        print(f"FAIL drc clips: {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS drc clips: {len(targets)} windows, no marker in a judged rule")


if __name__ == "__main__":
    main()
