#!/usr/bin/env python3
"""Writes the cases of the TM2.bR check as small GDS files, one top cell each (um).

    python3 tests/cases/tm2_spacing/make_cases.py OUTPUT_DIR

Cases that must pass: good, short_run, narrow_pair. Cases that must fail: wide_pair, thin_beside_wide,
wide_notch, no_topmetal2.
"""
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
METAL1 = (8, 0)

# Boxes (x0, y0, x1, y1) on TopMetal2, unless the layer is given as a fifth item
CASES = {
    # Two 10 um lines 5.0 um apart over 100 um, and a 2 um line 5.0 um beside a 6 um line
    "good": [(0, 0, 100, 10), (0, 15, 100, 25), (0, 40, 100, 46), (0, 51, 100, 53)],
    # Two 10 um lines 3 um apart, but over 40 um only
    "short_run": [(0, 0, 40, 10), (0, 13, 40, 23)],
    # Two 4 um lines 3 um apart over 100 um: neither is wider than 5 um
    "narrow_pair": [(0, 0, 100, 4), (0, 7, 100, 11)],
    # Two 10 um lines 3 um apart over 100 um
    "wide_pair": [(0, 0, 100, 10), (0, 13, 100, 23)],
    # A 2 um line 4 um beside a 6 um line over 60 um
    "thin_beside_wide": [(0, 0, 60, 6), (0, 10, 60, 12)],
    # A U of 10 um arms whose notch is 3 um wide and 80 um deep
    "wide_notch": [(0, 0, 23, 10), (0, 10, 10, 90), (13, 10, 23, 90)],
    # Metal1 alone
    "no_topmetal2": [(0, 0, 100, 10, METAL1)],
}


def main():
    output = sys.argv[1]
    os.makedirs(output, exist_ok=True)
    for name, boxes in CASES.items():
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell(f"case_{name}")
        for box in boxes:
            layer = layout.layer(*(box[4] if len(box) > 4 else TOPMETAL2))
            top.shapes(layer).insert(db.DBox(*box[:4]))
        layout.write(os.path.join(output, f"{name}.gds"))


if __name__ == "__main__":
    main()
