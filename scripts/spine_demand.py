#!/usr/bin/env python3
import argparse
import bisect
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

LANE_MASTER = "feo_lane"
WEST_UNITS = ("u_ingress", "u_ahb", "u_bridge", "u_regs")
CROSSBAR = "u_xbar"
EGRESS = "u_egress"
TRUNK_PREFIX = "trunk"
KEEPOUT = 1.0
CORE_SHARE = 0.90
SETTINGS = Path(__file__).resolve().parents[1] / "flow" / "kauai_feo" / "settings.tcl"

LEF_BLOCKS = {"LAYER", "MACRO", "PIN", "OBS", "PORT", "SITE", "VIA", "VIARULE", "UNITS",
              "PROPERTYDEFINITIONS", "NONDEFAULTRULE", "BEGINEXT", "END"}
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
                "PINPROPERTIES", "BLOCKAGES", "FILLS", "SLOTS", "SPECIALNETS", "NETS", "SCANCHAINS",
                "GROUPS", "STYLES"}
COUNTED_SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
ROUTE_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ITEM = re.compile(r"-\s+(\S+)\s+(\S+)(.*)")


def fail(message):
    sys.exit(f"FAIL spine_demand: {message}")


def bounds(words):
    values = [word for word in words[1:] if word not in ("(", ")")]
    if values and values[0] == "MASK":
        values = values[2:]
    numbers = [float(value) for value in values]
    return min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])


def read_lef(path, library):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    text = re.sub(r'"[^"]*"|#[^\n]*', lambda match: '""' if match.group(0)[0] == '"' else "", text)
    stack = []
    pending = []
    shape_layer = None
    for line in text.splitlines():
        pending += re.findall(r";|[^\s;]+", line)
        if not pending or (pending[-1] != ";" and pending[0] not in LEF_BLOCKS):
            continue
        statements = []
        words = []
        for word in pending:
            if word == ";":
                statements.append((words, True))
                words = []
            else:
                words.append(word)
        if words:
            statements.append((words, False))
        pending = []

        for words, closed in statements:
            if not words:
                continue
            key = words[0]
            if not closed:
                if key == "END":
                    if stack:
                        stack.pop()
                    continue
                name = words[1] if len(words) > 1 else None
                stack.append((key, name))
                shape_layer = None
                if key == "MACRO" and len(stack) == 1:
                    library["macros"][name] = {"size": None, "pins": {}, "file": path}
                elif key == "PIN" and stack[0][0] == "MACRO":
                    library["macros"][stack[0][1]]["pins"][name] = {"use": "SIGNAL", "shapes": []}
                elif key == "LAYER" and len(stack) == 1:
                    library["layers"].setdefault(name, {})
                elif key == "VIA" and len(stack) == 1:
                    library["vias"][name] = []
                continue

            kinds = [kind for kind, _ in stack]
            if kinds == ["LAYER"]:
                layer = library["layers"][stack[0][1]]
                if key in ("TYPE", "DIRECTION"):
                    layer[key.lower()] = words[1]
                elif key in ("WIDTH", "OFFSET"):
                    layer[key.lower()] = float(words[1])
                elif key == "PITCH":
                    layer["pitch"] = [float(value) for value in words[1:]]
                elif key == "SPACING" and len(words) == 2:
                    layer.setdefault("spacing", float(words[1]))
            elif kinds == ["SITE"] and key == "SIZE":
                library["sites"][stack[0][1]] = (float(words[1]), float(words[3]))
            elif kinds[:1] == ["MACRO"]:
                macro = library["macros"][stack[0][1]]
                if len(kinds) == 1 and key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif kinds[1:] == ["PIN"] and key == "USE":
                    macro["pins"][stack[1][1]]["use"] = words[1]
                elif kinds[1:] == ["PIN", "PORT"]:
                    if key == "LAYER":
                        shape_layer = words[1]
                    elif key in ("RECT", "POLYGON"):
                        macro["pins"][stack[1][1]]["shapes"].append((shape_layer, *bounds(words)))
            elif kinds == ["VIA"]:
                if key == "LAYER":
                    shape_layer = words[1]
                elif key in ("RECT", "POLYGON"):
                    library["vias"][stack[0][1]].append((shape_layer, *bounds(words)))
    if stack:
        fail(f"{path}: ends inside {stack[-1][0]} {stack[-1][1]}")


def read_route(words, index, special, via_layers, wires, vias, patches):
    while True:
        layer = words[index]
        index += 1
        width = 0
        if special:
            width = int(words[index])
            index += 1
        taper = False
        while True:
            word = words[index]
            if word == "TAPER":
                taper = True
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            else:
                break

        last = None
        while True:
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                x = last[0] if words[index + 1] == "*" else int(words[index + 1])
                y = last[1] if words[index + 2] == "*" else int(words[index + 2])
                if last is not None and (x, y) != last:
                    wires.append((layer, last[0], last[1], x, y, taper, width))
                last = (x, y)
                index = close + 1
            elif word == "RECT":
                offsets = [int(value) for value in words[index + 2:index + 6]]
                patches.append((layer, last[0] + offsets[0], last[1] + offsets[1],
                                last[0] + offsets[2], last[1] + offsets[3]))
                index += 7
            elif word == "VIRTUAL":
                last = (int(words[index + 2]), int(words[index + 3]))
                index += 5
            elif word == "MASK":
                index += 2
            elif word in ("NEW", "+", ";"):
                break
            else:
                if last is None:
                    fail(f"via {word} without a point")
                index += 1
                places = [last]
                if words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    if words[index] != "N":
                        fail(f"via {word} placed {words[index]}, only N is read")
                    index += 1
                if words[index] == "DO":
                    columns, rows = int(words[index + 1]), int(words[index + 3])
                    step_x, step_y = int(words[index + 5]), int(words[index + 6])
                    places = [(last[0] + i * step_x, last[1] + j * step_y) for i in range(columns) for j in range(rows)]
                    index += 7
                vias.extend((word, x, y) for x, y in places)
                if words[index] == "(":
                    others = [name for name in via_layers.get(word, ()) if name != layer]
                    if len(others) != 1:
                        fail(f"route goes on through via {word}, whose layers are not known")
                    layer = others[0]
        if words[index] != "NEW":
            return index
        index += 1


