#!/usr/bin/env python3
"""Supply electromigration at a multiple of the workload's power, against 60% of the technology LEF's DC limits."""

import argparse
import csv
import json
import math
import os
import re
import sys
from collections import defaultdict

# The derating to 60% of the LEF covers a 125 C junction and ten years of service.
DERATING = 0.6

# The pads' currents must add up to the core's own power within this share
BALANCE = 0.01

COLUMNS = ("Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current")

BIN = 20000


class Fault(Exception):
    pass


# Technology and cell LEF

def lef_blocks(path):
    """The text of a LEF with comments removed, as a list of lines."""
    try:
        with open(path) as stream:
            return [line.split("#", 1)[0].strip() for line in stream]
    except OSError as error:
        raise Fault(f"cannot read {path}: {error}")


def read_tech(path):
    """Routing and cut layers in stack order with their DC limits, and the LEF's fixed vias."""
    layers, vias = [], {}
    block, closing, via_layer = None, None, None
    for number, line in enumerate(lef_blocks(path), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0].upper()
        if block is None:
            if key in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                block, closing = key, ["END", words[1]]
                if key == "LAYER":
                    layer = {"name": words[1], "type": None, "limit": None}
                elif key == "VIA":
                    via, via_layer = {"name": words[1], "rects": defaultdict(list)}, None
            elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                block, closing = key, ["END", key]
            continue
        if words[:2] == closing:
            if block == "LAYER" and layer["type"] in ("ROUTING", "CUT"):
                layers.append(layer)
            elif block == "VIA":
                vias[via["name"]] = via
            block = None
        elif block == "LAYER" and key == "TYPE":
            layer["type"] = words[1].upper()
        elif block == "LAYER" and key == "DCCURRENTDENSITY":
            try:
                if words[1].upper() != "AVERAGE":
                    raise ValueError
                layer["limit"] = float(words[2])
            except (IndexError, ValueError):
                raise Fault(f"{path}:{number}: DCCURRENTDENSITY of {layer['name']} is not a single average value")
        elif block == "VIA" and key == "LAYER":
            via_layer = words[1]
        elif block == "VIA" and key == "RECT" and via_layer:
            via["rects"][via_layer].append(tuple(float(value) for value in words[1:5]))
    for index, entry in enumerate(layers):
        entry["level"] = index
    return {entry["name"]: entry for entry in layers}, vias


def read_macros(paths):
    """Size, class and pin rectangles of every macro in the cell LEFs."""
    macros = {}
    for path in paths:
        macro, pin, use, layer, skip = None, None, None, None, None
        for line in lef_blocks(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0].upper()
            if skip:
                skip = None if words[:2] == skip else skip
                continue
            if macro is None:
                if key == "MACRO":
                    macro = {"name": words[1], "size": None, "class": "", "pins": defaultdict(list)}
                elif key in ("UNITS", "PROPERTYDEFINITIONS"):
                    skip = ["END", key]
                elif key == "SITE":
                    skip = ["END", words[1]]
                continue
            if pin is not None:
                if key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif key == "USE":
                    use = words[1].upper()
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    macro["pins"][pin].append((layer, tuple(float(value) for value in words[1:5])))
                continue
            if key == "END" and len(words) > 1 and words[1] == macro["name"]:
                macros[macro["name"]] = macro
                macro = None
            elif key == "CLASS":
                macro["class"] = words[1].upper()
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin, use = words[1], None
    return macros


# DEF

def place(rect, orient, size):
    """A macro rectangle (um) turned by a DEF orientation, as an offset from the placed origin."""
    width, height = size
    x0, y0, x1, y1 = rect
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        corners.append({
            "N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
            "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x),
        }[orient])
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def to_dbu(box, origin, units):
    return (origin[0] + round(box[0] * units), origin[1] + round(box[1] * units),
            origin[0] + round(box[2] * units), origin[1] + round(box[3] * units))


