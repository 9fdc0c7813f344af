"""Join two abstracts of one block into the one the top is built on.

The abstract with obstructions merged and bloated (the writer's default) is
small, but its blocks reach over the pins at the pin edge, where the top's
router then leaves shorts. The abstract with obstructions as drawn is exact,
but holds every shape of the block (some 735,000 rectangles for the lane), and
the router's rule checker then spends minutes on each tile over the block.

The result keeps the merged obstructions everywhere except in a strip along
the pin edge, where it takes the drawn ones for the layers named. Nothing is
clipped to the block's outline: where the block's metal reaches past it (the
via stacks on the rails of its first and last rows do), the obstructions do
too, so that a parent keeps its spacing from that metal. Pins, size and header
come from the merged
abstract; the pins of both must agree. Any statement in an OBS section other
than LAYER and RECT is an error, so nothing is dropped unseen.

With --join-pin-wires, a drawn shape in the strip that touches a pin's shape on
the same layer, directly or through other such shapes, is the pin's own wire:
it is written into the pin's PORT, not as an obstruction. A parent's wire that
ends on the pin then meets metal of its own net, where an obstruction there
read as an end-of-line fault. A shape that would join two pins is an error.
"""

import argparse
import re
import sys

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


def split(path):
    """Return (lines before OBS, {layer: [rects]} in order, lines after OBS, pin lines)."""
    with open(path) as lef:
        lines = lef.read().splitlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.strip() == "OBS")
    except StopIteration:
        sys.exit(f"{path}: no OBS section")
    end = next((i for i in range(start + 1, len(lines)) if lines[i].strip() == "END"), None)
    if end is None:
        sys.exit(f"{path}: OBS section has no END")
    obs = {}
    layer = None
    for number, line in enumerate(lines[start + 1:end], start + 2):
        if not line.strip():
            continue
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            obs.setdefault(layer, [])
            continue
        match = RECT.match(line)
        if match and layer is not None:
            obs[layer].append(tuple(float(v) for v in match.groups()))
            continue
        sys.exit(f"{path}:{number}: unexpected statement in OBS: {line.strip()}")
    size = next((line for line in lines[:start] if line.strip().startswith("SIZE ")), None)
    if size is None:
        sys.exit(f"{path}: no SIZE")
    width, height = (float(v) for v in re.findall(r"[-\d.]+", size)[:2])
    pins = [line.strip() for line in lines[:start] if line.strip() and not line.startswith("#")]
    return lines[:start], obs, lines[end:], pins, (width, height)


def clip(rect, box):
    x0, y0, x1, y1 = rect
    bx0, by0, bx1, by1 = box
    x0, y0, x1, y1 = max(x0, bx0), max(y0, by0), min(x1, bx1), min(y1, by1)
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def pin_shapes(head):
    """{pin: [(layer, rect)]} from the PORT sections of the header lines."""
    pins, pin, layer = {}, None, None
    for line in head:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin, layer = words[1], None
            pins[pin] = []
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
            pin = None
        elif pin is not None and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin is not None and words[:1] == ["RECT"]:
            pins[pin].append((layer, tuple(float(v) for v in words[1:5])))
    return pins


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def join_pin_wires(pins, drawn_in_strip):
    """Move drawn shapes that touch a pin, on its layer, from the obstructions to the pin.

    Returns ({pin: [(layer, rect)]} of the shapes joined, {layer: [rects]} left as obstructions)."""
    joined = {}
    left = {layer: list(rects) for layer, rects in drawn_in_strip.items()}
    owner = {}
    for pin, shapes in pins.items():
        for layer, rect in shapes:
            frontier = [rect]
            while frontier:
                current = frontier.pop()
                remaining = []
                for other in left.get(layer, []):
                    if touches(current, other):
                        key = (layer, other)
                        if key in owner and owner[key] != pin:
                            sys.exit(f"a drawn shape on {layer} at {other} touches pins {owner[key]} and {pin}")
                        owner[key] = pin
                        joined.setdefault(pin, []).append((layer, other))
                        frontier.append(other)
                    else:
                        remaining.append(other)
                left[layer] = remaining
    # a shape joined to one pin must not touch another pin's shapes
    for pin, shapes in pins.items():
        for layer, rect in shapes:
            for other_pin, extra in joined.items():
                if other_pin != pin and any(l == layer and touches(rect, r) for l, r in extra):
                    sys.exit(f"pin {pin} touches a wire joined to {other_pin} on {layer}")
    return joined, left


