#!/usr/bin/env python3
"""Static IR drop of each rail at a multiple of the workload's power, from the sign-off run's solution."""

import argparse
import csv
import json
import math
import os
import re
import sys

from em_check import Fault, read_macros, place, to_dbu, section

LIMIT_PCT = 2.0
TILE_UM = 10.0

DROP_TEXT = re.compile(r"^(?P<pct>[-+0-9.eE]+) % \(at most [-+0-9.eE]+\), (?P<mv>[-+0-9.eE]+) mV at (?P<where>.+)$")
NODE_TEXT = re.compile(r"^(?P<name>\S+) \((?P<x>[-+0-9.eE]+), (?P<y>[-+0-9.eE]+)\)$")
COLUMNS = ("Instance", "X location", "Y location", "Voltage")


def fail(message):
    print(f"ir figure: {message}")
    print("IR FIGURE FAIL")
    sys.exit(1)


# Sign-off report

def read_report(path, rails):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")

    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        fail(f"{path} has no ir check; it ran {', '.join(report.get('checks', {})) or 'nothing'}")
    if check.get("status") not in ("pass", "fail"):
        fail(f"the ir check ended as {check.get('status')!r}: "
             + "; ".join(item.get("text", "") for item in check.get("items", [])))

    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        node = NODE_TEXT.match(match["where"]) if match else None
        if not node:
            fail(f"cannot read the figure of {name}: {item.get('text')!r}")
        drops[name[len("drop/"):]] = {"pct": float(match["pct"]), "mv": float(match["mv"]), "node": node["name"],
                                      "x": float(node["x"]), "y": float(node["y"])}

    missing = [rail for rail in rails if rail not in drops]
    if missing:
        fail(f"no drop is reported for {', '.join(missing)}")

    figure = report.get("figures", {}).get("ir_drop_pct")
    worst = max(drop["pct"] for drop in drops.values())
    if not isinstance(figure, (int, float)) or abs(figure - worst) > 1e-3 * max(1.0, abs(worst)):
        fail(f"the rails' worst drop ({worst:.4g} %) does not match the run's ir_drop_pct ({figure!r})")
    return drops


# Layout: die, macros and each rail's pads

def read_layout(path, cell_lefs, rails):
    try:
        macros = read_macros(cell_lefs)
        with open(path) as stream:
            text = stream.read()
    except (Fault, OSError) as error:
        fail(f"cannot read the layout: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        fail(f"{path} states no UNITS DISTANCE MICRONS or no rectangular DIEAREA")
    units = int(units.group(1))
    layout = {"die": [int(value) / units for value in die.groups()], "macros": [], "pads": {}, "use": {}}

    instances = {}
    for name, master, rest in re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        if not placed or master not in macros or macros[master]["size"] is None:
            continue
        macro = macros[master]
        origin, orient = (int(placed.group(1)), int(placed.group(2))), placed.group(3)
        box = [value / units for value in to_dbu(place((0.0, 0.0) + macro["size"], orient, macro["size"]), origin, units)]
        instances[name] = (macro, box)
        if macro["class"].startswith("BLOCK"):
            layout["macros"].append([name, box])

    special = section(text, "SPECIALNETS")
    for rail in rails:
        match = re.search(rf"^\s*-\s+{re.escape(rail)}\s([^;]*?)(?:\+\s*ROUTED|;)", special, re.S | re.M)
        use = re.search(r"\+\s*USE\s+(POWER|GROUND)", match.group(1)) if match else None
        if not use:
            fail(f"{path} has no special net {rail} of USE POWER or GROUND")
        layout["use"][rail] = use.group(1)
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(1).split("+")[0])
        layout["pads"][rail] = [[owner, instances[owner][1]] for owner, _ in pins
                                if owner in instances and instances[owner][0]["class"].startswith(("PAD", "COVER"))]
    return layout


# Voltages of every cell pin on a rail

def read_voltages(path, power, supply):
    """Drop (V) at every pin, as (instance, x, y, drop); a ground rail's drop is its rise above 0 V."""
    try:
        stream = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    pins = []
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        header = [column.strip() for column in header]
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path} lacks the columns {', '.join(missing)}")
        where = [header.index(column) for column in COLUMNS]
        for line, row in enumerate(reader, 2):
            if not row:
                continue
            try:
                name, x, y, volts = (row[index].strip() for index in where)
                x, y, volts = float(x), float(y), float(volts)
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise ValueError
            except (IndexError, ValueError):
                fail(f"{path}:{line}: cannot read the row {','.join(row)!r}")
            pins.append((name, x, y, supply - volts if power else volts))
    if not pins:
        fail(f"{path} holds no pins")
    return pins


def region(layout, rail, x, y):
    """Where a node lies: in a macro or among the standard cells, and its nearest pad of the rail."""
    inside = next((name for name, box in layout["macros"] if box[0] <= x <= box[2] and box[1] <= y <= box[3]), None)
    text = f"over {inside}" if inside else "standard cells"
    pads = layout["pads"][rail]
    if pads:
        def gap(box):
            return math.hypot(max(box[0] - x, x - box[2], 0), max(box[1] - y, y - box[3], 0))
        name, box = min(pads, key=lambda pad: gap(pad[1]))
        text += f", {gap(box):.0f} um from pad {name}"
    return text