def place_rect(rect, origin, orient, size):
    xl, yl, xh, yh = rect
    width, height = size
    if orient == "N":
        box = (xl, yl, xh, yh)
    elif orient == "S":
        box = (width - xh, height - yh, width - xl, height - yl)
    elif orient == "FN":
        box = (width - xh, yl, width - xl, yh)
    elif orient == "FS":
        box = (xl, height - yh, xh, height - yl)
    else:
        fail(f"orientation {orient} is not read")
    return origin[0] + box[0], origin[1] + box[1], origin[0] + box[2], origin[1] + box[3]


def covered_tracks(tracks, rects, band, span, clearance, reach):
    blocked = defaultdict(list)
    for across_low, along_low, across_high, along_high in rects:
        low = max(along_low - reach, span[0])
        high = min(along_high + reach, span[1])
        if high <= low:
            continue
        first = bisect.bisect_right(tracks, across_low - clearance)
        last = bisect.bisect_left(tracks, across_high + clearance)
        for index in range(first, last):
            if band[0] <= tracks[index] < band[1]:
                blocked[index].append((low, high))
    total = 0.0
    for intervals in blocked.values():
        intervals.sort()
        start, end = intervals[0]
        for low, high in intervals[1:]:
            if low > end:
                total += end - start
                start, end = low, high
            else:
                end = max(end, high)
        total += end - start
    return total / (span[1] - span[0])


