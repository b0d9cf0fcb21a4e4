# Compares two chip GDS files layer by layer, for a metal-only ECO: every layer below Metal1 must match
# Run as klayout -b -r scripts/base_layers.py -rd reference=OLD.gds -rd layout=NEW.gds -rd scope=base|all
#   -rd threads=N -rd report=FILE

import itertools
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METALS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
VIAS = {"Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}

# nSD is not required although it is a base layer: the kit's standard, I/O and SRAM cells draw no nSD,
# because n+ goes wherever pSD is not, so a correct chip has no shape on it
KEY_LAYERS = ["Activ", "GatPoly", "Cont", "NWell", "pSD"]

KIT_LAYER_TABLE = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"

# Differences named per layer
SHOWN = 3

TEXT_PROPERTY = 1

lines = []


def say(line):
    print(line, flush=True)
    lines.append(line)


def write_report():
    path = globals().get("report")
    if not path:
        return
    try:
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"base layers: cannot write the report {path}: {error}")
        sys.exit(1)


def verdict_word():
    return "ALL LAYERS" if globals().get("scope") == "all" else "BASE LAYERS"


def fail(reason):
    say(f"{verdict_word()} FAIL: {reason}")
    write_report()
    sys.exit(1)


def argument(name):
    value = globals().get(name)
    if not value:
        fail(f"-rd {name}=... is missing")
    return value


# Kit layer names

def kit_layers():
    """{(layer, datatype): name} from the kit's KLayout layer properties, such as Activ.drawing."""
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set, so the kit's layer names cannot be read")
    path = os.path.join(root, KIT_LAYER_TABLE)
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the kit's layer table {path}: {error}")

    names = {}
    for entry in tree.iter("properties"):
        name = entry.findtext("name")
        source = re.fullmatch(r"\s*(\d+)/(\d+)\s*", entry.findtext("source") or "")
        if name and source:
            names[(int(source[1]), int(source[2]))] = name.strip()
    if not names:
        fail(f"the kit's layer table {path} names no layer")
    return names


def is_metal(name):
    return name.split(".")[0] in METALS | VIAS


# Layouts

def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops)})")
    return layout


def layer_pairs(layout):
    return {(info.layer, info.datatype) for info in map(layout.get_info, layout.layer_indexes())}


def drawn(layout, pair):
    index = layout.find_layer(*pair)
    return index is not None and not layout.top_cell().bbox(index).empty()


# A layer that one file lacks is made empty in it, so that both sides of the XOR are deep
def polygons(layout, pair, store):
    return db.Region(layout.top_cell().begin_shapes_rec(layout.layer(*pair)), store)


def has_texts(layout, pair):
    index = layout.find_layer(*pair)
    if index is None:
        return False
    for cell in layout.each_cell():
        for _ in cell.shapes(index).each(db.Shapes.STexts):
            return True
    return False


# Each text becomes a 2 nm square that carries its string, and squares only cancel with the same
# string, so a text that moves or is renamed is found
def text_marks(layout, pair, store):
    found = db.Texts(layout.top_cell().begin_shapes_rec(layout.layer(*pair)), store)
    return found.count(), found.polygons(1, TEXT_PROPERTY)


