#!/usr/bin/env python3
"""deliberate test bug: plant in the cluster's GDS the gap that release 1.4's layout had at lane 6's edge.

The lane's via pad on M3 at (264.333, 123.913; 264.531, 123.947) um reaches 17 nm past the lane's outline.
An M3 piece 18 nm wide is drawn with its end 14 nm from the pad's long edge: a top wire whose end lies
above the pad is drawn down to there, as on release 1.4, and where no such wire is free to grow, a stub
is placed alone on a free stretch of the edge, as near its middle as can be. Either way the piece keeps 18 nm from every other M3
shape, so make drc-short-edges-kauai_feo must fail on exactly one M3.S.1 marker. The GDS is rewritten in
place: run it on a copy of the build only. Exits 1 if the pad is not where it was or no place is free.
"""

import sys

import klayout.db as db

PAD = db.DBox(264.333, 123.913, 264.531, 123.947)
GAP = 0.014
WIDTH = 0.018
SPACE = 0.018
STUB_LENGTH = 0.041
REACH = 0.3


def merged_m3(top, layer, box):
    region = db.Region(top.begin_shapes_rec_touching(layer, box)).merged()
    return [polygon.bbox() for polygon in region.each()]


def free(piece, shapes, allowed):
    keep_out = piece.enlarged(SPACE - 1, SPACE - 1)
    return all(shape in allowed or not shape.overlaps(keep_out) for shape in shapes)


def main():
    path = sys.argv[1]
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    m3 = layout.layer(30, 0)
    dbu = layout.dbu
    wanted = PAD.to_itype(dbu)
    near = merged_m3(top, m3, PAD.enlarged(0.05, REACH).to_itype(dbu))
    pad = next((shape for shape in near if shape == wanted), None)
    if pad is None:
        sys.exit(f"short_edge_gap.py: no lane pad at {PAD}; the layout has changed")
    end = pad.top + int(round(GAP / dbu))
    width = int(round(WIDTH / dbu))

    # a top wire of the least width whose end lies above the pad, drawn down
    for wire in sorted(near, key=lambda shape: shape.bottom):
        if not (pad.left <= wire.left and wire.right <= pad.right and wire.width() == width):
            continue
        if not (end < wire.bottom <= pad.top + int(round(REACH / dbu))):
            continue
        piece = db.Box(wire.left, end, wire.right, wire.bottom + 1)
        if free(piece, near, [pad, wire]):
            top.shapes(m3).insert(piece)
            layout.write(path)
            print(f"planted M3 {piece.to_dtype(dbu)} in {top.name}, drawing the wire {wire.to_dtype(dbu)} "
                  f"down to 14 nm from the lane's pad {pad.to_dtype(dbu)}")
            return

    # otherwise a stub alone on the pad's edge, as near its middle as is free. At the pad's ends the via
    # pads that make it up give markers of their own
    length = int(round(STUB_LENGTH / dbu))
    middle = (pad.left + pad.right - width) // 2
    for left in sorted(range(pad.left, pad.right - width + 1), key=lambda left: abs(left - middle)):
        piece = db.Box(left, end, left + width, end + length)
        if free(piece, near, [pad]):
            top.shapes(m3).insert(piece)
            layout.write(path)
            print(f"planted M3 {piece.to_dtype(dbu)} in {top.name}, a stub 14 nm from the lane's pad {pad.to_dtype(dbu)}")
            return
    sys.exit(f"short_edge_gap.py: no free place on the edge of the lane's pad {pad.to_dtype(dbu)}")


if __name__ == "__main__":
    main()