def section(text, name):
    match = re.search(rf"^\s*{name}\b[^;]*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path, nets, tech_layers, tech_vias, macros):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error}")
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not match:
        raise Fault(f"{path} states no UNITS DISTANCE MICRONS")
    units = int(match.group(1))

    # Via definitions: cut layer, cuts and the rectangles on each layer, in dbu
    vias = {}
    for name, via in tech_vias.items():
        rects = {layer: [tuple(round(value * units) for value in rect) for rect in boxes] for layer, boxes in via["rects"].items()}
        cuts = [layer for layer in rects if tech_layers.get(layer, {}).get("type") == "CUT"]
        if len(cuts) == 1:
            vias[name] = {"cut": cuts[0], "cuts": len(rects[cuts[0]]), "rects": rects}
    for body in re.findall(r"^\s*-\s+(.*?);", section(text, "VIAS"), re.S | re.M):
        words = body.replace("(", " ( ").replace(")", " ) ").split()
        name, fields = words[0], {}
        index = 1
        while index < len(words):
            if words[index] == "+":
                key, index = words[index + 1], index + 2
                values = []
                while index < len(words) and words[index] != "+":
                    values.append(words[index])
                    index += 1
                fields.setdefault(key, []).append(values)
            else:
                index += 1
        rects = defaultdict(list)
        if "VIARULE" in fields:
            bottom, cut, top = fields["LAYERS"][0]
            size_x, size_y = (int(value) for value in fields["CUTSIZE"][0])
            space_x, space_y = (int(value) for value in fields["CUTSPACING"][0])
            below_x, below_y, above_x, above_y = (int(value) for value in fields["ENCLOSURE"][0])
            rows, columns = (int(value) for value in fields.get("ROWCOL", [["1", "1"]])[0])
            origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", [["0", "0"]])[0])
            offsets = [int(value) for value in fields.get("OFFSET", [["0", "0", "0", "0"]])[0]]
            array_x = columns * size_x + (columns - 1) * space_x
            array_y = rows * size_y + (rows - 1) * space_y
            left, low = origin_x - array_x // 2, origin_y - array_y // 2
            for row in range(rows):
                for column in range(columns):
                    x = left + column * (size_x + space_x)
                    y = low + row * (size_y + space_y)
                    rects[cut].append((x, y, x + size_x, y + size_y))
            for layer, (ex, ey), (dx, dy) in ((bottom, (below_x, below_y), offsets[0:2]), (top, (above_x, above_y), offsets[2:4])):
                rects[layer].append((left - ex + dx, low - ey + dy, left + array_x + ex + dx, low + array_y + ey + dy))
        else:
            for values in fields.get("RECT", []):
                layer, numbers = values[0], [int(value) for value in values if re.fullmatch(r"-?\d+", value)]
                rects[layer].append(tuple(numbers[:4]))
        cuts = [layer for layer in rects if tech_layers.get(layer, {}).get("type") == "CUT"]
        if len(cuts) != 1:
            raise Fault(f"via {name} of {path} has no single cut layer")
        vias[name] = {"cut": cuts[0], "cuts": len(rects[cuts[0]]), "rects": dict(rects)}

    # Placed instances
    instances = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
    for name, master, rest in pattern.findall(section(text, "COMPONENTS")):
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        if not placed:
            continue
        if master not in macros or macros[master]["size"] is None:
            raise Fault(f"instance {name} is of {master}, which no cell LEF gives")
        instances[name] = (master, (int(placed.group(1)), int(placed.group(2))), placed.group(3))

    # Supply wiring
    grids = {}
    special = section(text, "SPECIALNETS")
    for net in nets:
        match = re.search(rf"^\s*-\s+{re.escape(net)}\s(.*?);", special, re.S | re.M)
        if not match:
            raise Fault(f"{path} has no special net {net}")
        grids[net] = read_wiring(net, match.group(1), vias, path)
        grids[net]["pins"] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(1).split("+")[0])
    return units, vias, instances, grids