def compare(name, pair, reference, layout, store):
    """Prints one line for the layer and returns whether both files draw the same on it."""
    start = time.time()
    old, new = polygons(reference, pair, store), polygons(layout, pair, store)
    difference = old ^ new
    counts = f"{old.count():>9} {new.count():>9}"

    text_difference = db.Region()
    if has_texts(reference, pair) or has_texts(layout, pair):
        (old_count, old_marks), (new_count, new_marks) = text_marks(reference, pair, store), text_marks(layout, pair, store)
        same = db.Region.SamePropertiesConstraint
        text_difference = old_marks.not_(new_marks, same) + new_marks.not_(old_marks, same)
        counts += f"  texts {old_count} {new_count}"

    seconds = f"{time.time() - start:5.0f} s"
    layer = f"{name:<20} {pair[0]:>3}/{pair[1]:<3}"
    if difference.is_empty() and text_difference.is_empty():
        say(f"  {layer} {counts} {seconds}  xor 0")
        return True

    dbu = reference.dbu
    found = []
    if not difference.is_empty():
        found.append(f"xor {difference.count()} polygons, {difference.area() * dbu * dbu:.3f} um2")
        for polygon in itertools.islice(difference.each(), SHOWN):
            box = polygon.bbox().to_dtype(dbu)
            found.append(f"at ({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f})")
    if not text_difference.is_empty():
        found.append(f"{text_difference.count()} texts differ")
        for mark in itertools.islice(text_difference.each(), SHOWN):
            center = mark.bbox().center().to_dtype(dbu)
            found.append(f"{mark.property(TEXT_PROPERTY)!r} at ({center.x:.3f}, {center.y:.3f})")
    say(f"  {layer} {counts} {seconds}  DIFFERS: {', '.join(found)}")
    return False


def main():
    reference_path = argument("reference")
    layout_path = argument("layout")
    scope = argument("scope")
    if scope not in ("base", "all"):
        fail(f"scope is {scope}, not base or all")
    threads = int(globals().get("threads") or 1)
    start = time.time()

    names = kit_layers()
    reference = read(reference_path)
    layout = read(layout_path)
    say(f"reference {reference_path}")
    say(f"layout    {layout_path}")
    say(f"read in {time.time() - start:.0f} s")

    # Top cells
    old_top, new_top = reference.top_cell(), layout.top_cell()
    if old_top.name != new_top.name:
        fail(f"the top cells are {old_top.name} and {new_top.name}")
    if reference.dbu != layout.dbu:
        fail(f"the database units are {reference.dbu} and {layout.dbu} um")
    if old_top.bbox() != new_top.bbox():
        fail(f"{old_top.name} spans {old_top.dbbox()} in the reference and {new_top.dbbox()} in the layout")
    say(f"top cell {old_top.name}, {old_top.dbbox()} um in both")

    # Layer classes
    pairs = sorted(layer_pairs(reference) | layer_pairs(layout))
    unknown = [f"{layer}/{datatype}" for layer, datatype in pairs if (layer, datatype) not in names]
    if unknown:
        fail(f"the kit names no layer {', '.join(unknown)}")
    compared = [pair for pair in pairs if scope == "all" or not is_metal(names[pair])]
    left_out = [pair for pair in pairs if pair not in compared]
    if not compared:
        fail("no layer to compare")
    key_pairs = {names[pair].split(".")[0]: pair for pair in compared if names[pair].endswith(".drawing")}
    missing = [name for name in KEY_LAYERS
               if name not in key_pairs or not drawn(reference, key_pairs[name]) or not drawn(layout, key_pairs[name])]
    if missing:
        fail(f"{', '.join(f'{name}.drawing' for name in missing)} not drawn in both files")

    # Layers are kept deep, so the XOR of a cell placed many times is worked out once
    store = db.DeepShapeStore()
    store.threads = threads
    say(f"{'layer':<22} {'':<7} {'reference':>9} {'layout':>9}")
    differing = []
    for pair in compared:
        if not compare(names[pair], pair, reference, layout, store):
            differing.append(names[pair])
    if left_out:
        say(f"left out as metal: {', '.join(f'{names[pair]} {pair[0]}/{pair[1]}' for pair in left_out)}")
    say(f"compared {len(compared)} layers in {time.time() - start:.0f} s, threads={threads}")

    if differing:
        fail(f"{len(differing)} {'layer differs' if len(differing) == 1 else 'layers differ'}: {', '.join(differing)}")
    say(f"{verdict_word()} PASS")
    write_report()


try:
    main()
except SystemExit:
    raise
except Exception as error:
    fail(f"{type(error).__name__}: {error}")
