#!/usr/bin/env python3
"""Decap cells beside every other cell of the library, under the kit's DRC deck, with a filler control."""
import argparse
import collections
import json
import math
import os
import re
import shutil
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
PLATFORM = f"{FLOW_HOME}/platforms/ihp-sg13g2"
CELL_LEF = f"{PLATFORM}/lef/sg13g2_stdcell.lef"
CELL_LAYOUTS = f"{PLATFORM}/gds/sg13g2_stdcell.gds"
KLAYOUT_TECH = f"{PDK_ROOT}/ihp-sg13g2/libs.tech/klayout"
DRC_DECK = f"{KLAYOUT_TECH}/tech/drc/run_drc.py"

SITE = 480
ROW = 3780
BOUNDARY = (189, 4)
COLUMNS = 8
COLUMN_GAP = 6000

# Filler of the same width for each decap, widest first
FILLER_FOR = {
    "sg13g2_decap_4": ["sg13g2_fill_4"],
    "sg13g2_decap_8": ["sg13g2_fill_4", "sg13g2_fill_2", "sg13g2_fill_1"],
}

# Row orientations as DEF names them: (rotation, mirror about x) in KLayout's terms
ORIENTATIONS = {"N": (0, False), "FN": (2, True), "FS": (0, True), "S": (2, False)}


def fail(message):
    sys.stderr.write(f"decap_drc: {message}\n")
    sys.exit(1)


# Core masters of the LEF
def read_masters(path):
    text = open(path).read()
    masters = {}
    for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
        kind = re.search(r"CLASS ([A-Z ]+?) ;", body).group(1)
        width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body).groups()
        if kind.startswith("CORE"):
            masters[name] = (kind, round(float(width) * 1000), round(float(height) * 1000))
    return masters


def placement(transform_code, x, y, width):
    rotation, mirror = ORIENTATIONS[transform_code]
    dx = width if rotation == 2 else 0
    dy = ROW if (rotation == 2) != mirror else 0
    return db.Trans(rotation, mirror, x + dx, y + dy)


# One tile: a row and a flipped row above it, sharing VDD
#   row 0 (N):  neighbour, decap, neighbour FN, decap FN, neighbour
#   row 1 (FS): decap, neighbour, decap S, neighbour S, decap
# The four abutments in each row put each side of the neighbour against each side of the decap.
def tile_rows(decap, neighbour):
    return [
        [("neighbour", neighbour, "N"), ("decap", decap, "N"), ("neighbour", neighbour, "FN"),
         ("decap", decap, "FN"), ("neighbour", neighbour, "N")],
        [("decap", decap, "FS"), ("neighbour", neighbour, "FS"), ("decap", decap, "S"),
         ("neighbour", neighbour, "S"), ("decap", decap, "FS")],
    ]


def tile_width(masters, decap, neighbour):
    return max(sum(masters[master][1] for _, master, _ in slots) for slots in tile_rows(decap, neighbour))


