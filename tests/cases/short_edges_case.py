#!/usr/bin/env python3
"""Write the failing case of make drc-short-edges-fails: a small GDS, top cell 'case'.

On each of M1, M2 and M3 (the kit's layers 19, 20 and 30) it draws two faults and their controls:
- a via pad 198 x 34 nm with an 18 nm wire whose end stops 14 nm above the pad's long edge, the shape
  found at the cluster's lane edge, and the same at 18 nm;
- two 18 nm wires on one track whose ends face each other 14 nm apart, and the same 18 nm apart.
A deck that measures every gap under 18 nm marks the two faults of each layer and neither control.
"""

import sys

import klayout.db as db

LAYERS = (19, 20, 30)


def shapes(x, gap):
    """The rectangles (um) of one group whose gaps are gap um, starting at x."""
    pad = (x, 0.0, x + 0.198, 0.034)
    wire = (x + 0.090, 0.034 + gap, x + 0.108, 1.0)
    lower = (x + 0.5, 0.0, x + 0.518, 0.5)
    upper = (x + 0.5, 0.5 + gap, x + 0.518, 1.0)
    return [pad, wire, lower, upper]


def main():
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("case")
    for number in LAYERS:
        layer = layout.layer(number, 0)
        for x, gap in ((0.0, 0.014), (2.0, 0.018)):
            for rect in shapes(x, gap):
                top.shapes(layer).insert(db.DBox(*rect))
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
