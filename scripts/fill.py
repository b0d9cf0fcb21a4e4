"""Density fill of the merged chip layout on the kit's filler datatypes, inside the seal ring.

Run in KLayout's batch mode:

    klayout -zz -r scripts/fill.py -rd input=merged.gds -rd def=final.def -rd output=final.gds -rd threads=4
"""
import re
import sys
import time

import klayout.db as db

FILLER = 22
NOFILL = 23

# Front-end layers that Activ and GatPoly fill must keep clear of
ACTIV = 1
GATPOLY = 5
FRONT_END = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)]
TRANS = (26, 0)
EDGE_SEAL = (39, 0)
NO_METAL_FILL = (160, 0)

# Layers that only connect: a cell drawn on nothing else is one of the DEF's vias
METAL_AND_CUT = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}

# The kit's standard cells are named in lower case after the library prefix, its I/O cells are not
STANDARD_CELL = re.compile(r"^sg13g2_[a-z]")

# Largest front-end fill spacing (AFil.i, to PWell:block), kept from every placed cell's outline,
# and the drawn-Activ spacing to the seal ring (Seal.b), kept by all front-end fill
FRONT_END_MARGIN = 1.5
SEAL_MARGIN = 4.9


class Tile:
    """One fill shape, repeated at its width or height plus spacing."""

    def __init__(self, width, height, spacing):
        self.width, self.height, self.spacing = width, height, spacing


class Metal:
    def __init__(self, name, number, spacing, trans_spacing, tiles):
        self.name, self.number = name, number
        self.spacing, self.trans_spacing = spacing, trans_spacing
        self.tiles = tiles


def along(vertical, tiles):
    """The tiles turned so that their length runs with the layer's wires."""
    return [Tile(tile.height, tile.width, tile.spacing) if not vertical else tile for tile in tiles]


# Metal fill: MFil.c and MFil.d below TopMetal1, TM1Fil/TM2Fil b to d above it. Big tiles go in
# first. Their spacing holds open areas near half coverage, so windows beside the pads, which are
# mostly the pads' own metal, stay under MFil.k. Narrow tiles along the wires then take the gaps
# between them, and small squares what is left.
LOWER_TILES = [Tile(3.0, 3.0, 1.2), Tile(1.0, 3.0, 0.5), Tile(1.0, 1.0, 0.5)]

# Metal5 carries the grid's straps over about a third of the die, so it takes a sparser pattern that
# keeps it under the global limit of Mn.k
STRAP_TILES = [Tile(3.0, 3.0, 2.0), Tile(1.0, 3.0, 0.8)]
UPPER_TILES = [Tile(8.0, 8.0, 4.0), Tile(5.0, 5.0, 3.0)]
METALS = [
    Metal("Metal1", 8, 0.42, 1.0, along(False, LOWER_TILES)),
    Metal("Metal2", 10, 0.42, 1.0, along(True, LOWER_TILES)),
    Metal("Metal3", 30, 0.42, 1.0, along(False, LOWER_TILES)),
    Metal("Metal4", 50, 0.42, 1.0, along(True, LOWER_TILES)),
    Metal("Metal5", 67, 0.42, 1.0, along(False, STRAP_TILES)),
    Metal("TopMetal1", 126, 3.0, 4.9, UPPER_TILES),
    Metal("TopMetal2", 134, 3.0, 4.9, UPPER_TILES),
]

# Activ and GatPoly fill as one tile: an Activ square and a GatPoly bar beside it, with AFil.b,
# GFil.c and 0.7 um between Activ and GatPoly kept across the tile's edges. The two never touch, so
# no dummy gate is drawn. The tile is 38% Activ and 21% GatPoly.
FRONT_TILE = db.DBox(0, 0, 7.6, 4.0)
ACTIV_SHAPE = db.DBox(0.35, 0.3, 3.75, 3.7)
GATPOLY_SHAPE = db.DBox(5.05, 0.4, 7.05, 3.6)

