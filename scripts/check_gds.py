# Reads the hand-off GDS in KLayout, and fails unless its only top cell is the chip at the die's size
# Run as klayout -b -r scripts/check_gds.py -rd gds=FILE -rd top=CELL -rd size="WIDTH HEIGHT" (um)

import os
import sys

import klayout.db as db


def fail(reason):
    print(f"view check: FAIL gds {gds}: {reason}")
    sys.exit(1)


gds = globals().get("gds", "")
top = globals().get("top", "")
width, height = (float(value) for value in globals().get("size", "0 0").split())

if not os.path.exists(gds):
    fail("the file is missing")
if os.path.getsize(gds) == 0:
    fail("the file is empty")

layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"KLayout cannot read it: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"its top cells are {tops or 'none'}, not {top} alone")

box = layout.top_cell().dbbox()
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    fail(f"{top} spans {box.width():.3f} by {box.height():.3f} um, the die {width:g} by {height:g} um")

layers = [index for index in layout.layer_indexes() if not layout.top_cell().bbox_per_layer(index).empty()]
print(f"view check: PASS gds {gds}, {top} of {box.width():g} by {box.height():g} um, "
      f"{layout.cells()} cells on {len(layers)} layers")
