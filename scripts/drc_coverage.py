"""Record which DRC windows a sign-off run drew, and the union over seeds of one layout.

Sign-off cuts the die into a grid of squares of about 10 um and runs the deck on a draw of them,
which --seed changes. Each window is written with every shape that touches the square widened by
0.6 um, whole. The square of a window is found again as the one whose widened box touches the most
of its shapes; the nearest tap cell, which is added to every window, may lie outside it.
"""

import argparse
import hashlib
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db
import numpy as np

WINDOW_UM, MARGIN_UM = 10.0, 0.6
SHAPES_PER_LAYER = 20000
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


def grid(gds, top):
    layout = db.Layout()
    layout.read(str(gds))
    box = layout.cell(top).dbbox()
    columns, lines = math.ceil(box.width() / WINDOW_UM), math.ceil(box.height() / WINDOW_UM)
    return np.linspace(box.left, box.right, columns + 1), np.linspace(box.bottom, box.top, lines + 1)


def shapes(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        found = [shape.dbbox() for shape in top.shapes(index).each()]
        step = max(1, len(found) // SHAPES_PER_LAYER)
        boxes += [(b.left, b.bottom, b.right, b.top) for b in found[::step]]
    return np.array(boxes, dtype=float).reshape(-1, 4)


def locate(boxes, xs, ys):
    """(column, line, share of shapes touching, runner-up share) of the best square."""
    if len(boxes) == 0:
        return None
    left, right = xs[:-1] - MARGIN_UM, xs[1:] + MARGIN_UM
    bottom, top = ys[:-1] - MARGIN_UM, ys[1:] + MARGIN_UM
    across = ((boxes[:, 0][None, :] <= right[:, None]) & (boxes[:, 2][None, :] >= left[:, None])).astype(np.float32)
    up = ((boxes[:, 1][None, :] <= top[:, None]) & (boxes[:, 3][None, :] >= bottom[:, None])).astype(np.float32)
    counts = across @ up.T
    order = np.argsort(counts, axis=None)[::-1]
    column, line = np.unravel_index(order[0], counts.shape)
    second = counts.flat[order[1]] if len(order) > 1 else 0
    return int(column), int(line), float(counts[column, line] / len(boxes)), float(second / len(boxes))


def markers(path):
    found = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5:
            sys.exit(f"{path}:{number}: marker not understood: {line[:80]}")
        found.append((words[0], *map(float, words[1:])))
    return found


def record(args):
    report_path = args.run / "report.json"
    if not report_path.exists():
        sys.exit(f"FAIL drc coverage: no report in {args.run}")
    report = json.loads(report_path.read_text())
    check = report.get("checks", {}).get("drc")
    if check is None:
        sys.exit(f"FAIL drc coverage: the run in {args.run} holds no drc check")
    gds_key = f"build/{args.level}/final/{args.level}.gds"
    layout_hash = report.get("inputs", {}).get(gds_key)
    if layout_hash is None:
        sys.exit(f"FAIL drc coverage: the report names no hash of {gds_key}")
    note = next((m for m in map(NOTE.search, check.get("notes", [])) if m), None)

    xs, ys = grid(args.gds, args.level)
    total = (len(xs) - 1) * (len(ys) - 1)
    if note and int(note.group(2)) != total:
        sys.exit(f"FAIL drc coverage: sign-off counts {note.group(2)} windows, the grid here {total}")
    files = sorted((args.run / "drc").glob("window*.gds"), key=lambda p: int(p.stem[6:]))
    drawn = int(note.group(1)) if note else total
    if len(files) != drawn:
        sys.exit(f"FAIL drc coverage: {len(files)} window files in {args.run}/drc, sign-off drew {drawn}")

    judged = {item["name"][5:] for item in check["items"] if item["name"].startswith("rule/") and item["status"] != "pass"}
    found = markers(args.run / "drc" / "violations.txt")
    windows, faults = [], []
    for path in files:
        place = locate(shapes(path), xs, ys)
        if place is None or place[2] < 0.95 or place[3] >= place[2]:
            faults.append(f"{path.name}: no single square holds its shapes ({place})")
            continue
        column, line, share, _ = place
        box = (xs[column], ys[line], xs[column + 1], ys[line + 1])
        inside = [m for m in found if m[1] <= box[2] and m[3] >= box[0] and m[2] <= box[3] and m[4] >= box[1]]
        windows.append({"file": path.name, "column": column, "line": line, "box": [round(v, 3) for v in box],
                        "share": round(share, 4), "stock_markers": sum(m[0] not in judged for m in inside),
                        "judged_markers": sum(m[0] in judged for m in inside),
                        "judged_rules": sorted({m[0] for m in inside if m[0] in judged})})
    squares = [(w["column"], w["line"]) for w in windows]
    if len(set(squares)) != len(squares):
        faults.append("two windows were placed on one square")

    entry = {"level": args.level, "seed": args.seed, "commit": args.commit, "layout": layout_hash,
             "run": str(args.run), "status": check["status"], "seconds": check.get("seconds"),
             "columns": len(xs) - 1, "lines": len(ys) - 1, "total": total,
             "grid": [[round(x, 3) for x in xs], [round(y, 3) for y in ys]], "judged_rules": sorted(judged),
             "stock_markers": check.get("figures", {}).get("drc_stock_markers", {}).get("value"),
             "windows": windows, "faults": faults}
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / f"seed{args.seed}.json").write_text(json.dumps(entry, indent=1) + "\n")
    for fault in faults:
        print(f"FAIL drc coverage seed {args.seed}: {fault}")
    print(f"drc coverage seed {args.seed}: {len(windows)} of {total} windows located, drc {check['status']}, "
          f"{sum(w['judged_markers'] for w in windows)} judged markers")
    return 1 if faults else 0


def spans(numbers):
    numbers, runs = sorted(numbers), []
    for number in numbers:
        if runs and number == runs[-1][1] + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return ", ".join(f"{a}" if a == b else f"{a}-{b}" for a, b in runs)


COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;")


def block_boxes(def_path, lefs, masters):
    """Boxes in um of the placed instances whose master matches one of the patterns, from the DEF and LEFs."""
    sizes, macro = {}, None
    for lef in lefs:
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for line in text.splitlines():
        match = COMPONENT.match(line)
        if match and any(re.fullmatch(p, match.group(2)) for p in masters):
            if match.group(2) not in sizes:
                sys.exit(f"no SIZE for {match.group(2)} in the LEFs given")
            if match.group(5) not in ("N", "S", "FN", "FS"):
                sys.exit(f"{match.group(1)}: orientation {match.group(5)} not handled")
            width, height = sizes[match.group(2)]
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            boxes.append((x, y, x + width, y + height))
    if not boxes:
        sys.exit(f"no instance of {', '.join(masters)} in {def_path}")
    return boxes


def regions(level, boxes, xs, ys):
    """{(column, line): region} by the centre of each window's square."""
    inside = lambda x, y: any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes)
    rows_low, rows_high = min(b[3] for b in boxes if b[1] <= ys[0] + 1), max(b[1] for b in boxes)
    found = {}
    for column in range(len(xs) - 1):
        for line in range(len(ys) - 1):
            x, y = (xs[column] + xs[column + 1]) / 2, (ys[line] + ys[line + 1]) / 2
            if level == "feo_lane":
                found[(column, line)] = "over the SRAM macros" if inside(x, y) else "logic"
            elif inside(x, y):
                found[(column, line)] = "over the lanes"
            elif y < rows_low or y > rows_high:
                found[(column, line)] = "channels between lanes"
            elif column == 0:
                found[(column, line)] = "spine, west-end pins"
            else:
                found[(column, line)] = "spine"
    return found


