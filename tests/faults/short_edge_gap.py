#!/usr/bin/env python3
"""deliberate test bug: plant in the cluster's GDS the gap that release 1.4's layout had at lane 6's edge.

The lane's via pad on M3 at (264.333, 123.913; 264.531, 123.947) um reaches 17 nm past the lane's outline.
The top's M3 wire at x 264.492 to 264.510 is drawn down to y 123.961, so that its end stops 14 nm from the
pad's long edge. make drc-short-edges-kauai_feo must then fail on M3.S.1. The GDS is rewritten in place:
run it on a copy of the build only. Exits 1 if the pad or the wire is not where it was.
"""

import sys

import klayout.db as db

PAD = db.DBox(264.333, 123.913, 264.531, 123.947)
STUB = db.DBox(264.492, 123.961, 264.510, 124.002)


def main():
    path = sys.argv[1]
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    m3 = layout.layer(30, 0)
    pad, stub = PAD.to_itype(layout.dbu), STUB.to_itype(layout.dbu)
    found = []
    shapes = top.begin_shapes_rec_touching(m3, STUB.enlarged(0.02, 0.02))
    while not shapes.at_end():
        found.append(shapes.shape().bbox().transformed(shapes.trans()))
        shapes.next()
    if pad not in found:
        sys.exit(f"short_edge_gap.py: no lane pad at {PAD}; the layout has changed")
    if not any(b.left == stub.left and b.right == stub.right and b.bottom <= stub.top < b.top for b in found):
        sys.exit(f"short_edge_gap.py: no top wire ends at x {STUB.left} to {STUB.right} above {STUB.top}")
    top.shapes(m3).insert(STUB)
    layout.write(path)
    print(f"planted M3 {STUB} in {top.name}, 14 nm from the lane's pad {PAD}")


if __name__ == "__main__":
    main()