def tiles(layout, pins):
    """Worst drop of every tile of the die; None where a tile holds no pin."""
    x0, y0, x1, y1 = layout["die"]
    columns, rows = math.ceil((x1 - x0) / TILE_UM), math.ceil((y1 - y0) / TILE_UM)
    grid = [[None] * columns for _ in range(rows)]
    for _, x, y, drop in pins:
        column = min(max(int((x - x0) // TILE_UM), 0), columns - 1)
        row = min(max(int((y - y0) // TILE_UM), 0), rows - 1)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    return grid


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("--voltage", nargs="+", required=True, help="NET.voltage.csv files of the sign-off run")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the sign-off run")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEFs of the macros and pads placed")
    parser.add_argument("--scale", type=float, required=True, help="power at which the drop is judged, over the workload's")
    parser.add_argument("--supply", type=float, required=True, help="core supply in V at the corner of the power run")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"], help="supply nets that must be judged")
    parser.add_argument("--tiles", help="folder for each rail's drop map (RAIL.tiles.json)")
    args = parser.parse_args()
    if not (math.isfinite(args.scale) and args.scale > 0 and math.isfinite(args.supply) and args.supply > 0):
        fail(f"the scale ({args.scale:g}) and the supply ({args.supply:g} V) must be positive")

    drops = read_report(args.report, args.rails)
    layout = read_layout(args.layout, args.cell_lef, args.rails)
    files = {os.path.basename(path).split(".")[0]: path for path in args.voltage}
    missing = [rail for rail in args.rails if rail not in files]
    if missing:
        fail(f"no voltage file for {', '.join(missing)}")

    # Each rail's solution must be the one that the report judged: same supply, same worst drop and node
    rails = {}
    for rail in args.rails:
        drop = drops[rail]
        if drop["pct"] > 0 and abs(drop["mv"] / (10 * drop["pct"]) - args.supply) > 0.01 * args.supply:
            fail(f"the report's {rail} drop of {drop['mv']:g} mV is {drop['pct']:g} %, so its supply is "
                 f"{drop['mv'] / (10 * drop['pct']):.3g} V, not {args.supply:g} V")
        pins = read_voltages(files[rail], layout["use"][rail] == "POWER", args.supply)
        worst = max(pins, key=lambda pin: pin[3])
        worst_pct = 100 * worst[3] / args.supply
        tolerance = max(5e-3 * drop["pct"], 1e-4)
        at_node = [pin[3] for pin in pins if pin[0] == drop["node"]]
        if abs(worst_pct - drop["pct"]) > tolerance or not at_node or 100 * max(at_node) / args.supply < drop["pct"] - tolerance:
            fail(f"the worst {rail} drop in {files[rail]} ({worst_pct:.4g} % at {worst[0]}) does not match the report's "
                 f"({drop['pct']:.4g} % at {drop['node']})")
        rails[rail] = {"pins": len(pins), "pct": drop["pct"], "mv": 1e3 * worst[3], "node": drop["node"],
                       "x": drop["x"], "y": drop["y"], "tiles": tiles(layout, pins)}

    # A static solution is linear in the load currents, so the judged drop is the workload's drop
    # times the scale. This is the one place where it is applied.
    for figures in rails.values():
        figures["scaled_pct"] = args.scale * figures["pct"]
        figures["scaled_mv"] = args.scale * figures["mv"]
        figures["tiles"] = [[None if value is None else args.scale * 1e3 * value for value in row] for row in figures["tiles"]]

    print(f"Static drop at {args.scale:g} times the workload's power, scaled from the sign-off run at {args.supply:g} V")
    for rail in args.rails:
        pads = ", ".join(name for name, _ in layout["pads"][rail]) or "none"
        print(f"{rail}: {rails[rail]['pins']} pins read from {files[rail]}, {layout['use'][rail].lower()} rail, pads {pads}")
    print(f"{'rail':<8}{'workload (%)':>14}{'workload (mV)':>15}{'scaled (%)':>12}{'scaled (mV)':>13}{'limit (%)':>11}  worst node (um)")
    violations = 0
    for rail in args.rails:
        figures = rails[rail]
        over = figures["scaled_pct"] > LIMIT_PCT
        violations += over
        print(f"{rail:<8}{figures['pct']:>14.4f}{figures['mv']:>15.3f}{figures['scaled_pct']:>12.4f}{figures['scaled_mv']:>13.3f}"
              f"{LIMIT_PCT:>11.2f}  {figures['node']} ({figures['x']:.2f}, {figures['y']:.2f})" + ("  VIOLATION" if over else ""))
    for rail in args.rails:
        figures = rails[rail]
        print(f"{rail}: worst node {figures['node']}, {region(layout, rail, figures['x'], figures['y'])}")
    if layout["macros"]:
        print("note: the SRAMs' load currents rest on their Liberty power and LEF abstracts, so the drop over them is an estimate")

    # Drop maps
    if args.tiles:
        try:
            os.makedirs(args.tiles, exist_ok=True)
            for rail in args.rails:
                figures = rails[rail]
                with open(os.path.join(args.tiles, f"{rail}.tiles.json"), "w") as stream:
                    json.dump({"rail": rail, "tile_um": TILE_UM, "die": layout["die"], "tiles": figures["tiles"],
                               "macros": layout["macros"], "pads": layout["pads"][rail],
                               "worst": {"node": figures["node"], "x": figures["x"], "y": figures["y"],
                                         "mv": figures["scaled_mv"], "pct": figures["scaled_pct"]},
                               "limit_mv": 10 * LIMIT_PCT * args.supply, "scale": args.scale}, stream)
        except OSError as error:
            fail(f"cannot write the drop maps: {error}")
        print(f"drop maps of {', '.join(args.rails)} in {args.tiles}")

    if violations:
        print(f"IR FIGURE FAIL: {violations} of {len(args.rails)} rails above {LIMIT_PCT} %")
        sys.exit(1)
    worst = max(rails, key=lambda rail: rails[rail]["scaled_pct"])
    print(f"IR FIGURE PASS: worst rail {worst} {rails[worst]['scaled_pct']:.4f} % of {LIMIT_PCT} %")


if __name__ == "__main__":
    main()
