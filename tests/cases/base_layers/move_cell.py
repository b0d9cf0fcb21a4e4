# Copy of a chip GDS with one standard cell of the top cell moved right by one site
# klayout -b -r tests/cases/base_layers/move_cell.py -rd input=FILE -rd output=FILE [-rd instance=NAME]

import re
import sys

import klayout.db as db

SITE_WIDTH = 0.48

STANDARD_CELL = re.compile(r"^sg13g2_[a-z]")
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap|antenna)")

# The flow writes each placed instance's DEF name as GDS property 1
NAME_PROPERTY = 1


def fail(message):
    print(f"move cell: {message}")
    sys.exit(1)


def instance_name(layout, instance):
    if not instance.prop_id:
        return None
    for key, value in layout.properties(instance.prop_id):
        if key == NAME_PROPERTY:
            return str(value)
    return None


input_path = globals().get("input")
output_path = globals().get("output")
wanted = globals().get("instance")
if not input_path or not output_path:
    fail("give -rd input=FILE and -rd output=FILE")

layout = db.Layout()
try:
    layout.read(input_path)
except RuntimeError as error:
    fail(f"cannot read {input_path}: {error}")
if len(layout.top_cells()) != 1:
    fail(f"{input_path} has {len(layout.top_cells())} top cells")
top = layout.top_cell()

# Without a name given, the first logic cell by instance name
candidates = {}
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if instance.is_regular_array() or not STANDARD_CELL.match(cell.name):
        continue
    name = instance_name(layout, instance)
    if name is None:
        continue
    if wanted is not None and name != wanted:
        continue
    if wanted is None and PHYSICAL_ONLY.match(cell.name):
        continue
    candidates[name] = instance
if not candidates:
    fail(f"no standard cell instance {wanted or 'of a logic cell'} in {top.name}")

name = min(candidates)
instance = candidates[name]
before = instance.dcplx_trans.disp
instance.transform(db.DTrans(SITE_WIDTH, 0))
after = instance.dcplx_trans.disp

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_path, options)
print(f"move cell: {name} ({instance.cell.name}) moved from ({before.x:.3f}, {before.y:.3f}) "
      f"to ({after.x:.3f}, {after.y:.3f}) um in {output_path}")