def build(masters, decaps, neighbours, control, top_name, gds_path):
    layout = db.Layout()
    layout.read(CELL_LAYOUTS)
    if abs(layout.dbu - 0.001) > 1e-9:
        fail(f"cell layouts have a database unit of {layout.dbu}")
    boundary_layer = layout.find_layer(*BOUNDARY)
    top = layout.create_cell(top_name)

    # Layouts against the LEF
    for name, (_, width, height) in masters.items():
        cell = layout.cell(name)
        if cell is None:
            fail(f"{name} has no layout")
        box = db.Region(cell.begin_shapes_rec(boundary_layer)).bbox()
        if (box.left, box.bottom, box.width(), box.height()) != (0, 0, width, height):
            fail(f"{name}: boundary {box} against the LEF's {width} x {height}")
        if width % SITE or height != ROW:
            fail(f"{name} is off the site grid")

    tiles = [(decap, neighbour) for decap in decaps for neighbour in neighbours]
    per_column = math.ceil(len(tiles) / COLUMNS)
    slots = []
    tile_boxes = []
    column_x = 0
    for column in range(COLUMNS):
        members = tiles[column * per_column:(column + 1) * per_column]
        if not members:
            break
        for position, (decap, neighbour) in enumerate(members):
            y = 2 * ROW * position
            tile = len(tile_boxes)
            tile_boxes.append({"decap": decap, "neighbour": neighbour,
                               "box": [column_x, y, column_x + tile_width(masters, decap, neighbour), y + 2 * ROW]})
            for row, row_slots in enumerate(tile_rows(decap, neighbour)):
                x = column_x
                row_y = y + row * ROW
                for role, master, orientation in row_slots:
                    width = masters[master][1]
                    placed = FILLER_FOR.get(master, [master]) if control else [master]
                    if sum(masters[part][1] for part in placed) != width:
                        fail(f"fillers for {master} differ in width")
                    part_x = x
                    for part in placed:
                        part_width = masters[part][1]
                        top.insert(db.CellInstArray(layout.cell(part).cell_index(),
                                                    placement(orientation, part_x, row_y, part_width)))
                        part_x += part_width
                    slots.append({"tile": tile, "row": row, "role": role, "master": master,
                                  "placed": placed, "orientation": orientation,
                                  "box": [x, row_y, x + width, row_y + ROW]})
                    x += width
        column_x += max(tile_width(masters, decap, neighbour) for decap, neighbour in members) + COLUMN_GAP

    # Placed boundaries against the intended slots
    placed_area = db.Region(top.begin_shapes_rec(boundary_layer)).merged().area()
    slot_area = sum((slot["box"][2] - slot["box"][0]) * ROW for slot in slots)
    if placed_area != slot_area:
        fail(f"placed boundaries cover {placed_area} nm2, slots {slot_area} nm2")

    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(gds_path, options)
    return {"top": top_name, "tiles": tile_boxes, "slots": slots,
            "size_um": [round(v / 1000, 2) for v in (top.bbox().width(), top.bbox().height())]}


# Probe: one Metal1 bar 0.17 um left of each decap's left finger, which M1.b must flag, and one
# 0.18 um right of its right finger, which it must pass
def build_probe(masters, decaps, top_name, gds_path):
    layout = db.Layout()
    layout.read(CELL_LAYOUTS)
    top = layout.create_cell(top_name)
    metal1 = layout.layer(8, 0)
    x = 2000
    for decap in decaps:
        cell = layout.cell(decap)
        width = masters[decap][1]
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, 0)))
        fingers = db.Region(cell.begin_shapes_rec(metal1)).merged()
        band = (fingers & db.Region(db.Box(0, 2400, width, 3200))).bbox()
        top.shapes(metal1).insert(db.Box(x + band.left - 170 - 160, 2400, x + band.left - 170, 3200))
        top.shapes(metal1).insert(db.Box(x + band.right + 180, 2400, x + band.right + 180 + 160, 3200))
        x += width + 4000
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(gds_path, options)


# Closest drawn Metal1 from a decap slot to the other cells of its tile (um). The rails are cut out
# first, since every cell shares them.
def closest_approach(gds_path, design, reach=400):
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    metal1 = layout.find_layer(8, 0)
    slot_metal = collections.defaultdict(db.Region)
    boxes = [db.Box(*slot["box"]) for slot in design["slots"]]
    for instance in top.each_inst():
        centre = instance.bbox_per_layer(layout.find_layer(*BOUNDARY)).center()
        owner = next(index for index, box in enumerate(boxes) if box.contains(centre))
        slot_metal[owner] += db.Region(instance.cell.begin_shapes_rec(metal1)).transformed(instance.trans)

    closest = {}
    for tile_index, tile in enumerate(design["tiles"]):
        left, bottom, right, top_edge = tile["box"]
        rails = db.Region()
        for y in range(bottom, top_edge + 1, ROW):
            rails.insert(db.Box(left - 1000, y - 220, right + 1000, y + 220))
        members = [index for index, slot in enumerate(design["slots"]) if slot["tile"] == tile_index]
        for index in members:
            if design["slots"][index]["role"] != "decap":
                continue
            own = slot_metal[index] - rails
            others = db.Region()
            for other in members:
                if other != index:
                    others += slot_metal[other]
            others -= rails
            for pair in own.separation_check(others, reach).each():
                key = (tile["decap"], tile["neighbour"])
                closest[key] = min(closest.get(key, reach), pair.distance())
    return closest