def add_to_ports(head, joined):
    """Header lines with each joined shape written after the pin's shapes on its layer."""
    out, pin, layer = [], None, None
    pending = {}
    for line in head:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin, layer = words[1], None
            pending = {}
            for l, rect in joined.get(pin, []):
                pending.setdefault(l, []).append(rect)
        elif pin is not None and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin is not None and words[:1] == ["END"] and len(words) == 1 and layer is not None:
            for l, rects in pending.items():
                if l != layer:
                    out.append(f"      LAYER {l} ;")
                out += [f"        RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in rects]
                layer = l
            pending = {}
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
            if pending:
                sys.exit(f"pin {pin}: no PORT to join its wires to")
            pin = None
        out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--merged", required=True, help="abstract with merged, bloated obstructions")
    parser.add_argument("--drawn", required=True, help="abstract with obstructions as drawn")
    parser.add_argument("--edge", required=True, choices=["bottom", "top", "left", "right"],
                        help="the block's pin edge in its own coordinates")
    parser.add_argument("--strip", type=float, required=True, help="strip width in um")
    parser.add_argument("--layers", required=True, help="layers drawn exactly in the strip, comma-separated")
    parser.add_argument("--join-pin-wires", action="store_true",
                        help="write drawn shapes that touch a pin on its layer into the pin's PORT")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    head, merged, tail, pins, (width, height) = split(args.merged)
    _, drawn, _, drawn_pins, drawn_size = split(args.drawn)
    if drawn_size != (width, height):
        sys.exit(f"sizes differ: {drawn_size} and {(width, height)}")
    if [p for p in pins if not p.startswith("# ")] != [p for p in drawn_pins if not p.startswith("# ")]:
        sys.exit("the two abstracts' pins differ")

    # the strip and the rest part the plane across the pin edge alone, and reach past the outline
    far = 1.0e6
    everywhere = (-far, -far, far, far)
    s = args.strip
    inside = {"bottom": (-far, -far, far, s), "top": (-far, height - s, far, far),
              "left": (-far, -far, s, far), "right": (width - s, -far, far, far)}[args.edge]
    outside = {"bottom": (-far, s, far, far), "top": (-far, -far, far, height - s),
               "left": (s, -far, far, far), "right": (-far, -far, width - s, far)}[args.edge]
    exact = set(args.layers.split(","))
    missing = exact - set(drawn)
    if missing:
        sys.exit(f"layers not in the drawn abstract: {sorted(missing)}")

    result = {}
    for layer, rects in merged.items():
        area = outside if layer in exact else everywhere
        result[layer] = [r for r in (clip(rect, area) for rect in rects) if r]
    in_strip = {layer: [r for r in (clip(rect, inside) for rect in drawn[layer]) if r] for layer in exact}
    joined = {}
    if args.join_pin_wires:
        joined, in_strip = join_pin_wires(pin_shapes(head), in_strip)
        head = add_to_ports(head, joined)
    for layer in exact:
        result.setdefault(layer, [])
        result[layer] += in_strip[layer]

    with open(args.out, "w") as out:
        out.write(f"# generated by flow/common/abstract_merge.py from {args.merged.split('/')[-1]}"
                  f" and {args.drawn.split('/')[-1]}: drawn {','.join(sorted(exact))}"
                  f" within {s} um of the {args.edge} edge"
                  + (", the pins' own wires there joined to their pins" if args.join_pin_wires else "") + "\n")
        out.write("\n".join(head) + "\n  OBS\n")
        for layer, rects in result.items():
            if not rects:
                continue
            out.write(f"    LAYER {layer} ;\n")
            for x0, y0, x1, y1 in rects:
                out.write(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n")
        out.write("\n".join(tail) + "\n")
    total = sum(len(r) for r in result.values())
    print(f"abstract: {total} obstruction rectangles "
          f"({sum(len(r) for r in merged.values())} merged, {sum(len(r) for r in drawn.values())} drawn)"
          + (f", {sum(len(r) for r in joined.values())} drawn shapes joined to {len(joined)} pins"
             if args.join_pin_wires else ""))


if __name__ == "__main__":
    main()
