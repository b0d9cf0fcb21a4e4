#!/usr/bin/env python3
"""The kit's rule TM2.bR on a GDS, as its design rule reads.

TM2.bR: the space of TopMetal2 lines, where at least one line is wider than 5.0 um and their
parallel run is more than 50.0 um, is at least 5.0 um.

The kit's KLayout deck checks TopMetal2 against its own wide parts with a two-layer separation,
which reports a narrow line beside a wide one but neither two wide lines nor a notch in a wide
line (seen on this check's cases). The sign-off command's DRC does not report two wide lines
either. This script checks every space and notch of drawn TopMetal2 shorter than 5.0 um with a
projection of more than 50.0 um, and keeps those whose run lies along a part wider than 5.0 um.

    python3 scripts/tm2_spacing.py --gds FILE [--top CELL]

The verdict is the last line: TM2 SPACING PASS, or TM2 SPACING FAIL with the reason.
"""
import argparse
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def fail(reason):
    print(f"TM2 SPACING FAIL: {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="top cell; by default the layout's only top cell")
    args = parser.parse_args()

    if not os.path.isfile(args.gds) or os.path.getsize(args.gds) == 0:
        fail(f"no layout at {args.gds}")

    # Only drawn TopMetal2 is read
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    layer_map.map(db.LayerInfo(*TOPMETAL2), 0)
    options.set_layer_map(layer_map, False)
    layout = db.Layout()
    try:
        layout.read(args.gds, options)
    except RuntimeError as error:
        fail(f"KLayout cannot read {args.gds}: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"{args.gds} has no cell {args.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{args.gds} has {len(tops)} top cells; name one with --top")
        top = tops[0]
    layer = layout.find_layer(db.LayerInfo(*TOPMETAL2))
    if layer is None:
        fail(f"{args.gds} has no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]})")

    dbu = layout.dbu
    space = round(SPACE_UM / dbu)
    half_wide = round(WIDE_UM / 2 / dbu)
    run = round(RUN_UM / dbu)

    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        fail(f"{top.name} has no TopMetal2 shapes")

    # Parts wider than WIDE_UM: what survives shrinking by half that width and growing back
    wide = metal.sized(-half_wide).sized(half_wide)
    wide_edges = wide.edges()

    # Spaces and notches under SPACE_UM with a projection over RUN_UM, of which those that run
    # along a wide part for more than RUN_UM
    pairs = metal.space_check(space, False, db.Metrics.Euclidian, None, run + 1, None)
    violations = []
    for pair in pairs.each():
        along = 0
        for edge in (pair.first, pair.second):
            coincident = db.Edges([edge]) & wide_edges
            along = max(along, max((part.length() for part in coincident.each()), default=0))
        if along > run:
            centre = pair.bbox().center()
            violations.append((centre.x * dbu, centre.y * dbu, pair.distance() * dbu, along * dbu))

    print(f"layout: {args.gds}, top cell {top.name}")
    print(f"TopMetal2: {metal.count()} shapes, {wide.count()} parts wider than {WIDE_UM:g} um; "
          f"{pairs.count()} spaces under {SPACE_UM:g} um with a run over {RUN_UM:g} um")
    for x, y, distance, along in sorted(violations):
        print(f"VIOLATION TM2.bR at ({x:.2f}, {y:.2f}): space {distance:.2f} um beside a wide line "
              f"over {along:.2f} um")
    if violations:
        fail(f"{len(violations)} TM2.bR violations")
    print(f"TM2 SPACING PASS: no TopMetal2 space under {SPACE_UM:g} um beside a line wider than "
          f"{WIDE_UM:g} um over more than {RUN_UM:g} um")


if __name__ == "__main__":
    main()