# Tiles for the gaps: name, layer, shape, half of its spacing to its own kind, and its spacing to
# Activ and to GatPoly fill
GAP_TILES = [
    ("fill_Activ", ACTIV, db.DBox(0, 0, 2.0, 2.0), 0.3, 0.6, 0.7),
    ("fill_GatPoly", GATPOLY, db.DBox(0, 0, 1.0, 3.0), 0.4, 0.7, 0.8),
]

# The manufacturing grid, which every fill shape must keep
GRID = 0.005

# Free area is worked out in tiles of this size (um)
TILE = 250


# KLayout ends quietly and with status 0 on sys.exit with a message, so a fault is written out and
# ends with status 1
def fail(message):
    sys.stderr.write(f"gds fill: {message}\n")
    sys.exit(1)


def argument(name):
    value = globals().get(name)
    if value is None:
        fail(f"-rd {name}=... is missing")
    return value


def top_cell(layout):
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells ({', '.join(cell.name for cell in tops)})")
    return tops[0]


def layer_region(layout, cell, layer, datatype, recursive=True):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    if recursive:
        return db.Region(cell.begin_shapes_rec(index))
    return db.Region(cell.shapes(index))


def microns(layout, value):
    return int(round(value / layout.dbu))


# DEF blockages

def read_blockages(path, dbu):
    """{DEF layer name or PLACEMENT: Region} from the DEF's BLOCKAGES section."""
    scale = None
    section = []
    inside = False
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = 1.0 / (float(line.split()[3]) * dbu)
            elif line.startswith("BLOCKAGES"):
                inside = True
            elif line.startswith("END BLOCKAGES") or line.startswith(("SPECIALNETS", "NETS", "END DESIGN")):
                break
            elif inside:
                section.append(line)
    if scale is None:
        fail(f"no UNITS DISTANCE MICRONS in {path}")

    point = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    blockages = {}
    for statement in " ".join(section).split(";"):
        if not statement.strip():
            continue
        kind = re.match(r"\s*-\s+(?:PLACEMENT|LAYER\s+(\S+))", statement)
        rects = re.findall(rf"RECT\s*{point}\s*{point}", statement)
        polygons = re.findall(rf"POLYGON((?:\s*{point})+)", statement)
        if not kind or not (rects or polygons):
            fail(f"blockage not understood in {path}: {statement.strip()[:80]}")
        region = blockages.setdefault(kind[1] or "PLACEMENT", db.Region())
        for rect in rects:
            region.insert(db.Box(*(round(int(value) * scale) for value in rect)))
        for polygon in polygons:
            corners = [db.Point(round(int(x) * scale), round(int(y) * scale)) for x, y in re.findall(point, polygon[0])]
            region.insert(db.Polygon(corners))
    return blockages


# Cells of the layout

def drawn_layers(layout, cell):
    return {layout.get_info(index).layer for index in layout.layer_indexes() if not cell.bbox(index).empty()}


class Placement:
    """The top cell's instances, but for the DEF's vias: standard cells, and blocks (macros and pads).
    Metal fill keeps its spacing to the shapes of standard cells and stays out of a block's outline
    on every layer that the block draws."""

    def __init__(self, layout, top):
        self.vias, self.standard, self.blocks = set(), set(), set()
        for index in top.each_child_cell():
            cell = layout.cell(index)
            if drawn_layers(layout, cell) <= METAL_AND_CUT:
                self.vias.add(index)
            elif STANDARD_CELL.match(cell.name):
                self.standard.add(index)
            else:
                self.blocks.add(index)
        self.outlines = {}
        for instance in top.each_inst():
            if instance.cell_index not in self.vias:
                self.outlines.setdefault(instance.cell_index, db.Region()).insert(instance.bbox())

    def all_outlines(self):
        region = db.Region()
        for outlines in self.outlines.values():
            region += outlines
        return region

    def block_outlines(self, layout, layer):
        """Outlines of the blocks that draw on layer."""
        region = db.Region()
        for index in self.blocks:
            if not layout.cell(index).bbox(layer).empty():
                region += self.outlines[index]
        return region