def earlier_listing(path, level, layout, columns, lines):
    """The seeds, layout and never-drawn windows of the first listing of the level (of the layout whose hash
    starts with LAYOUT, if given) in a file, as summary prints it."""
    text = path.read_text().splitlines()
    start = next((i for i, t in enumerate(text) if t.strip().startswith(f"{level}: layout {layout or ''}")), None)
    if start is None:
        sys.exit(f"{path} holds no coverage listing of {level}{' on layout ' + layout if layout else ''}")
    header = re.match(r"\S+: layout (\w+), (\d+) x (\d+) windows", text[start].strip())
    if not header or (int(header.group(2)), int(header.group(3))) != (columns, lines):
        sys.exit(f"{path}: the listing's grid is not {columns} x {lines}")
    seeds, missing, covered = set(), set(), None
    for t in text[start + 2:]:
        t = t.strip()
        row = re.match(r"(\d+)\s+\d+\s+\d+\s+\d+\s+pass\s", t)
        gap = re.match(r"not drawn, line (\d+) \(.*\): columns (.*)$", t)
        if row:
            seeds.add(int(row.group(1)))
        elif t.startswith("covered:"):
            covered = int(t.split()[1])
        elif gap:
            for part in gap.group(2).split(", "):
                low, _, high = part.partition("-")
                missing |= {(c, int(gap.group(1))) for c in range(int(low), int(high or low) + 1)}
        elif t.startswith("region "):
            continue
        else:
            break
    if not seeds or covered is None or covered + len(missing) != columns * lines:
        sys.exit(f"{path}: the listing of {level} does not read as seeds, a count covered and the windows not drawn")
    return seeds, header.group(1), missing