def read_wiring(net, body, vias, path):
    """Rectangles and via placements of a special net, in dbu."""
    rects, placed = [], []
    tokens = body.replace("(", " ( ").replace(")", " ) ").split()
    index, shape = 0, ""
    while index < len(tokens):
        word = tokens[index]
        if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            index += 2 if word == "SHIELD" else 1
            layer, width = tokens[index], int(tokens[index + 1])
            index += 2
            shape, points = "", []
            while index < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                if tokens[index + 1] == "SHAPE":
                    shape = tokens[index + 2]
                index += 3
            while index < len(tokens) and tokens[index] not in ("NEW", "+"):
                if tokens[index] == "(":
                    end = tokens.index(")", index)
                    values = tokens[index + 1:end]
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else 0
                    if points:
                        (px, py, pe) = points[-1]
                        half = width // 2
                        if px == x:
                            low, high = (py - pe, y + extension) if py < y else (y - extension, py + pe)
                            rects.append((layer, (x - half, low, x + half, high), shape))
                        elif py == y:
                            low, high = (px - pe, x + extension) if px < x else (x - extension, px + pe)
                            rects.append((layer, (low, y - half, high, y + half), shape))
                        else:
                            raise Fault(f"{path}: a wire of {net} on {layer} is not orthogonal")
                    points.append((x, y, extension))
                    index = end + 1
                elif tokens[index] in vias:
                    if not points:
                        raise Fault(f"{path}: via {tokens[index]} of {net} has no point")
                    name, (x, y) = tokens[index], points[-1][:2]
                    count_x = count_y = 1
                    step_x = step_y = 0
                    index += 1
                    if index < len(tokens) and tokens[index] == "DO":
                        count_x, count_y = int(tokens[index + 1]), int(tokens[index + 3])
                        step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                        index += 7
                    for i in range(count_x):
                        for j in range(count_y):
                            placed.append((name, x + i * step_x, y + j * step_y, shape))
                elif re.fullmatch(r"[NSEWF]{1,2}", tokens[index]):
                    index += 1
                else:
                    raise Fault(f"{path}: cannot read '{tokens[index]}' in the wiring of {net}")
        else:
            index += 1
    return {"rects": rects, "vias": placed}


# Spatial index