# Fill cells and passes
#
# Each tile is placed by its footprint, the shape grown by half its spacing on every side. Footprints
# that never overlap keep their shapes a full spacing apart, also where the pattern's origin differs
# between two polygons of the region. Each obstacle is therefore grown by its distance less the half
# spacing, and the footprints fill what is left.

def fill_cell(layout, name, shapes):
    cell = layout.create_cell(name)
    for layer, box in shapes:
        cell.shapes(layout.layer(layer, FILLER)).insert(box)
    return cell


def free_area(layout, area, obstacles, half, threads):
    """Where in area a square of twice half fits clear of the obstacles, each a region and the
    distance to keep from it, worked out in tiles on several threads."""
    tiles = db.TilingProcessor()
    tiles.dbu = layout.dbu
    tiles.threads = threads
    border = (max([distance for _, distance in obstacles] + [0]) + 2 * half + 1) * layout.dbu
    tiles.tile_size(TILE, TILE)
    tiles.tile_border(border, border)
    tiles.input("area", area)
    terms = []
    for number, (region, distance) in enumerate(obstacles):
        tiles.input(f"obstacle{number}", region)
        tiles.var(f"distance{number}", distance)
        terms.append(f"obstacle{number}.sized(distance{number} + half)")
    tiles.var("half", half)
    free = db.Region()
    tiles.output("free", free)
    tiles.queue(f"var core = area.sized(-half) - ({' + '.join(terms)}); _output(free, core.sized(half) & _tile)")
    tiles.execute("free area")
    free.merge()
    return free


def place(layout, top, area, obstacles, cell, footprint, threads):
    """Fills area, clear of the obstacles, with footprints, the pattern's origin chosen for each
    polygon and then moved until no more fit. Returns the numbers of tiles placed and dropped."""
    # Gaps narrower than the footprint are dropped first, since each pass would visit them again
    half = min(footprint.width(), footprint.height()) // 2 - 1
    region = free_area(layout, area, obstacles, half, threads)
    top.fill_region_multi(region, cell.cell_index(), footprint, db.Vector(footprint.width(), 0),
                          db.Vector(0, footprint.height()), db.Vector(0, 0), None, db.Box())

    # The origins follow the region's corners, which are on the grid for the orthogonal shapes of
    # this layout. A tile off the grid is taken out again rather than moved into its neighbours.
    grid = microns(layout, GRID)
    placed = dropped = 0
    for parent in list(cell.each_parent_inst()):
        instance = parent.child_inst()
        places = [trans.disp for trans in instance.cell_inst.each_trans()]
        if any(disp.x % grid or disp.y % grid for disp in places):
            instance.delete()
            dropped += len(places)
        else:
            placed += len(places)
    return placed, dropped


def fill_metal(layout, top, metal, inside, placement, blockages, threads):
    """Fill of one metal layer, spaced from every shape of that layer outside the blocks and kept out
    of the blocks that draw it."""
    drawn = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != metal.number:
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(list(placement.blocks))
        drawn.insert(shapes)
        drawn += placement.block_outlines(layout, index)
    clearances = [
        (drawn, metal.spacing),
        (layer_region(layout, top, *TRANS), metal.trans_spacing),
        (layer_region(layout, top, metal.number, NOFILL), 0),
        (layer_region(layout, top, *NO_METAL_FILL), 0),
        (blockages.get(metal.name, db.Region()), 0),
    ]

    placed = dropped = 0
    fill_layer = layout.layer(metal.number, FILLER)
    for tile in metal.tiles:
        half = tile.spacing / 2
        obstacles = [(region, microns(layout, max(distance - half, 0))) for region, distance in clearances]
        obstacles.append((db.Region(top.begin_shapes_rec(fill_layer)), microns(layout, half)))
        shape = db.DBox(half, half, half + tile.width, half + tile.height).to_itype(layout.dbu)
        footprint = shape.enlarged(microns(layout, half), microns(layout, half))
        cell = fill_cell(layout, f"fill_{metal.name}_{shape.width()}x{shape.height()}", [(metal.number, shape)])
        done = place(layout, top, inside, obstacles, cell, footprint, threads)
        placed += done[0]
        dropped += done[1]
    return placed, dropped