def in_unit(name, unit):
    return name.startswith(unit + ".") or name.startswith(unit + "/")


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) for cell, width in zip(header, widths))]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)) for row in rows]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Routing demand and capacity across the spine of kauai_feo")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--heights", nargs="+", type=float, required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--settings", type=Path, default=SETTINGS)
    args = parser.parse_args()
    if min(args.heights) <= 2 * KEEPOUT:
        fail(f"spine heights must exceed the two keep-outs, {2 * KEEPOUT:.3f} um")

    # router adjustment per layer
    try:
        settings = args.settings.read_text()
    except OSError as error:
        fail(f"{args.settings}: {error.strerror}")
    match = re.search(r"^set route_adjustments \{([^}]*)\}", settings, re.MULTILINE)
    if not match:
        fail(f"{args.settings}: no route_adjustments")
    pairs = match.group(1).split()
    adjustment = {pairs[i]: float(pairs[i + 1]) for i in range(0, len(pairs), 2)}

    # libraries
    library = {"layers": {}, "macros": {}, "sites": {}, "vias": {}}
    for path in args.lef:
        read_lef(path, library)
    layers = library["layers"]
    macros = library["macros"]
    if LANE_MASTER not in macros:
        fail(f"no LEF gives the macro {LANE_MASTER}")
    routing = [name for name in adjustment if layers.get(name, {}).get("type") == "ROUTING"]
    if len(routing) != len(adjustment):
        fail(f"layers {', '.join(sorted(set(adjustment) - set(routing)))} are not routing layers of the tech LEF")
    missing = [name for name in routing if not {"direction", "width", "spacing"} <= set(layers[name])]
    if missing:
        fail(f"the tech LEF lacks direction, width or spacing of {', '.join(missing)}")
    horizontal = [name for name in routing if layers[name]["direction"] == "HORIZONTAL"]
    vertical = [name for name in routing if layers[name]["direction"] == "VERTICAL"]
    if not horizontal or not vertical:
        fail("the top's routing layers are not split into horizontal and vertical ones")
    # the top reaches over the lanes on its highest layer alone, so that layer is counted at the cuts too
    cut_layers = horizontal + ([routing[-1]] if routing[-1] not in horizontal else [])
    via_layers = {name: {layer for layer, *_ in shapes if layer in layers and layers[layer].get("type") == "ROUTING"}
                  for name, shapes in library["vias"].items()}
    signal_pins = {name: sum(1 for pin in macro["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
                   for name, macro in macros.items()}

    # routed DEF
    dbu = None
    die = None
    rows = []
    tracks = defaultdict(set)
    declared = {}
    counted = Counter()
    ended = set()
    section = None
    item = []
    components = {}
    lanes = {}
    unknown_masters = Counter()
    unplaced = []
    ports = {}
    via_shapes = {}
    rules = {}
    special_wires = []
    special_vias = []
    nets = []
    net_wires = defaultdict(list)
    patch_count = 0
    with open(args.def_path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "UNITS":
                    dbu = int(words[3])
                elif key == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif key == "ROW":
                    rows.append((words[2], int(words[3]), int(words[4])))
                elif key == "TRACKS":
                    start, count, step = int(words[2]), int(words[4]), int(words[6])
                    for layer in words[words.index("LAYER") + 1:words.index(";")]:
                        tracks[(layer, words[1])].update(range(start, start + count * step, step))
                elif key in DEF_SECTIONS:
                    section = key
                    declared[key] = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                    item = []
                continue

            text = line.strip()
            if text == f"END {section}":
                if item:
                    fail(f"DEF {section}: the last item is not closed by ;")
                ended.add(section)
                section = None
                continue
            if section not in COUNTED_SECTIONS or not text:
                continue
            item.append(text)
            if not text.endswith(";"):
                continue
            text = " ".join(item)
            item = []
            counted[section] += 1

            if section == "COMPONENTS":
                match = ITEM.match(text)
                if not match:
                    fail(f"DEF COMPONENTS: not understood: {text[:120]}")
                name, master, rest = match.groups()
                if master not in macros:
                    unknown_masters[master] += 1
                    continue
                if master != LANE_MASTER and not signal_pins[master]:
                    continue
                placement = PLACEMENT.search(rest)
                if not placement:
                    unplaced.append(name)
                    continue
                record = (master, int(placement.group(1)), int(placement.group(2)), placement.group(3))
                if master == LANE_MASTER:
                    lanes[name] = record
                else:
                    components[name] = record
                continue

            words = text.split()
            if section == "PINS":
                if "+" in words and "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                    continue
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                        ports[words[1]] = (int(words[index + 2]), int(words[index + 3]))
                        break
                else:
                    fail(f"DEF PINS: {words[1]} has no placement")
            elif section == "VIAS":
                fields = defaultdict(list)
                key = None
                for word in words[2:-1]:
                    if word == "+":
                        key = None
                    elif key is None:
                        key = word
                        if key in ("RECT", "POLYGON"):
                            fields[key].append([])
                    elif key in ("RECT", "POLYGON"):
                        fields[key][-1].append(word)
                    else:
                        fields[key].append(word)
                shapes = [(shape[0], *(int(value) for value in bounds(shape))) for shape in fields["RECT"] + fields["POLYGON"]]
                if "VIARULE" in fields:
                    cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
                    bottom, _, top = fields["LAYERS"]
                    space_x, space_y = (int(value) for value in fields["CUTSPACING"])
                    bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
                    count_y, count_x = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
                    origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
                    offsets = [int(value) for value in fields.get("OFFSET", ["0"] * 4)]
                    half_x = (count_x * cut_x + (count_x - 1) * space_x) / 2
                    half_y = (count_y * cut_y + (count_y - 1) * space_y) / 2
                    for layer, enclosure_x, enclosure_y, shift_x, shift_y in (
                            (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                            (top, top_x, top_y, offsets[2], offsets[3])):
                        centre_x, centre_y = origin_x + shift_x, origin_y + shift_y
                        shapes.append((layer, centre_x - half_x - enclosure_x, centre_y - half_y - enclosure_y,
                                       centre_x + half_x + enclosure_x, centre_y + half_y + enclosure_y))
                if not shapes:
                    fail(f"DEF VIAS: {words[1]} has no shapes")
                via_shapes[words[1]] = shapes
                via_layers[words[1]] = {layer for layer, *_ in shapes if layers.get(layer, {}).get("type") == "ROUTING"}
            elif section == "NONDEFAULTRULES":
                rule = {}
                for index, word in enumerate(words):
                    if word == "LAYER" and words[index - 1] == "+":
                        widths = {"WIDTH": None, "SPACING": None}
                        position = index + 2
                        while words[position] not in ("+", ";"):
                            if words[position] in widths:
                                widths[words[position]] = int(words[position + 1])
                            position += 1
                        rule[words[index + 1]] = widths
                rules[words[1]] = rule
            elif section in ("SPECIALNETS", "NETS"):
                special = section == "SPECIALNETS"
                name = words[1]
                use = "SIGNAL"
                rule = None
                connections = []
                wires = special_wires if special else []
                vias = special_vias if special else []
                patches = []
                index = 2
                while words[index] != ";":
                    if words[index] == "(":
                        close = words.index(")", index)
                        connections.append((words[index + 1], words[index + 2]))
                        index = close + 1
                    elif words[index] == "+":
                        key = words[index + 1]
                        if key in ROUTE_KEYS:
                            index = read_route(words, index + 2, special, via_layers, wires, vias, patches)
                        elif key == "SHIELD":
                            index = read_route(words, index + 3, special, via_layers, wires, vias, patches)
                        elif key in ("USE", "NONDEFAULTRULE"):
                            if key == "USE":
                                use = words[index + 2]
                            else:
                                rule = words[index + 2]
                            index += 3
                        else:
                            index += 2
                            while words[index] not in ("+", ";"):
                                index += 1
                    else:
                        fail(f"DEF {section} {name}: not understood at {' '.join(words[index:index + 6])}")
                patch_count += len(patches)
                if not special:
                    nets.append((name, use, rule, connections))
                    net_wires[len(nets) - 1] = wires
    if section is not None:
        fail(f"DEF ends inside {section}")

    # completeness of the DEF
    if dbu is None or die is None:
        fail("DEF has no UNITS or DIEAREA")
    for key in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if key not in ended:
            fail(f"DEF has no {key} section")
    for key in COUNTED_SECTIONS:
        if key in ended and declared[key] is not None and declared[key] != counted[key]:
            fail(f"DEF {key} declares {declared[key]} items and holds {counted[key]}")
    if unknown_masters:
        fail(f"no LEF gives the masters {', '.join(sorted(unknown_masters)[:5])} ({sum(unknown_masters.values())} instances)")
    if unplaced:
        fail(f"{len(unplaced)} cells with signal pins are not placed, {unplaced[0]} first")
    if not rows:
        fail("DEF has no ROW")
    if not lanes:
        fail(f"no component of master {LANE_MASTER} in the DEF")
    if not special_wires:
        fail("DEF SPECIALNETS holds no wires")
    if not any(net_wires.values()):
        fail("DEF NETS holds no routed wires")

    def um(value):
        return value / dbu

    # lanes and spine
    lane_size = tuple(round(value * dbu) for value in macros[LANE_MASTER]["size"])
    lane_boxes = {name: place_rect((0, 0) + lane_size, (x, y), orient, lane_size)
                  for name, (_, x, y, orient) in lanes.items()}
    lane_rows = sorted({(box[1], box[3]) for box in lane_boxes.values()})
    if len(lane_rows) != 2:
        fail(f"lanes stand in {len(lane_rows)} rows, not two")
    spine = (lane_rows[0][1], lane_rows[1][0])
    if spine[1] <= spine[0]:
        fail("the lane rows overlap, no spine between them")
    spine_height = um(spine[1] - spine[0])
    column_edges = sorted({box[0] for box in lane_boxes.values()})
    lane_column = {name: column_edges.index(box[0]) for name, box in lane_boxes.items()}
    lane_edge = {name: spine[0] if box[3] == spine[0] else spine[1] for name, box in lane_boxes.items()}

    lane_pins = {}
    lane_pin_layer = {}
    lane_span = {}
    for name, (_, x, y, orient) in lanes.items():
        lane_pins[name] = {}
        for pin, data in macros[LANE_MASTER]["pins"].items():
            if data["use"] in ("POWER", "GROUND"):
                continue
            if not data["shapes"]:
                fail(f"{LANE_MASTER} pin {pin} has no shape")
            layer, *rect = data["shapes"][0]
            box = place_rect([round(value * dbu) for value in rect], (x, y), orient, lane_size)
            if not box[1] <= lane_edge[name] <= box[3]:
                fail(f"{name} pin {pin} is not on the lane edge at the spine (y {um(lane_edge[name]):.3f} um)")
            lane_pins[name][pin] = (box[0] + box[2]) / 2
            lane_pin_layer[pin] = layer
        if not lane_pins[name]:
            fail(f"{LANE_MASTER} has no signal pins")
        lane_span[name] = (min(lane_pins[name].values()), max(lane_pins[name].values()))
    columns = sorted(set(lane_column.values()))
    column_span = {column: (min(lane_span[name][0] for name in lanes if lane_column[name] == column),
                            max(lane_span[name][1] for name in lanes if lane_column[name] == column))
                   for column in columns}

    # cell boxes
    cell_boxes = {}
    for name, (master, x, y, orient) in components.items():
        size = tuple(round(value * dbu) for value in macros[master]["size"])
        cell_boxes[name] = place_rect((0, 0) + size, (x, y), orient, size)
    west_cells = [box for name, box in cell_boxes.items() if any(in_unit(name, unit) for unit in WEST_UNITS)]
    crossbar_cells = [box for name, box in cell_boxes.items() if in_unit(name, CROSSBAR)]
    if not west_cells:
        fail(f"no cell of {', '.join(WEST_UNITS)} found")
    if not crossbar_cells:
        fail(f"no {CROSSBAR} cell found")
    west_box = (min(b[0] for b in west_cells), min(b[1] for b in west_cells),
                max(b[2] for b in west_cells), max(b[3] for b in west_cells))
    crossbar_box = (min(b[0] for b in crossbar_cells), min(b[1] for b in crossbar_cells),
                    max(b[2] for b in crossbar_cells), max(b[3] for b in crossbar_cells))

    # crossbar core box: trimmed alike on all four sides until 90% of the cells stay inside
    centres = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in crossbar_cells]
    xs = sorted(c[0] for c in centres)
    ys = sorted(c[1] for c in centres)
    core_box = crossbar_box
    core_share = 1.0
    for step in range(1, 200):
        trim = step * 0.0005
        low, high = int(trim * len(xs)), len(xs) - 1 - int(trim * len(xs))
        box = (xs[low], ys[low], xs[high], ys[high])
        share = sum(1 for x, y in centres if box[0] <= x <= box[2] and box[1] <= y <= box[3]) / len(centres)
        if share < CORE_SHARE:
            break
        core_box, core_share = box, share

    # cuts
    cuts = [(west_box[2], "west units, east edge")]
    for column in columns:
        cuts.append((column_span[column][0], f"column {column} pins, west end"))
        cuts.append((column_span[column][1], f"column {column} pins, east end"))
    cuts += [(crossbar_box[0], f"{CROSSBAR}, west edge"), (crossbar_box[2], f"{CROSSBAR}, east edge"),
             (core_box[0], f"{CROSSBAR} 90% box, west edge"), (core_box[2], f"{CROSSBAR} 90% box, east edge"),
             ((die[0] + die[2]) / 2, "die centre")]
    cuts.sort()

    # net classes and pin extents
    trunk_rules = Counter(rule for name, _, rule, _ in nets if name.startswith(TRUNK_PREFIX) and rule)
    if not trunk_rules:
        fail(f"no net named {TRUNK_PREFIX}* carries a nondefault rule")
    trunk_rule = trunk_rules.most_common(1)[0][0]
    if trunk_rule not in rules:
        fail(f"the trunk's rule {trunk_rule} is not in DEF NONDEFAULTRULES")
    net_class = []
    net_extent = []
    net_flags = []
    connected_lane_pins = set()
    for name, use, rule, connections in nets:
        if rule == trunk_rule:
            net_class.append("trunk")
        elif use == "CLOCK":
            net_class.append("clock")
        elif use in ("POWER", "GROUND"):
            net_class.append("power")
        else:
            net_class.append("signal")
        positions = []
        flags = set()
        for component, pin in connections:
            if component == "PIN":
                if pin not in ports:
                    fail(f"net {name}: port {pin} is not in DEF PINS")
                positions.append(ports[pin][0])
            elif component in lanes:
                if pin not in lane_pins[component]:
                    fail(f"net {name}: {component} has no signal pin {pin}")
                positions.append(lane_pins[component][pin])
                connected_lane_pins.add((component, pin))
                flags.add("lane")
            elif component in cell_boxes:
                box = cell_boxes[component]
                positions.append((box[0] + box[2]) / 2)
                if in_unit(component, CROSSBAR):
                    flags.add("xbar")
                elif in_unit(component, EGRESS):
                    flags.add("egress")
            else:
                fail(f"net {name}: component {component} is not a placed cell with signal pins")
        net_extent.append((min(positions), max(positions)) if positions else None)
        net_flags.append("+".join(flag for flag in ("lane", "xbar", "egress") if flag in flags) or "other")

    # wires by direction
    across = defaultdict(list)
    along = defaultdict(list)
    trunk_taper = Counter()
    for net, wires in net_wires.items():
        for layer, x1, y1, x2, y2, taper, _ in wires:
            if y1 == y2:
                across[layer].append((min(x1, x2), max(x1, x2), y1, net))
            elif x1 == x2:
                along[layer].append((min(y1, y2), max(y1, y2), x1, net))
            else:
                fail(f"net {nets[net][0]}: diagonal wire on {layer}")
            if net_class[net] == "trunk":
                trunk_taper[taper] += 1

    # power shapes by layer
    # special wires are taken to reach half their width past each end point
    power_rects = defaultdict(list)
    power_across = defaultdict(list)
    for layer, x1, y1, x2, y2, _, width in special_wires:
        half = width / 2
        power_rects[layer].append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
        if y1 == y2 and width:
            power_across[layer].append((min(x1, x2) - half, max(x1, x2) + half, y1))
    for name, x, y in special_vias:
        shapes = via_shapes.get(name)
        if shapes is None:
            shapes = [(layer, *(round(value * dbu) for value in rect)) for layer, *rect in library["vias"].get(name, [])]
        if not shapes:
            fail(f"SPECIALNETS via {name} is defined neither in DEF VIAS nor in a LEF")
        for layer, xl, yl, xh, yh in shapes:
            power_rects[layer].append((x + xl, y + yl, x + xh, y + yh))

    # demand at the cuts
    def inside_spine(y):
        return spine[0] <= y <= spine[1]

    demand = []
    for cut_x, label in cuts:
        crossing = {"signal": set(), "clock": set()}
        segments = {kind: Counter() for kind in ("signal", "clock", "trunk")}
        trunk_tracks = Counter()
        for layer, wires in across.items():
            for low, high, y, net in wires:
                if low <= cut_x < high and inside_spine(y):
                    kind = net_class[net]
                    if kind == "power":
                        continue
                    segments[kind][layer] += 1
                    if kind == "trunk":
                        trunk_tracks[(layer, net, y)] += 1
                    else:
                        crossing[kind].add(net)
        power = Counter(layer for layer, wires in power_across.items()
                        for low, high, y in wires if low <= cut_x <= high and inside_spine(y))
        logical = Counter()
        for net, extent in enumerate(net_extent):
            if extent and extent[0] < cut_x < extent[1]:
                logical["clock" if net_class[net] in ("clock", "trunk") else net_flags[net]] += 1
        demand.append({"x": cut_x, "label": label, "nets": crossing, "segments": segments,
                       "trunk": Counter(layer for layer, _, _ in trunk_tracks), "power": power, "logical": logical})

    # tracks, keep-outs and power per layer
    site_height = {name: round(size[1] * dbu) for name, size in library["sites"].items()}
    if any(site not in site_height for site, _, _ in rows):
        fail("a DEF ROW names a site that no LEF gives")
    row_spans = [(y, y + site_height[site]) for site, _, y in rows]
    keepout = round(KEEPOUT * dbu)
    keep_low = keepout if not any(low < spine[0] + keepout and high > spine[0] for low, high in row_spans) else 0
    keep_high = keepout if not any(low < spine[1] and high > spine[1] - keepout for low, high in row_spans) else 0
    row_rows = [span for span in row_spans if span[1] > spine[0] and span[0] < spine[1]]
    if not row_rows:
        fail("no ROW in the spine")
    band = (spine[0] + keep_low, spine[1] - keep_high)
    band_height = um(band[1] - band[0])

    capacity_terms = {}
    for layer in cut_layers:
        axis_tracks = sorted(tracks.get((layer, "Y"), ()))
        if not axis_tracks:
            pitch = layers[layer].get("pitch")
            if not pitch:
                fail(f"no DEF TRACKS Y and no LEF PITCH for {layer}")
            step = round(pitch[-1] * dbu)
            offset = round(layers[layer].get("offset", pitch[-1] / 2) * dbu)
            axis_tracks = list(range(die[1] + offset, die[3], step))
        in_spine = [t for t in axis_tracks if spine[0] <= t < spine[1]]
        if not in_spine:
            fail(f"no {layer} track in the spine")
        density = len(in_spine) / spine_height
        width = round(layers[layer]["width"] * dbu)
        spacing = round(layers[layer]["spacing"] * dbu)
        # a via pad blocks a track only where it sits, so each track counts by the share of
        # the die width that power shapes block, rails and straps whole, pads in part
        rects = [(yl, xl, yh, xh) for xl, yl, xh, yh in power_rects.get(layer, [])]
        lost = covered_tracks(axis_tracks, rects, band, (die[0], die[2]), spacing + width / 2, spacing)
        rule = rules[trunk_rule].get(layer, {})
        trunk_width = rule.get("WIDTH") or width
        trunk_spacing = rule.get("SPACING") or spacing
        pitch = dbu / density
        reach = trunk_width / 2 + trunk_spacing + width / 2
        trunk_cost = 1 + 2 * max(0, math.ceil(reach / pitch - 1e-9) - 1)
        capacity_terms[layer] = {"density": density, "keep": density * um(keep_low + keep_high),
                                 "power": lost / band_height, "lost": lost, "trunk_cost": trunk_cost,
                                 "adjust": adjustment[layer], "pitch": um(pitch)}

    def capacity(layer, height, trunk_wires):
        terms = capacity_terms[layer]
        free = (terms["density"] * height - terms["keep"] - terms["power"] * (height - um(keep_low + keep_high))
                - trunk_wires * terms["trunk_cost"])
        return max(0.0, free) * (1 - terms["adjust"])

    def fitting_height(layers_used, wires, trunk):
        per_um = sum((capacity_terms[layer]["density"] - capacity_terms[layer]["power"])
                     * (1 - capacity_terms[layer]["adjust"]) for layer in layers_used)
        fixed = sum(trunk[layer] * capacity_terms[layer]["trunk_cost"] * (1 - capacity_terms[layer]["adjust"])
                    for layer in layers_used)
        return um(keep_low + keep_high) + (wires + fixed) / per_um

    # lane pin stretches
    stretches = []
    for name in sorted(lanes, key=lambda lane: (lane_column[lane], -lane_edge[lane])):
        low, high = lane_span[name]
        edge = lane_edge[name]
        width_um = um(high - low)
        crossing = {layer: {"signal": set(), "clock": set()} for layer in vertical}
        segment_count = Counter()
        for layer in vertical:
            for y_low, y_high, x, net in along.get(layer, []):
                if low <= x <= high and y_low <= edge <= y_high:
                    kind = "clock" if net_class[net] in ("clock", "trunk") else "signal"
                    crossing[layer][kind].add(net)
                    segment_count[layer] += 1
        pins = Counter(lane_pin_layer[pin] for pin in lane_pins[name])
        connected = Counter(lane_pin_layer[pin] for lane, pin in connected_lane_pins if lane == name)
        capacities = {}
        for layer in vertical:
            axis_tracks = sorted(tracks.get((layer, "X"), ()))
            if not axis_tracks:
                fail(f"no DEF TRACKS X for {layer}")
            in_stretch = [t for t in axis_tracks if low <= t <= high]
            width = round(layers[layer]["width"] * dbu)
            spacing = round(layers[layer]["spacing"] * dbu)
            lost = covered_tracks(axis_tracks, power_rects.get(layer, []), (low, high + 1), spine,
                                  spacing + width / 2, spacing)
            capacities[layer] = (len(in_stretch), lost, (len(in_stretch) - lost) * (1 - adjustment[layer]))
        stretches.append({"lane": name, "edge": edge, "low": low, "high": high, "width": width_um,
                          "crossing": crossing, "segments": segment_count, "pins": pins,
                          "connected": connected, "capacity": capacities})

    # pins and wire over the crossbar
    spine_box = (die[0], spine[0], die[2], spine[1])
    regions = [(f"{CROSSBAR} box", crossbar_box), (f"{CROSSBAR} 90% box", core_box), ("spine", spine_box)]
    region_pins = Counter()
    region_cells = Counter()
    for name, box in cell_boxes.items():
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for label, region in regions:
            if region[0] <= x <= region[2] and region[1] <= y <= region[3]:
                region_pins[label] += signal_pins[components[name][0]]
                region_cells[label] += 1
    region_length = defaultdict(Counter)
    for direction in (across, along):
        for layer, wires in direction.items():
            for low, high, position, _ in wires:
                for label, region in regions:
                    if direction is across:
                        inside = region[1] <= position <= region[3]
                        span = (region[0], region[2])
                    else:
                        inside = region[0] <= position <= region[2]
                        span = (region[1], region[3])
                    if inside:
                        region_length[label][layer] += max(0, min(high, span[1]) - max(low, span[0]))

    def area(box):
        return um(box[2] - box[0]) * um(box[3] - box[1])

    rest_area = area(spine_box) - area(crossbar_box)
    rest_pins = region_pins["spine"] - region_pins[f"{CROSSBAR} box"]
    rest_cells = region_cells["spine"] - region_cells[f"{CROSSBAR} box"]
    rest_length = Counter({layer: region_length["spine"][layer] - region_length[f"{CROSSBAR} box"][layer]
                           for layer in region_length["spine"]})

    # report
    def box_text(box):
        return f"x {um(box[0]):.3f} to {um(box[2]):.3f} um, y {um(box[1]):.3f} to {um(box[3]):.3f} um"

    kinds = Counter(net_class)
    trunk_length = Counter()
    for layer, wires in across.items():
        for low, high, y, net in wires:
            if net_class[net] == "trunk" and inside_spine(y):
                trunk_length[layer] += high - low
    out = [f"Spine routing demand of {Path(args.def_path).name}", ""]
    out.append(f"DEF: {args.def_path}")
    out += [f"LEF: {path}" for path in args.lef]
    out.append(f"router adjustment from {args.settings}: "
               + ", ".join(f"{layer} {adjustment[layer]:.2f}" for layer in routing))
    out.append("")
    out.append(f"die: {box_text(die)}")
    out.append(f"lanes: {len(lanes)} of {LANE_MASTER}, {um(lane_size[0]):.3f} x {um(lane_size[1]):.3f} um, "
               f"{len(lane_rows)} rows of {len(columns)} columns")
    out.append(f"spine: y {um(spine[0]):.3f} to {um(spine[1]):.3f} um, {spine_height:.3f} um high")
    first_row = min(span[0] for span in row_rows)
    last_row = max(span[1] for span in row_rows)
    out.append(f"rows in the spine: y {um(first_row):.3f} to {um(last_row):.3f} um; keep-out counted: "
               f"{um(keep_low):.3f} um at the lower edge, {um(keep_high):.3f} um at the upper edge")
    out.append(f"west-end units ({', '.join(WEST_UNITS)}): {len(west_cells)} cells, {box_text(west_box)}")
    out.append(f"{CROSSBAR}: {len(crossbar_cells)} cells, box {box_text(crossbar_box)}")
    out.append(f"{CROSSBAR} 90% box: {box_text(core_box)}, holding {100 * core_share:.1f}% of the cells")
    for column in columns:
        out.append(f"column {column} lane pins: x {um(column_span[column][0]):.3f} to {um(column_span[column][1]):.3f} um")
    out.append(f"nets: {len(nets)} ({kinds['signal']} signal, {kinds['clock']} clock, {kinds['trunk']} trunk "
               f"on rule {trunk_rule}, {kinds['power']} power); {patch_count} patch rectangles not counted as wires")
    out.append("trunk wire in the spine, horizontal: "
               + ", ".join(f"{layer} {um(length):.3f} um" for layer, length in sorted(trunk_length.items())))
    out.append(f"trunk segments routed TAPER (default width): {trunk_taper[True]} of {sum(trunk_taper.values())}")
    out.append("")

    out.append("1. Demand across vertical cuts, y within the spine")
    out.append("")
    out.append("1a. Routed wires crossing the cut (segments; clock excludes the trunk)")
    header = ["cut", "x (um)", "signal nets"] + [f"{layer} sig (seg)" for layer in cut_layers] + ["clock nets"] \
        + [f"{layer} clk (seg)" for layer in cut_layers] + [f"{layer} trunk (seg)" for layer in cut_layers]
    body = []
    for entry in demand:
        body.append([entry["label"], f"{um(entry['x']):.3f}", len(entry["nets"]["signal"])]
                        + [entry["segments"]["signal"][layer] for layer in cut_layers]
                        + [len(entry["nets"]["clock"])]
                        + [entry["segments"]["clock"][layer] for layer in cut_layers]
                        + [entry["trunk"][layer] for layer in cut_layers])
    out += table(header, body)
    other_layers = sorted({layer for entry in demand for kind in ("signal", "clock")
                           for layer in entry["segments"][kind] if layer not in cut_layers})
    if other_layers:
        out.append("wrong-way segments on other layers: " + "; ".join(
            f"{entry['label']} " + ", ".join(f"{layer} {entry['segments']['signal'][layer] + entry['segments']['clock'][layer]} seg"
                                              for layer in other_layers) for entry in demand))
    out.append("")
    out.append("1b. Power wires (SPECIALNETS, VDD and VSS) running across the cut")
    power_layers = sorted({layer for entry in demand for layer in entry["power"]})
    header = ["cut", "x (um)"] + [f"{layer} (wires)" for layer in power_layers]
    out += table(header, [[entry["label"], f"{um(entry['x']):.3f}"] + [entry["power"][layer] for layer in power_layers]
                          for entry in demand])
    out.append("")
    out.append("1c. Logical demand: nets with pins on both sides of the cut, signal nets by what they touch")
    classes = sorted({key for entry in demand for key in entry["logical"] if key != "clock"})
    header = ["cut", "x (um)", "signal (nets)"] + [f"{key} (nets)" for key in classes] + ["clock (nets)"]
    out += table(header, [[entry["label"], f"{um(entry['x']):.3f}",
                           sum(count for key, count in entry["logical"].items() if key != "clock")]
                          + [entry["logical"][key] for key in classes] + [entry["logical"]["clock"]]
                          for entry in demand])
    out.append("lane: touches a lane pin; xbar: a u_xbar cell; egress: a u_egress cell; other: none of them")
    out.append("")

    out.append("2. Lane pin stretches: the lane edge at the spine within the x range of the lane's pins")
    header = ["lane", "edge y (um)", "x from (um)", "x to (um)", "width (um)"] \
        + [f"{layer} nets" for layer in vertical] + [f"{layer} seg" for layer in vertical] \
        + [f"{layer} pins (/um)" for layer in vertical]
    body = []
    for entry in stretches:
        body.append([entry["lane"], f"{um(entry['edge']):.3f}", f"{um(entry['low']):.3f}", f"{um(entry['high']):.3f}",
                         f"{entry['width']:.3f}"]
                        + [f"{len(entry['crossing'][layer]['signal'])}+{len(entry['crossing'][layer]['clock'])}"
                           for layer in vertical]
                        + [entry["segments"][layer] for layer in vertical]
                        + [f"{entry['pins'][layer]} ({entry['pins'][layer] / entry['width']:.2f})" for layer in vertical])
    out += table(header, body)
    out.append("nets: signal+clock nets with a vertical wire across the edge line; pins: the lane's signal pins "
               "(all are connected: " + ", ".join(f"{entry['lane']} {sum(entry['connected'].values())}"
                                                  for entry in stretches) + ")")
    out.append("")

    out.append("3. Pins and wire over the crossbar")
    header = ["region", "area (um2)", "cells", "pins", "pins (/um2)"] + [f"{layer} (um/um2)" for layer in routing]
    body = []
    for label, box, region_area, pins, cells, lengths in (
            (f"{CROSSBAR} box", crossbar_box, area(crossbar_box), region_pins[f"{CROSSBAR} box"],
             region_cells[f"{CROSSBAR} box"], region_length[f"{CROSSBAR} box"]),
            (f"{CROSSBAR} 90% box", core_box, area(core_box), region_pins[f"{CROSSBAR} 90% box"],
             region_cells[f"{CROSSBAR} 90% box"], region_length[f"{CROSSBAR} 90% box"]),
            ("rest of the spine", None, rest_area, rest_pins, rest_cells, rest_length)):
        if region_area <= 0:
            fail(f"{label} has no area")
        body.append([label, f"{region_area:.1f}", cells, pins, f"{pins / region_area:.3f}"]
                        + [f"{um(lengths[layer]) / region_area:.3f}" for layer in routing])
    out += table(header, body)
    out.append("pins: signal pins of the standard cells whose centre lies in the region; "
               "wire: routed signal and clock wire clipped to the region")
    out.append("")

    out.append("4. Capacity across the cuts")
    out.append("")
    header = ["layer", "pitch (um)", "tracks (/um)", "keep-out (tracks)", "power loss (tracks/um)",
              "trunk wire (tracks)", "adjustment (share)"]
    out += table(header, [[layer, f"{terms['pitch']:.4f}", f"{terms['density']:.3f}", f"{terms['keep']:.1f}",
                           f"{terms['power']:.3f}", terms["trunk_cost"], f"{terms['adjust']:.2f}"]
                          for layer, terms in capacity_terms.items()])
    out.append("capacity (tracks) = (tracks/um x height - keep-out - power loss x (height - keep-outs) "
               "- trunk wires x trunk tracks) x (1 - adjustment)")
    out.append("power loss: tracks within spacing of VDD/VSS wires and via pads, weighted by the share of the "
               "die width they block, per um of row height")
    if routing[-1] not in horizontal:
        out.append(f"{routing[-1]} runs {layers[routing[-1]]['direction'].lower()}; its horizontal tracks are "
                   "the wrong way and left out of the totals")
    out.append("")
    preferred = horizontal
    for height in args.heights:
        out.append(f"4.{args.heights.index(height) + 1}. Spine height {height:.3f} um")
        header = ["cut", "x (um)"] + [f"{layer} seg/cap (tracks)" for layer in cut_layers] \
            + ["routed nets/cap (nets/tracks)", "logical nets/cap (nets/tracks)"]
        body = []
        for entry in demand:
            cells = [entry["label"], f"{um(entry['x']):.3f}"]
            total_capacity = 0.0
            for layer in cut_layers:
                used = entry["segments"]["signal"][layer] + entry["segments"]["clock"][layer]
                free = capacity(layer, height, entry["trunk"][layer])
                if layer in preferred:
                    total_capacity += free
                ratio = f"{used / free:.2f}" if free else "inf"
                cells.append(f"{used}/{free:.1f} = {ratio}")
            routed = len(entry["nets"]["signal"]) + len(entry["nets"]["clock"])
            logical = sum(entry["logical"].values())
            cells.append(f"{routed}/{total_capacity:.1f} = {routed / total_capacity:.2f}" if total_capacity else "inf")
            cells.append(f"{logical}/{total_capacity:.1f} = {logical / total_capacity:.2f}" if total_capacity else "inf")
            body.append(cells)
        out += table(header, body)
        out.append(f"totals over {', '.join(preferred)}")
        out.append("")

    out.append(f"4.{len(args.heights) + 1}. Spine height at which the cut's demand meets capacity (um)")
    header = ["cut", "x (um)"] + [f"{layer} (um)" for layer in preferred] + ["routed nets (um)", "logical nets (um)"]
    body = []
    bound = None
    total_bound = None
    for entry in demand:
        cells = [entry["label"], f"{um(entry['x']):.3f}"]
        for layer in preferred:
            used = entry["segments"]["signal"][layer] + entry["segments"]["clock"][layer]
            needed = fitting_height([layer], used, entry["trunk"])
            cells.append(f"{needed:.1f}")
            if bound is None or needed > bound[0]:
                bound = (needed, entry["label"], layer)
        routed = len(entry["nets"]["signal"]) + len(entry["nets"]["clock"])
        needed = fitting_height(preferred, routed, entry["trunk"])
        cells.append(f"{needed:.1f}")
        if total_bound is None or needed > total_bound[0]:
            total_bound = (needed, entry["label"])
        cells.append(f"{fitting_height(preferred, sum(entry['logical'].values()), entry['trunk']):.1f}")
        body.append(cells)
    out += table(header, body)
    out.append(f"highest by layer: {bound[0]:.1f} um at {bound[1]} on {bound[2]}, with each wire held on the layer "
               "the router gave it")
    out.append(f"highest over {', '.join(preferred)} together: {total_bound[0]:.1f} um at {total_bound[1]}, "
               "routed nets against the sum of the layers' capacity")
    out.append("")

    out.append(f"4.{len(args.heights) + 2}. Lane pin stretches: capacity across the stretch")
    header = ["lane", "width (um)"] + [f"{layer} tracks" for layer in vertical] + [f"{layer} power (tracks)" for layer in vertical] \
        + [f"{layer} seg/cap" for layer in vertical]
    body = []
    for entry in stretches:
        body.append([entry["lane"], f"{entry['width']:.3f}"]
                        + [entry["capacity"][layer][0] for layer in vertical]
                        + [f"{entry['capacity'][layer][1]:.1f}" for layer in vertical]
                        + [f"{entry['segments'][layer]}/{entry['capacity'][layer][2]:.1f} = "
                           f"{entry['segments'][layer] / entry['capacity'][layer][2]:.2f}" for layer in vertical])
    out += table(header, body)
    out.append("power: tracks within spacing of power wires and via pads, weighted by the share of the spine height they block")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(out) + "\n")
    print(f"spine_demand: {len(demand)} cuts, {len(stretches)} lane stretches, {len(args.heights)} heights in {args.out}")


if __name__ == "__main__":
    main()