def summary(args):
    layout_hash = hashlib.sha256(args.gds.read_bytes()).hexdigest()
    entries = [json.loads(p.read_text()) for p in sorted(args.out.glob("seed*.json"))]
    current = sorted((e for e in entries if e["layout"] == layout_hash), key=lambda e: e["seed"])
    stale = [e["seed"] for e in entries if e["layout"] != layout_hash]
    if not current:
        print(f"FAIL drc coverage: no seed recorded on the current layout of {args.level}")
        return 1
    columns, lines, total = current[0]["columns"], current[0]["lines"], current[0]["total"]
    ys = current[0]["grid"][1]
    covered, failed, rows = set(), [], []
    for entry in current:
        squares = {(w["column"], w["line"]) for w in entry["windows"]}
        new = squares - covered
        covered |= squares
        judged = sum(w["judged_markers"] for w in entry["windows"])
        rows.append((entry["seed"], len(squares), len(new), len(covered), entry["status"], judged,
                     entry["stock_markers"], entry["seconds"], entry["commit"]))
        if entry["status"] != "pass" or entry["faults"] or judged:
            failed.append(entry["seed"])
    missing = sorted(set(np.ndindex(columns, lines)) - covered)
    text = [f"{args.level}: layout {layout_hash[:12]}, {columns} x {lines} windows of about {WINDOW_UM:g} um",
            "seed  drawn  new  union  drc   judged  stock   seconds  commit"]
    text += [f"{s:<5} {d:<6} {n:<4} {u:<6} {st:<5} {j:<7} {k!s:<7} {sec!s:<8} {c}" for s, d, n, u, st, j, k, sec, c in rows]
    text.append(f"covered: {len(covered)} of {total} windows ({100 * len(covered) / total:.1f}%)")
    for line in range(lines):
        gaps = [column for column, at in missing if at == line]
        if gaps:
            text.append(f"not drawn, line {line} (y {max(ys[line], 0):.1f} to {ys[line + 1]:.1f} um): columns {spans(gaps)}")
    if args.def_file:
        xs = current[0]["grid"][0]
        masters = ["feo_lane"] if args.level == "kauai_feo" else ["fake.*"]
        where = regions(args.level, block_boxes(args.def_file, args.lef or [], masters), xs, ys)
        draws = {}
        for entry in current:
            for w in entry["windows"]:
                draws[where[(w["column"], w["line"])]] = draws.get(where[(w["column"], w["line"])], 0) + 1
        for region in sorted(set(where.values())):
            squares = [key for key, name in where.items() if name == region]
            done = sum(key in covered for key in squares)
            text.append(f"region {region}: {done} of {len(squares)} windows covered ({100 * done / len(squares):.1f}%), "
                        f"{draws.get(region, 0)} draws")
    if args.earlier:
        seeds, hash_before, before = earlier_listing(args.earlier, args.level, args.earlier_layout, columns, lines)
        again = [e["seed"] for e in current if e["seed"] in seeds
                 and {(w["column"], w["line"]) for w in e["windows"]} & before]
        if again:
            print(f"FAIL drc coverage: seeds {', '.join(map(str, again))} drew windows that the same seeds did not draw "
                  f"on the build listed in {args.earlier}, so it is not the same layout")
            return 1
        union = covered | (set(np.ndindex(columns, lines)) - before)
        text.append(f"with the earlier build of the same layout listed in {args.earlier} (layout {hash_before}, "
                    f"seeds {spans(sorted(seeds))}): {total - len(before)} windows drawn there")
        text.append(f"covered on either build: {len(union)} of {total} windows ({100 * len(union) / total:.1f}%)")
        neither = sorted(set(np.ndindex(columns, lines)) - union)
        for line in range(lines):
            gaps = [column for column, at in neither if at == line]
            if gaps:
                text.append(f"not drawn on either, line {line} (y {max(ys[line], 0):.1f} to {ys[line + 1]:.1f} um): "
                            f"columns {spans(gaps)}")
        if args.def_file:
            for region in sorted(set(where.values())):
                squares = [key for key, name in where.items() if name == region]
                done = sum(key in union for key in squares)
                text.append(f"region {region}, either build: {done} of {len(squares)} windows covered "
                            f"({100 * done / len(squares):.1f}%)")
    if stale:
        text.append(f"seeds of another layout, left out: {', '.join(map(str, sorted(stale)))}")
    (args.out / "coverage.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    for seed in failed:
        print(f"FAIL drc coverage: seed {seed} found judged markers or could not be placed")
    if failed:
        return 1
    return 0 if len(covered) < total or not args.until_complete else 3


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("record")
    one.add_argument("--seed", type=int, required=True)
    one.add_argument("--run", type=Path, required=True)
    one.add_argument("--commit", required=True)
    every = commands.add_parser("summary")
    every.add_argument("--until-complete", action="store_true", help="exit 3 once every window is covered")
    every.add_argument("--def", dest="def_file", help="the layout's DEF, for the coverage by region")
    every.add_argument("--lef", nargs="*", help="LEFs with the sizes of the lanes or macros in the DEF")
    every.add_argument("--earlier", type=Path,
                       help="a file whose first listing of the level gives the seeds and the windows never drawn on an "
                            "earlier build of the same layout, to count the windows drawn on either")
    every.add_argument("--earlier-layout", help="the start of the earlier layout's hash, to pick its listing in the file")
    for command in (one, every):
        command.add_argument("--level", required=True)
        command.add_argument("--gds", type=Path, required=True)
        command.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    sys.exit(record(args) if args.command == "record" else summary(args))


if __name__ == "__main__":
    main()