def run_deck(gds_path, top_name, run_dir, cores, tables=()):
    shutil.rmtree(run_dir, ignore_errors=True)
    os.makedirs(run_dir)
    command = [sys.executable, DRC_DECK, f"--path={gds_path}", f"--topcell={top_name}",
               f"--run_dir={run_dir}", f"--mp={cores}", "--no_density"]
    command += [f"--table={table}" for table in tables]
    environment = dict(os.environ, PDK="ihp-sg13g2", PDK_ROOT=PDK_ROOT, KLAYOUT_PATH=KLAYOUT_TECH)
    start = time.time()
    with open(f"{run_dir}/run_drc.out", "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment)
    seconds = time.time() - start
    log = open(f"{run_dir}/run_drc.out").read()

    # The deck's parallel mode logs a crashed part and goes on, so a crash is looked for in the log
    if result.returncode not in (0, 1):
        fail(f"{top_name}: DRC ended with status {result.returncode}")
    for pattern in ("generated an exception", "Traceback", "did not generate"):
        if pattern in log:
            fail(f"{top_name}: DRC log has '{pattern}' ({run_dir}/run_drc.out)")
    reports = [name for name in os.listdir(run_dir) if name.endswith(".lyrdb")]
    if len(reports) != 1:
        fail(f"{top_name}: expected one report in {run_dir}, found {reports}")
    return " ".join(command), f"{run_dir}/{reports[0]}", seconds


# Markers in top cell coordinates, once each. Deep mode may report one violation in the top cell
# and again in a placed cell's own coordinates.
def read_markers(report_path):
    database = rdb.ReportDatabase("")
    database.load(report_path)
    names = {category.rdb_id(): category.name() for category in database.each_category()}

    def to_top(cell_id):
        references = list(database.cell_by_id(cell_id).each_reference())
        if not references:
            return [db.DCplxTrans()]
        return [outer * reference.trans for reference in references for outer in to_top(reference.parent_cell_id)]

    markers = set()
    for item in database.each_item():
        box = db.DBox()
        for value in item.each_value():
            for kind in ("polygon", "box", "edge_pair", "edge", "path"):
                if getattr(value, f"is_{kind}")():
                    box += getattr(value, kind)().bbox()
        for transform in to_top(item.cell_id()):
            placed = transform * box
            markers.add((names[item.category_id()], round(placed.left, 3), round(placed.bottom, 3),
                         round(placed.right, 3), round(placed.top, 3)))
    return sorted(set(names.values())), [(rule, db.DBox(*corners)) for rule, *corners in sorted(markers)]


# Each marker goes to its tile, and to the decap slots and neighbour slots that it touches
def attribute(design, markers):
    counts = collections.Counter()
    places = collections.defaultdict(list)
    for rule, box in markers:
        near = box.enlarged(0.01, 0.01)
        touched = [slot for slot in design["slots"]
                   if near.overlaps(db.DBox(*[value / 1000 for value in slot["box"]]))]
        roles = sorted({slot["role"] for slot in touched})
        if not touched:
            key = ("none", "none", rule, "outside the rows")
        else:
            tile = design["tiles"][touched[0]["tile"]]
            decap_slots = [slot for slot in touched if slot["role"] == "decap"]
            if decap_slots and len(roles) == 2:
                where = "decap and neighbour"
            elif decap_slots:
                where = "decap alone" if len(decap_slots) == 1 else "decap and decap"
            else:
                where = "neighbour alone"
            key = (tile["decap"], tile["neighbour"], rule, where)
        counts[key] += 1
        places[key].append(f"({box.center().x:.3f}, {box.center().y:.3f})")
    return counts, places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="/var/cache/decap_drc")
    parser.add_argument("--cores", type=int, default=4)
    arguments = parser.parse_args()
    if not 1 <= arguments.cores <= 4:
        fail("--cores must be 1 to 4")
    os.makedirs(arguments.work, exist_ok=True)

    masters = read_masters(CELL_LEF)
    decaps = sorted(name for name in masters if "decap" in name)
    if decaps != sorted(FILLER_FOR):
        fail(f"the LEF's decap cells are {decaps}")
    neighbours = sorted(masters)

    summary = {"decaps": decaps, "neighbours": neighbours, "runs": {}}

    # Probe first, so that a deck that cannot see M1.b stops the run
    probe_gds = f"{arguments.work}/decap_drc_probe.gds"
    build_probe(masters, decaps, "decap_drc_probe", probe_gds)
    command, report_path, seconds = run_deck(probe_gds, "decap_drc_probe", f"{arguments.work}/probe_drc",
                                             arguments.cores, tables=["metal1"])
    _, markers = read_markers(report_path)
    probe_rules = collections.Counter(rule for rule, _ in markers)
    if probe_rules != {"M1.b": len(decaps)}:
        fail(f"probe: expected {len(decaps)} M1.b markers, got {dict(probe_rules)}")
    summary["runs"]["probe"] = {"command": command, "report": report_path, "seconds": round(seconds, 1),
                                "counts": dict(probe_rules)}
    print(f"probe: {dict(probe_rules)} in {seconds:.0f} s")

    # Decap block and filler control
    for case, control in (("decap", False), ("control", True)):
        top_name = f"decap_drc_{case}"
        gds_path = f"{arguments.work}/{top_name}.gds"
        design = build(masters, decaps, neighbours, control, top_name, gds_path)
        with open(f"{arguments.work}/{top_name}.json", "w") as file:
            json.dump(design, file, indent=1)
        command, report_path, seconds = run_deck(gds_path, top_name, f"{arguments.work}/{case}_drc", arguments.cores)
        rules, markers = read_markers(report_path)
        counts, places = attribute(design, markers)
        closest = closest_approach(gds_path, design)
        summary["runs"][case] = {
            "command": command, "report": report_path, "seconds": round(seconds, 1),
            "size_um": design["size_um"], "instances": len(design["slots"]), "rules_checked": len(rules),
            "markers": len(markers),
            "counts": [[*key, count, places[key][:3]] for key, count in sorted(counts.items())],
            "closest_um": [[*key, round(distance / 1000, 3)] for key, distance in sorted(closest.items())],
        }
        print(f"{case}: {len(markers)} markers from {len(rules)} rules in {seconds:.0f} s, "
              f"block {design['size_um'][0]} x {design['size_um'][1]} um")

    with open(f"{arguments.work}/summary.json", "w") as file:
        json.dump(summary, file, indent=1)

    # Cases against the control
    table = collections.defaultdict(lambda: [0, 0])
    for column, case in enumerate(("decap", "control")):
        for decap, neighbour, rule, where, count, _ in summary["runs"][case]["counts"]:
            table[(decap, neighbour, rule, where)][column] += count
    for decap in decaps:
        for case in ("decap", "control"):
            nearest = sorted((distance, neighbour) for name, neighbour, distance in summary["runs"][case]["closest_um"]
                             if name == decap)[:4]
            print(f"closest Metal1 at {decap} slots, {case}: " + ", ".join(f"{neighbour} {distance}" for distance, neighbour in nearest))

    if not table:
        print("no markers in either block")
    print(f"{'decap':16s} {'neighbour':22s} {'rule':10s} {'where':22s} {'decap':>6s} {'control':>7s}")
    for (decap, neighbour, rule, where), (with_decap, with_filler) in sorted(table.items()):
        print(f"{decap:16s} {neighbour:22s} {rule:10s} {where:22s} {with_decap:6d} {with_filler:7d}")


if __name__ == "__main__":
    main()