class Bins:
    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, box, item):
        for bx in range(box[0] // BIN, box[2] // BIN + 1):
            for by in range(box[1] // BIN, box[3] // BIN + 1):
                self.cells[bx, by].append((box, item))

    def at(self, x, y):
        return self.cells.get((x // BIN, y // BIN), ())

    def over(self, box):
        found = {}
        for bx in range(box[0] // BIN, box[2] // BIN + 1):
            for by in range(box[1] // BIN, box[3] // BIN + 1):
                for entry in self.cells.get((bx, by), ()):
                    found[id(entry)] = entry
        return found.values()


def distance(box, other):
    """Zero where two boxes touch, else the gap between them."""
    dx = max(box[0] - other[2], other[0] - box[2], 0)
    dy = max(box[1] - other[3], other[1] - box[3], 0)
    return math.hypot(dx, dy)


def metal_width(bins, x0, y0, x1, y1):
    """The width of the metal that a segment runs in, and its class, or None off the metal.

    The solver merges all shapes of a layer, so a segment may run through several wires, via
    enclosures and pad pins. At each point we take the widest shape across the segment's main
    direction, as the solver measures width, and the segment gets the narrowest of these. A slanted
    segment must have metal along one of its two right-angled paths, and is measured on its leg
    in the main direction.
    """
    if x0 == x1 or y0 == y1:
        return straight_width(bins, x0, y0, x1, y1)
    along_x = abs(x1 - x0) > abs(y1 - y0)
    for corner in ((x1, y0), (x0, y1)):
        legs = [straight_width(bins, x0, y0, *corner), straight_width(bins, *corner, x1, y1)]
        if all(legs):
            main = legs[0] if (corner[1] == y0) == along_x else legs[1]
            return main[0], "pad connection" if any(leg[1] != "grid" for leg in legs) else "grid"
    return None


def straight_width(bins, x0, y0, x1, y1):
    span = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    if y0 == y1 and x0 != x1:
        on_line = [(box[0], box[2], box[3] - box[1], kind) for box, kind in bins.over(span) if box[1] <= y0 <= box[3]]
        low, high = span[0], span[2]
    else:
        on_line = [(box[1], box[3], box[2] - box[0], kind) for box, kind in bins.over(span) if box[0] <= x0 <= box[2]]
        low, high = span[1], span[3]
    cuts = sorted({low, high} | {edge for start, end, _, _ in on_line for edge in (start, end) if low < edge < high})
    width, pads = None, False
    for start, end in zip(cuts, cuts[1:] or cuts):
        covering = [(size, kind) for first, last, size, kind in on_line if first <= start and end <= last]
        if not covering:
            return None
        local = max(size for size, _ in covering)
        width = local if width is None else min(width, local)
        pads = pads or any(kind != "grid" for _, kind in covering)
    return width, "pad connection" if pads else "grid"


def on_metal(bins, x, y):
    return any(inside(box, x, y) for box, _ in bins.at(x, y))


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# Workload power

def core_milliamps(path, supply):
    """The current that the core's cells and macros draw at the workload's power, in mA."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Fault(f"cannot read {path}: {error}")
    figures = report.get("figures", {}) if isinstance(report, dict) else {}
    total, pads = figures.get("power_mw"), figures.get("pad_power_mw")
    if not all(isinstance(value, (int, float)) and math.isfinite(value) for value in (total, pads)):
        raise Fault(f"{path} gives no power_mw and pad_power_mw figures; the power check must run with the ir check")
    if total - pads <= 0:
        raise Fault(f"{path} gives the core no power ({total:g} mW in all, {pads:g} mW in the pads)")
    return (total - pads) / supply, total - pads


# Judgement

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEFs of every cell, pad and macro placed")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run, for the workload's power")
    parser.add_argument("--scale", type=float, required=True, help="power at which EM is judged, over the workload's")
    parser.add_argument("--supply", type=float, required=True, help="core supply in V at the corner of the power run")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"], help="supply nets that must be judged")
    parser.add_argument("--worst", type=int, default=10, help="segments and vias listed for each net")
    parser.add_argument("current", nargs="+", help="NET.current.csv files of the sign-off run")
    args = parser.parse_args()

    try:
        status = check(args)
    except Fault as fault:
        print(f"em check: {fault}")
        status = 1
    print("EM CHECK PASS" if status == 0 else "EM CHECK FAIL")
    sys.exit(status)


def check(args):
    if not (math.isfinite(args.scale) and args.scale > 0 and math.isfinite(args.supply) and args.supply > 0):
        raise Fault(f"the scale ({args.scale:g}) and the supply ({args.supply:g} V) must be positive")
    tech_layers, tech_vias = read_tech(args.tech_lef)
    routing = [layer["name"] for layer in sorted(tech_layers.values(), key=lambda entry: entry["level"]) if layer["type"] == "ROUTING"]
    cut_between = {}
    for entry in tech_layers.values():
        if entry["type"] == "CUT":
            below = [name for name in routing if tech_layers[name]["level"] == entry["level"] - 1]
            above = [name for name in routing if tech_layers[name]["level"] == entry["level"] + 1]
            if below and above:
                cut_between[below[0], above[0]] = entry["name"]

    print(f"Currents at {args.scale:g} times the workload's power, judged against {DERATING:.0%} of the DC current density "
          f"in {os.path.basename(args.tech_lef)}")
    for name in sorted(routing + list(cut_between.values()), key=lambda layer: tech_layers[layer]["level"]):
        entry = tech_layers[name]
        if entry["limit"] is None:
            raise Fault(f"{args.tech_lef} gives {name} no DCCURRENTDENSITY")
        unit = "mA/um" if entry["type"] == "ROUTING" else "mA/cut"
        print(f"  {name:<10} LEF {entry['limit']:g} {unit}, judged at {DERATING * entry['limit']:.3g} {unit}")

    workload_ma, core_mw = core_milliamps(args.report, args.supply)
    core_ma = args.scale * workload_ma
    print(f"Core: {core_mw:.4g} mW at the workload in {args.report}, {workload_ma:.4g} mA at {args.supply:g} V, "
          f"{core_ma:.4g} mA at {args.scale:g} times")

    macros = read_macros(args.cell_lef)
    nets = {}
    for path in args.current:
        nets[os.path.basename(path).split(".")[0]] = path
    missing = [rail for rail in args.rails if rail not in nets]
    if missing:
        raise Fault(f"no current file for {', '.join(missing)}")
    units, vias, instances, grids = read_def(args.layout, list(nets), tech_layers, tech_vias, macros)

    # Cells by place, and pads apart, since a pad's pins are judged as pad connections
    cells = Bins()
    blocks = []
    for name, (master, origin, orient) in instances.items():
        macro = macros[master]
        box = to_dbu(place((0.0, 0.0) + macro["size"], orient, macro["size"]), origin, units)
        cells.add(box, (name, macro["class"].startswith(("PAD", "COVER"))))
        if macro["class"].startswith("BLOCK"):
            blocks.append((box, name))

    # The core ring of all supply nets bounds the grid, and what lies beyond it connects the pads
    ring = [box for grid in grids.values() for _, box, shape in grid["rects"] if shape == "RING"]
    outer = (min(b[0] for b in ring), min(b[1] for b in ring), max(b[2] for b in ring), max(b[3] for b in ring)) if ring else None

    failed = 0
    summary = []
    for net, path in nets.items():
        pads = bond_pads(net, grids[net], instances, macros, units, tech_layers)
        status, line = judge(net, path, args, units, tech_layers, cut_between, vias, instances, macros, grids[net],
                             cells, outer, pads, blocks, core_ma)
        failed += status
        summary.append(line)
    print()
    for line in summary:
        print(line)
    if blocks:
        print("note: the SRAMs' currents rest on their Liberty power and LEF abstracts, so items that lie over "
              "a macro (named under 'over') are estimates")
    return 1 if failed else 0


def bond_pads(net, grid, instances, macros, units, tech_layers):
    """The pads of a net and their feed boxes: the pin shapes on the pin's highest layer, in dbu.

    Sign-off feeds a net with pads only over those pads, so every pad current enters there.
    """
    pads = {}
    for owner, pin in grid["pins"]:
        if owner in ("*", "PIN") or owner not in instances:
            continue
        master, origin, orient = instances[owner]
        macro = macros[master]
        if not macro["class"].startswith(("PAD", "COVER")) or pin not in macro["pins"]:
            continue
        shapes = macro["pins"][pin]
        top = max((layer for layer, _ in shapes), key=lambda layer: tech_layers.get(layer, {}).get("level", -1))
        boxes = [to_dbu(place(rect, orient, macro["size"]), origin, units) for layer, rect in shapes if layer == top]
        pads[owner] = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    if not pads:
        raise Fault(f"{net} connects to no pad in the layout")
    return pads


def judge(net, path, args, units, tech_layers, cut_between, vias, instances, macros, grid, cells, outer, pads, blocks, core_ma):
    # Grid wires, the straps to the pads, and the pads' own supply pins
    wires = defaultdict(Bins)
    for layer, box, shape in grid["rects"]:
        beyond = outer is not None and not (outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3])
        wires[layer].add(box, "pad connection" if beyond else "grid")
    wildcard = {pin for owner, pin in grid["pins"] if owner == "*"}
    named = defaultdict(set)
    for owner, pin in grid["pins"]:
        named[owner].add(pin)
    for name, (master, origin, orient) in instances.items():
        macro = macros[master]
        if not macro["class"].startswith(("PAD", "COVER")):
            continue
        for pin in (wildcard | named.get(name, set())) & set(macro["pins"]):
            for layer, rect in macro["pins"][pin]:
                wires[layer].add(to_dbu(place(rect, orient, macro["size"]), origin, units), "pad connection")

    # Supply pins of the other cells and macros on this net, turned once for each master and orientation
    turned = {}

    def on_cell_pin(x, y, layer):
        for _, (name, pad) in ((box, owner) for box, owner in cells.at(x, y) if inside(box, x, y)):
            master, origin, orient = instances[name]
            if pad:
                continue
            if (master, orient, layer) not in turned:
                macro = macros[master]
                turned[master, orient, layer] = [to_dbu(place(rect, orient, macro["size"]), (0, 0), units)
                                                 for pin in (wildcard | named.get(name, set())) & set(macro["pins"])
                                                 for on, rect in macro["pins"][pin] if on == layer]
            if any(inside((b[0] + origin[0], b[1] + origin[1], b[2] + origin[0], b[3] + origin[1]), x, y)
                   for b in turned[master, orient, layer]):
                return True
        return False
    via_bins = defaultdict(Bins)
    for number, (name, x, y, _) in enumerate(grid["vias"]):
        via = vias[name]
        metal = [rect for layer, rects in via["rects"].items() if layer != via["cut"] for rect in rects]
        box = (x + min(r[0] for r in metal), y + min(r[1] for r in metal), x + max(r[2] for r in metal), y + max(r[3] for r in metal))
        kind = "pad connection" if outer is not None and not inside(outer, x, y) else "grid"
        via_bins[via["cut"]].add(box, (number, via["cuts"], kind))
        for layer, rects in via["rects"].items():
            if layer != via["cut"]:
                for r in rects:
                    wires[layer].add((x + r[0], y + r[1], x + r[2], y + r[3]), kind)

    # Layers that carry the net's wires or via cuts in the layout, each of which must carry current
    drawn = {layer for layer, _, _ in grid["rects"]} | {vias[name]["cut"] for name, _, _, _ in grid["vias"]}

    # Rows of the current file, scaled once to the judged power
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise Fault(f"cannot read {path}: {error}")
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            raise Fault(f"{path} is empty")
        header = [column.strip() for column in header]
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise Fault(f"{path} lacks the columns {', '.join(missing)}")
        where = [header.index(column) for column in COLUMNS]
        items = defaultdict(list)
        via_rows = {}
        unclassified = []
        pad_current = dict.fromkeys(pads, 0.0)
        rows = 0
        cell_rows = 0
        for line, row in enumerate(reader, 2):
            if not row:
                continue
            try:
                layer0, x0, y0, layer1, x1, y1, current = (row[index].strip() for index in where)
                x0, y0, x1, y1 = (round(float(value) * units) for value in (x0, y0, x1, y1))
                current = abs(float(current)) * 1e3 * args.scale
            except (IndexError, ValueError):
                raise Fault(f"{path}:{line}: cannot read the row {','.join(row)!r}")
            if not math.isfinite(current) or layer0 not in tech_layers or layer1 not in tech_layers:
                raise Fault(f"{path}:{line}: cannot read the row {','.join(row)!r}")
            rows += 1

            # A pad's current is what crosses the edge of its feed box, on any layer
            for pad, box in pads.items():
                if inside(box, x0, y0) != inside(box, x1, y1):
                    pad_current[pad] += current

            if layer0 == layer1:
                found = metal_width(wires[layer0], x0, y0, x1, y1)
                if found:
                    width, kind = found
                    limit = DERATING * tech_layers[layer0]["limit"] * width / units
                    items[kind, layer0].append((current / limit, current, f"{width / units:.3g} um", limit, (x0, y0, x1, y1)))
                    continue
            else:
                cut = cut_between.get((layer0, layer1)) or cut_between.get((layer1, layer0))
                # The solver merges nodes that lie close together, so an end of a via's resistor can
                # lie just outside the via. The via is then the one that the resistor's span touches.
                span = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                found = sorted((not (inside(box, x0, y0) or inside(box, x1, y1)), distance(box, span), item)
                               for box, item in (via_bins[cut].over(span) if cut else ()) if distance(box, span) == 0)
                if found:
                    number, cuts, kind = found[0][2]
                    entry = via_rows.setdefault(number, [0.0, 0, cuts, kind, cut, (x0, y0, x1, y1)])
                    if current > entry[0]:
                        entry[0], entry[5] = current, (x0, y0, x1, y1)
                    entry[1] += 1
                    continue
            # A resistor that enters a cell's or a macro's own supply pin is the cell's metal, which
            # its library covers. Each of its ends lies on that pin or on the grid.
            pin0, pin1 = on_cell_pin(x0, y0, layer0), on_cell_pin(x1, y1, layer1)
            if (pin0 or pin1) and (pin0 or on_metal(wires[layer0], x0, y0)) and (pin1 or on_metal(wires[layer1], x1, y1)):
                cell_rows += 1
                continue
            unclassified.append((line, row))

    # A via array that the solver splits into several resistors is judged by its worst one, as if
    # each carried an equal share of the cuts.
    for number, (worst, count, cuts, kind, cut, points) in via_rows.items():
        per_cut = worst * count / cuts
        limit = DERATING * tech_layers[cut]["limit"]
        items[kind, cut].append((per_cut / limit, worst * count, f"{cuts} cuts", limit * cuts, points))

    order = {name: entry["level"] for name, entry in tech_layers.items()}
    read = sorted({layer for _, layer in items}, key=order.get)
    metals = [layer for layer in read if tech_layers[layer]["type"] == "ROUTING"]
    cuts = [layer for layer in read if tech_layers[layer]["type"] == "CUT"]
    print(f"\n{net}: {rows} resistors read from {path}")
    print(f"{net}: metal layers {', '.join(metals) or 'none'}; via layers {', '.join(cuts) or 'none'}")
    print(f"{net}: pads {', '.join(sorted(pads))}")

    def place_text(points):
        x0, y0, x1, y1 = points
        return f"({x0 / units:.2f}, {y0 / units:.2f}) to ({x1 / units:.2f}, {y1 / units:.2f})"

    def over(points):
        x, y = (points[0] + points[2]) // 2, (points[1] + points[3]) // 2
        return next((name for box, name in blocks if inside(box, x, y)), "")

    # Worst of each class and layer
    violations = 0
    print(f"{'class':<16}{'layer':<11}{'items':>8}{'above':>7}{'current (mA)':>14}{'size':>11}{'limit (mA)':>12}{'use':>8}  place (um)")
    for kind, layer in sorted(items, key=lambda key: (key[0] != "grid", order[key[1]])):
        entries = items[kind, layer]
        over_limit = sum(1 for entry in entries if entry[0] > 1.0)
        violations += over_limit
        ratio, current, size, limit, points = max(entries)
        print(f"{kind:<16}{layer:<11}{len(entries):>8}{over_limit:>7}{current:>14.4g}{size:>11}{limit:>12.4g}{ratio:>8.1%}  "
              f"{place_text(points)}" + ("  VIOLATION" if ratio > 1.0 else ""))

    # Each pad: its current, and the worst item of the metal and vias that join it to the ring
    by_pad = defaultdict(list)
    for kind, layer in items:
        if kind != "pad connection":
            continue
        for entry in items[kind, layer]:
            points = entry[4]
            span = (min(points[0], points[2]), min(points[1], points[3]), max(points[0], points[2]), max(points[1], points[3]))
            nearest = min(pads, key=lambda pad: distance(pads[pad], span))
            by_pad[nearest].append((entry, layer))
    print(f"{'pad':<28}{'pad (mA)':>10}  {'layer':<11}{'current (mA)':>14}{'size':>11}{'limit (mA)':>12}{'use':>8}  place (um)")
    dead = []
    for pad in sorted(pads):
        if pad_current[pad] <= 0.0:
            dead.append(pad)
        if by_pad[pad]:
            (ratio, current, size, limit, points), layer = max(by_pad[pad])
            print(f"{pad:<28}{pad_current[pad]:>10.4g}  {layer:<11}{current:>14.4g}{size:>11}{limit:>12.4g}{ratio:>8.1%}  {place_text(points)}")
        else:
            print(f"{pad:<28}{pad_current[pad]:>10.4g}  no pad connection items")
    delivered, drawn_ma = sum(pad_current.values()), core_ma
    print(f"{net}: the pads deliver {delivered:.4g} mA in all, for {drawn_ma:.4g} mA of the core")

    # Worst items of the net
    ranked = sorted(((entry, kind, layer) for (kind, layer), entries in items.items() for entry in entries), reverse=True)
    print(f"{'rank':<6}{'class':<16}{'layer':<11}{'current (mA)':>14}{'size':>11}{'limit (mA)':>12}{'use':>8}  {'place (um)':<44}over")
    for rank, ((ratio, current, size, limit, points), kind, layer) in enumerate(ranked[:args.worst], 1):
        print(f"{rank:<6}{kind:<16}{layer:<11}{current:>14.4g}{size:>11}{limit:>12.4g}{ratio:>8.1%}  {place_text(points):<44}{over(points)}")

    # Verdict of the net
    problems = []
    if rows == 0:
        problems.append("no resistors")
    absent = sorted(drawn - set(read), key=order.get)
    if absent:
        problems.append(f"{path} has no resistor on {', '.join(absent)}, where the layout has wires of {net}")
    if dead:
        problems.append(f"no current enters at {', '.join(dead)}")
    if abs(delivered - drawn_ma) > BALANCE * drawn_ma:
        problems.append(f"the pads deliver {delivered:.4g} mA, while the core draws {drawn_ma:.4g} mA")
    for line, row in unclassified[:10]:
        print(f"{net}: unclassified, {path}:{line}: {','.join(row)}")
    if unclassified:
        problems.append(f"{len(unclassified)} resistors lie on no grid wire, via or pad")
    if violations:
        problems.append(f"items over the limit: {violations}")
    print(f"{net}: {cell_rows} resistors inside cells and macros are left to their libraries")

    def worst_of(kinds):
        found = [(max(items[key])[0], key[1]) for key in items if key[0] in kinds and tech_layers[key[1]]["type"] in kinds[key[0]]]
        return f"{max(found)[0]:.1%} ({max(found)[1]})" if found else "none"
    worst_pad = max(((max(entries)[0][0], pad, max(entries)[1]) for pad, entries in by_pad.items()), default=None)
    line = (f"{net}: worst grid wire {worst_of({'grid': ('ROUTING',)})}, worst via {worst_of({'grid': ('CUT',), 'pad connection': ('CUT',)})}, "
            + (f"worst pad connection {worst_pad[0]:.1%} ({worst_pad[1]}, {worst_pad[2]})" if worst_pad else "no pad connection"))
    for problem in problems:
        print(f"{net}: {problem}")
    if problems:
        return 1, line + "; FAIL"
    print(f"{net}: no violations")
    return 0, line


if __name__ == "__main__":
    main()