def fill_front_end(layout, top, inside, placement, blockages, threads):
    """Activ and GatPoly fill, kept out of every placed cell and the top cell's own front-end shapes."""
    margin = microns(layout, FRONT_END_MARGIN)
    excluded = [(placement.all_outlines(), margin)]
    excluded += [(layer_region(layout, top, layer, datatype, recursive=False), margin) for layer, datatype in FRONT_END]
    excluded += [(layer_region(layout, top, layer, NOFILL), 0) for layer in (ACTIV, GATPOLY)]
    excluded += [(blockages.get("PLACEMENT", db.Region()), 0)]
    area = inside.sized(-microns(layout, SEAL_MARGIN))

    dbu = layout.dbu
    cell = fill_cell(layout, "fill_Activ_GatPoly", [(ACTIV, ACTIV_SHAPE.to_itype(dbu)), (GATPOLY, GATPOLY_SHAPE.to_itype(dbu))])
    placed, dropped = place(layout, top, area, excluded, cell, FRONT_TILE.to_itype(dbu), threads)

    # Gaps too small for the tile take Activ squares, then GatPoly bars
    activ_fill = layout.layer(ACTIV, FILLER)
    gatpoly_fill = layout.layer(GATPOLY, FILLER)
    for name, layer, shape, half, to_activ, to_gatpoly in GAP_TILES:
        obstacles = excluded + [(db.Region(top.begin_shapes_rec(activ_fill)), microns(layout, to_activ - half)),
                                (db.Region(top.begin_shapes_rec(gatpoly_fill)), microns(layout, to_gatpoly - half))]
        footprint = shape.enlarged(half, half).moved(half, half)
        cell = fill_cell(layout, name, [(layer, shape.moved(half, half).to_itype(dbu))])
        done = place(layout, top, area, obstacles, cell, footprint.to_itype(dbu), threads)
        placed += done[0]
        dropped += done[1]
    return placed, dropped


def main():
    input_path = argument("input")
    def_path = argument("def")
    output = argument("output")
    threads = int(globals().get("threads", 1))

    start = time.time()
    layout = db.Layout()
    layout.read(input_path)
    top = top_cell(layout)

    seal = layer_region(layout, top, *EDGE_SEAL, recursive=False)
    inside = seal.holes()
    if inside.is_empty():
        fail(f"{top.name} has no closed seal ring on layer {EDGE_SEAL[0]}/{EDGE_SEAL[1]}")
    blockages = read_blockages(def_path, layout.dbu)
    placement = Placement(layout, top)
    if not placement.standard:
        fail(f"{top.name} places no standard cells")

    counts = {"Activ and GatPoly": fill_front_end(layout, top, inside, placement, blockages, threads)}
    for metal in METALS:
        counts[metal.name] = fill_metal(layout, top, metal, inside, placement, blockages, threads)
    empty = [name for name, (placed, _) in counts.items() if placed == 0]
    if empty:
        fail(f"no fill placed on {', '.join(empty)}")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(output, options)
    print("gds fill: " + ", ".join(f"{name} {placed}" for name, (placed, _) in counts.items())
          + f" tiles, {sum(dropped for _, dropped in counts.values())} dropped off the grid,"
          + f" {len(placement.blocks)} block layouts kept clear, {time.time() - start:.0f} s")


main()
