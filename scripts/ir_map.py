# Drop map of one rail, drawn by KLayout: klayout -b -r scripts/ir_map.py -rd tiles=RAIL.tiles.json -rd picture=RAIL.png

import json
import math
import sys

import pya

WIDTH = 1600
HEIGHT = 1400

# False colours from no drop to the worst tile
SCALE_COLOURS = ((0.0, 0x1a237e), (0.25, 0x1e88e5), (0.5, 0x43a047), (0.75, 0xfdd835), (1.0, 0xe53935))


def fail(message):
    print(f"ir map: {message}")
    print("IR MAP FAIL")
    sys.exit(1)


def read_tiles(path):
    try:
        with open(path) as stream:
            data = json.load(stream)
        grid = data["tiles"]
        values = [value for row in grid for value in row if value is not None]
        rail, die, tile = data["rail"], [float(value) for value in data["die"]], float(data["tile_um"])
        worst, limit = data["worst"], float(data["limit_mv"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read {path}: {error}")
    if not values:
        fail(f"{path} has no tiles with a drop")
    if len({len(row) for row in grid}) != 1:
        fail(f"{path} has rows of different lengths")
    if not all(isinstance(value, (int, float)) and math.isfinite(value) for value in values):
        fail(f"{path} holds a drop that is not a number")
    return data, rail, die, tile, grid, values, worst, limit


def add_layer(view, number, colour, pattern, width=1):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


def colour_map(image, low, high):
    mapping = image.data_mapping
    mapping.clear_colormap()
    for share, colour in SCALE_COLOURS:
        mapping.add_colormap_entry(share, colour)
    image.data_mapping = mapping
    image.min_value = low
    image.max_value = high


def main():
    path, picture = globals().get("tiles"), globals().get("picture")
    if not path or not picture:
        fail("give -rd tiles=FILE and -rd picture=FILE")
    data, rail, die, tile, grid, values, worst, limit = read_tiles(path)
    high = max(values)

    view = pya.LayoutView()
    index = view.create_layout(False)
    view.set_active_cellview_index(index)
    cellview = view.cellview(index)
    layout = cellview.layout()
    layout.dbu = 0.001
    top = layout.create_cell("drop_map")
    cellview.cell = top

    # Drop of each tile; tiles without a cell pin stay white
    rows, columns = len(grid), len(grid[0])
    pixels = [0.0] * (rows * columns)
    image = pya.Image(columns, rows, pixels)
    for row in range(rows):
        for column in range(columns):
            value = grid[row][column]
            image.set_pixel(column, row, 0.0 if value is None else value)
            image.set_mask(column, row, value is not None)
    colour_map(image, 0.0, high)
    image.trans = pya.DCplxTrans(tile, 0.0, False, pya.DVector(die[0], die[1]))
    view.insert_image(image)

    # Scale beside the die
    steps = 100
    span = die[3] - die[1]
    bar = pya.Image(1, steps, [high * step / (steps - 1) for step in range(steps)])
    colour_map(bar, 0.0, high)
    bar_width, bar_height = 0.03 * span, 0.6 * span
    bar_x, bar_y = die[2] + 0.06 * span, die[1] + 0.2 * span
    bar.matrix = pya.Matrix3d(bar_width, 0, bar_x + bar_width / 2, 0, bar_height / steps, bar_y + bar_height / 2, 0, 0, 1)
    view.insert_image(bar)

    # Outlines: die, macros, the rail's pads and the worst node
    outline, macro, pad, mark, text = (layout.layer(number, 0) for number in (1, 2, 3, 4, 5))
    top.shapes(outline).insert(pya.DPath([pya.DPoint(die[0], die[1]), pya.DPoint(die[2], die[1]), pya.DPoint(die[2], die[3]),
                                          pya.DPoint(die[0], die[3]), pya.DPoint(die[0], die[1])], 0.002 * span))
    for _, box in data["macros"]:
        top.shapes(macro).insert(pya.DBox(*box))
    for _, box in data["pads"]:
        top.shapes(pad).insert(pya.DBox(*box))
    arm = 0.015 * span
    x, y = float(worst["x"]), float(worst["y"])
    top.shapes(mark).insert(pya.DPath([pya.DPoint(x - arm, y - arm), pya.DPoint(x + arm, y + arm)], 0.003 * span))
    top.shapes(mark).insert(pya.DPath([pya.DPoint(x - arm, y + arm), pya.DPoint(x + arm, y - arm)], 0.003 * span))

    # Labels
    generator = pya.TextGenerator.default_generator()
    size = 0.025 * span

    def label(words, left, bottom, height=size):
        region = generator.text(words, layout.dbu, height)
        region.transform(pya.ICplxTrans(1.0, 0.0, False, pya.Vector(round(left / layout.dbu), round(bottom / layout.dbu))))
        top.shapes(text).insert(region)

    # The kit's stroke font has capitals only, so millivolts are spelled out to keep them apart from MV
    label(f"{rail} static drop at {data['scale']:g} times the workload's power", die[0], die[3] + 0.06 * span, 1.3 * size)
    label(f"worst {worst['mv']:.2f} millivolts ({worst['pct']:.3f} %) at {worst['node']}, limit {limit:.0f} millivolts",
          die[0], die[3] + 0.02 * span)
    for share in (0.0, 0.5, 1.0):
        label(f"{share * high:.2f}", bar_x + 1.4 * bar_width, bar_y + share * bar_height - size / 2)
    label("millivolts", bar_x, bar_y + bar_height + 0.02 * span)

    add_layer(view, 1, 0x000000, 0)
    add_layer(view, 2, 0x000000, 1, 2)
    add_layer(view, 3, 0x000000, 0)
    add_layer(view, 4, 0x000000, 0, 3)
    add_layer(view, 5, 0x000000, 0)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.max_hier()
    margin = 0.04 * span
    view.zoom_box(pya.DBox(die[0] - margin, die[1] - margin, bar_x + 0.2 * span, die[3] + 0.12 * span))
    try:
        view.save_image(picture, WIDTH, HEIGHT)
    except RuntimeError as error:
        fail(f"cannot write {picture}: {error}")
    print(f"ir map: {rail} drawn into {picture}, {rows} x {columns} tiles of {tile:g} um, 0 to {high:.3f} mV")
    print("IR MAP PASS")


main()
