#!/usr/bin/env python3
"""Write the failing case of make abstract-true-fails into a folder: block.gds, block.lef, block_full.lef.

The block is 2 x 2 um. Its M2 rail reaches 9 nm below the outline and its two M3 via pads 17 nm, as the
rails of the lane's first row do; an M4 wire inside and an M4 pin are covered by an obstruction and by the
pin's port. block.lef clips every shape to the outline, block_full.lef does not: the check must fail on
the first, on one M2 piece and two M3 pieces outside the outline, and pass the second.
"""

import sys
from pathlib import Path

import klayout.db as db

METAL = {"M2": 20, "M3": 30, "M4": 40}
SHAPES = [
    ("M2", (0.0, -0.009, 2.0, 0.009)),
    ("M3", (0.5, -0.017, 0.698, 0.017)),
    ("M3", (1.3, -0.017, 1.498, 0.017)),
    ("M4", (0.5, 0.5, 0.524, 1.5)),
]
PIN = ("M4", (0.0, 1.8, 0.024, 1.9))


def lef(clipped):
    def rect(r):
        x0, y0, x1, y1 = r
        if clipped:
            x0, y0, x1, y1 = max(x0, 0.0), max(y0, 0.0), min(x1, 2.0), min(y1, 2.0)
        return f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"
    lines = ["VERSION 5.8 ;", "MACRO block", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  SIZE 2 BY 2 ;",
             "  PIN a", "    DIRECTION INPUT ;", "    PORT", f"      LAYER {PIN[0]} ;", rect(PIN[1]),
             "    END", "  END a", "  OBS"]
    for layer in METAL:
        lines.append(f"    LAYER {layer} ;")
        lines += [rect(r) for l, r in SHAPES if l == layer]
    lines += ["  END", "END block", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("block")
    for layer, r in SHAPES + [PIN]:
        top.shapes(layout.layer(METAL[layer], 0)).insert(db.DBox(*r))
    layout.write(str(out / "block.gds"))
    (out / "block.lef").write_text(lef(clipped=True))
    (out / "block_full.lef").write_text(lef(clipped=False))


if __name__ == "__main__":
    main()
