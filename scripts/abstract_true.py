"""Check that a block's LEF abstract covers all of the block's metal, past the outline too.

A parent's router sees the block only through its abstract: metal of the block that no obstruction or
pin shape of the abstract covers, on its own layer, is metal that the parent's wires may come too close
to. This reads the abstract's SIZE, its PIN PORT shapes and its OBS shapes, and the block's GDS (drawing
datatype 0 of M1 to M9, the kit's layer numbers), and for each layer subtracts the abstract's shapes
from the layout's metal. Anything left fails, with its count, the part of it that lies outside the
outline, and its first places. A layer of the abstract that the GDS lacks is not an error; an OBS or PORT
statement other than LAYER and RECT (with an optional MASK), or an abstract without SIZE, is.
"""

import argparse
import re
import sys

import klayout.db as db

# the kit's GDS layer of each routing layer
METAL = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}


def read_abstract(path, macro):
    """(width, height), {layer: [rects in um]} of the pins' ports and the obstructions of one macro."""
    lines = open(path).read().splitlines()
    start = next((i for i, l in enumerate(lines) if l.split()[:2] == ["MACRO", macro]), None)
    if start is None:
        sys.exit(f"{path}: no MACRO {macro}")
    size, shapes, layer, section = None, {}, None, None
    for number, line in enumerate(lines[start + 1:], start + 2):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[:2] == ["END", macro]:
            break
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] in ("PORT", "OBS"):
            section, layer = words[0], None
        elif words[0] == "END" and section is not None and len(words) == 1:
            section = None
        elif section is not None and words[0] == "LAYER":
            layer = words[1]
        elif section is not None and words[0] == "RECT":
            values = [w for w in words[1:] if w != ";"]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if layer is None or len(values) != 4:
                sys.exit(f"{path}:{number}: a RECT that can't be read: {line.strip()}")
            shapes.setdefault(layer, []).append(tuple(float(v) for v in values))
        elif section is not None:
            sys.exit(f"{path}:{number}: unexpected statement in {section}: {line.strip()}")
    if size is None:
        sys.exit(f"{path}: MACRO {macro} has no SIZE")
    return size, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True, help="the block's cell in the GDS and its MACRO in the LEF")
    parser.add_argument("--show", type=int, default=5)
    args = parser.parse_args()

    (width, height), shapes = read_abstract(args.lef, args.cell)
    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.cell):
        sys.exit(f"{args.gds}: no cell {args.cell}")
    top = layout.cell(args.cell)
    dbu = layout.dbu
    outline = db.Region(db.DBox(0, 0, width, height).to_itype(dbu))
    failed = False
    checked = 0
    for name, number in METAL.items():
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        metal = db.Region(top.begin_shapes_rec(index))
        metal.merge()
        if metal.is_empty():
            continue
        checked += 1
        cover = db.Region([db.DBox(*rect).to_itype(dbu) for rect in shapes.get(name, [])])
        cover.merge()
        left = metal - cover
        beyond = metal - outline
        outside = left - outline
        count, count_outside = left.count(), outside.count()
        failed = failed or count > 0
        print(f"{'FAIL' if count else 'PASS'} abstract {args.cell}: {name}: {count} pieces of metal uncovered"
              f", {count_outside} of them outside the outline; the layout's metal reaches "
              f"{beyond.count()} places outside the outline")
        for polygon in list(left.each())[:args.show]:
            print(f"  {name} uncovered at {polygon.bbox().to_dtype(dbu)}")
    if checked == 0:
        print(f"FAIL abstract {args.cell}: {args.gds} holds no metal of M1 to M9")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
