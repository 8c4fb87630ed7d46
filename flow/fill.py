import argparse
import collections
import math
import re
import time

import klayout.db as db

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--layers", nargs="+", default=LAYERS, choices=LAYERS)
parser.add_argument("--tile", type=float, default=200.0)
parser.add_argument("--measure", action="store_true", help="measure each layer's density before and after fill")
parser.add_argument("--abstract", help="the level's abstract LEF; metal fill stays under its obstructions")
parser.add_argument("--keepout-nets", help="nets whose wires metal fill keeps clear of, one a line")
parser.add_argument("--def", dest="def_file", help="the routed DEF that holds the keep-out nets' wires")
args = parser.parse_args()

# RULES
# Distances are the kit's fill rules (AFil, GFil, MFil, TM1Fil, TM2Fil) with
# a small margin. A pattern is a fill shape (width, height) on a grid
# (x pitch, y pitch). The first pattern of a group fills the free area, and
# each later one fills what is left, kept one fill spacing away from the
# others.
FILL = 22
NOFILL = 23
ROW_HEIGHT = 3.78

Pattern = collections.namedtuple("Pattern", "name shapes pitch row_offset")

PIECE_LAYERS = ("Metal2", "Metal3", "Metal4")
METAL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
METAL_SPACE = 0.45
TOP_METAL_SPACE = 3.1
TRANS_SPACE = {"Metal": 1.0, "TopMetal": 4.9}

# The kit gives two readings of MFil.a1 (least fill width) and MFil.b (least
# space between fill shapes): 1.0 and 0.42 um in its layout rules and its
# decks, 2.0 and 0.6 um in the rule table that its KLayout decks load. Metal
# fill keeps to the larger of each, so it passes under either reading.
METAL_FILL_WIDTH = 2.0
METAL_FILL_SPACE = 0.65


def metal_patterns(name, number):
    if name.startswith("TopMetal"):
        return [Pattern(name, [(number, 5.0, 10.0)], (8.2, 13.2), None)]
    # Metal2 to Metal4 take larger squares, because their pieces cannot use
    # the narrow channels that smaller squares would leave.
    if name in PIECE_LAYERS:
        return [Pattern(name, [(number, 4.3, 4.3)], (4.95, 4.95), None)]
    patterns = [Pattern(name, [(number, 3.5, 3.5)], (5.0, 5.0), None),
                Pattern(name + "_small", [(number, 2.0, 2.0)], (2.65, 2.65), None)]
    # Metal1 is short of the kit's global density in the rows, where filler
    # cells leave a strip between the supply rails (0.22 um into the row on
    # either side). A bar sized to that strip on the row grid fills it.
    if name == "Metal1":
        patterns.insert(1, Pattern(name + "_row", [(number, 3.85, 2.4)], (4.5, ROW_HEIGHT), 0.69))
    return patterns


# Activ goes in squares and GatPoly in bars that fill what the squares
# leave, so that the two never overlap and no gate is drawn.
ACTIV = 1
GATPOLY = 5
FRONT_END_SPACE = 1.2
FRONT_END_LAYERS = [1, 5, 6, 7, 14, 26, 28, 31, 32, 46]
PWELL_BLOCK = (46, 21)
PWELL_BLOCK_SPACE = 1.6
FRONT_END_PATTERNS = {
    "Activ": Pattern("Activ", [(ACTIV, 4.0, 4.0)], (5.2, 5.2), None),
    "GatPoly": Pattern("GatPoly", [(GATPOLY, 1.0, 4.0)], (2.6, 5.2), None),
}

# Macros are cells of the top larger than this on both sides. Their outline
# is a keep-out on each layer that they draw, and their insides are not read.
MACRO_SIDE = 20.0
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
OUTLINE = (189, 4)

started = time.time()
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()


def um(value):
    return int(round(value / dbu))


def layer_indexes(number, datatypes=None, skip=()):
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and (datatypes is None or info.datatype in datatypes) and info.datatype not in skip:
            found.append(index)
    return found


def shapes_near(indexes, box, skip_cells=()):
    region = db.Region()
    for index in indexes:
        iterator = db.RecursiveShapeIterator(layout, top, index, box)
        if skip_cells:
            iterator.unselect_cells(list(skip_cells))
        region.insert(iterator)
    return region


# CELLS OF THE TOP
# Outlines go on scratch layers of the top, which are deleted before the
# output is written, so that each tile reads only the outlines near it.
front_end = [index for number in FRONT_END_LAYERS for index in layer_indexes(number)]
outline_index = layout.find_layer(*OUTLINE)
device_outlines = layout.insert_layer(db.LayerInfo())
macros = {}
row_offsets = collections.Counter()
devices = {}
for instance in top.each_inst():
    cell = instance.cell
    box = cell.bbox()
    if cell.cell_index() not in devices:
        devices[cell.cell_index()] = any(not cell.bbox(index).empty() for index in front_end)
    if devices[cell.cell_index()]:
        top.shapes(device_outlines).insert(instance.bbox())
        if outline_index is not None and box.height() < um(MACRO_SIDE):
            outline = cell.bbox(outline_index).transformed(instance.cplx_trans)
            row_offsets[(outline.bottom - die.bottom) % um(ROW_HEIGHT)] += 1
    if box.width() > um(MACRO_SIDE) and box.height() > um(MACRO_SIDE):
        drawn = {layout.get_info(index).layer for index in layout.layer_indexes() if not cell.bbox(index).empty()}
        macros.setdefault(cell.cell_index(), (cell.name, drawn, []))[2].append(instance.bbox())

for name, drawn, boxes in macros.values():
    blocked = [layer for layer, number in METAL_LAYERS.items() if number in drawn]
    print(f"macro {name}: {len(boxes)} placed, outline blocks {' '.join(blocked) or 'no metal'}")

row_origin = row_offsets.most_common(1)[0][0] if row_offsets else 0
print(f"rows at {row_origin * dbu:.3f} um from the die's bottom edge, {sum(row_offsets.values())} cells")


# ABSTRACT
# The level above routes wherever the abstract leaves room, which includes
# strips inside this die's edge and the pins. Metal fill therefore stays
# under the abstract's obstructions and clear of the pins by more than the
# spacing, because a wire of the level above ends on each pin.
PIN_CLEARANCE = 1.0
obstructions = collections.defaultdict(db.Region)
pins = collections.defaultdict(db.Region)
if args.abstract:
    section = None
    layer = None
    for line in open(args.abstract):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            section = pins
        elif words[0] == "OBS":
            section = obstructions
        elif words[0] == "END" and len(words) > 1 and section is pins:
            section = None
        elif words[0] == "LAYER" and section is not None:
            layer = words[1]
        elif words[0] == "RECT" and section is not None:
            x1, y1, x2, y2 = (um(float(word)) for word in words[1:5])
            section[layer].insert(db.Box(x1, y1, x2, y2).moved(die.left, die.bottom))
    if not obstructions:
        raise SystemExit(f"{args.abstract}: no obstruction found")
    for name in sorted(set(obstructions) | set(pins)):
        print(f"abstract {name}: {obstructions[name].count()} obstructions, {pins[name].count()} pin shapes")


# KEEP-OUT BESIDE THE SLOWEST NETS
# No extraction sees the fill, and grounded fill beside and over the wires
# of the slowest paths took up to 0.33 ns from them. Fill keeps 1.5 um from
# those wires on their own layer and 0.5 um on the layers above and below.
KEEPOUT_SAME = 1.5
KEEPOUT_ADJACENT = 0.5
WIRE_HALF_WIDTH = {"Metal1": 0.08, "TopMetal1": 0.9}
keepout_wires = collections.defaultdict(db.Region)
if args.keepout_nets:
    if not args.def_file:
        raise SystemExit("--keepout-nets needs --def")
    wanted = {line.strip().replace("\\", "") for line in open(args.keepout_nets) if line.strip()}
    text = open(args.def_file).read()
    def_units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    found = 0
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1].replace("\\", "") not in wanted:
            continue
        found += 1
        for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", statement)[1:]:
            layer = part.split()[0]
            if layer not in METAL_LAYERS or "RECT" in part:
                continue
            half = um(WIRE_HALF_WIDTH.get(layer, 0.1))
            last = None
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", part):
                point = (last[0] if x == "*" else um(int(x) / def_units), last[1] if y == "*" else um(int(y) / def_units))
                if last is not None:
                    keepout_wires[layer].insert(db.Box(min(point[0], last[0]) - half, min(point[1], last[1]) - half,
                                                       max(point[0], last[0]) + half, max(point[1], last[1]) + half))
                last = point
    if found < len(wanted):
        raise SystemExit(f"{args.def_file}: {len(wanted) - found} of {len(wanted)} keep-out nets not found")
    print(f"keep-out beside {found} nets")
layer_order = list(METAL_LAYERS)
keepout = {}
for index, name in enumerate(layer_order):
    zone = keepout_wires[name].sized(um(KEEPOUT_SAME))
    for other in layer_order[max(0, index - 1):index + 2]:
        if other != name:
            zone += keepout_wires[other].sized(um(KEEPOUT_ADJACENT))
    keepout[name] = zone.merged()


# DENSITY
# Global density against the die, and the lowest and highest of the 800 um
# windows stepped by 400 um that the kit's density rules use.
def density(number):
    datatypes = (0, 20, FILL) if number == ACTIV else (0, FILL)
    indexes = layer_indexes(number, datatypes)
    block = um(400.0)
    columns = max(1, math.ceil(die.width() / block))
    rows = max(1, math.ceil(die.height() / block))
    areas = {}
    for column in range(columns):
        for row in range(rows):
            box = db.Box(die.left + column * block, die.bottom + row * block,
                         min(die.right, die.left + (column + 1) * block), min(die.top, die.bottom + (row + 1) * block))
            region = shapes_near(indexes, box) & db.Region(box)
            areas[column, row] = (region.area(), box.area())
    total = sum(area for area, _ in areas.values()) / die.area()
    windows = []
    for column in range(max(1, columns - 1)):
        for row in range(max(1, rows - 1)):
            parts = [areas[c, r] for c in (column, column + 1) for r in (row, row + 1) if (c, r) in areas]
            windows.append(sum(a for a, _ in parts) / sum(b for _, b in parts))
    return total, min(windows), max(windows)


numbers = {"Activ": ACTIV, "GatPoly": GATPOLY}
numbers.update(METAL_LAYERS)
# The measurement reads every shape of the die twice, which takes about
# ten times as long as the fill on the top, so it is asked for.
if args.measure:
    before = {name: density(numbers[name]) for name in args.layers}
    print(f"measured before fill at {time.time() - started:.0f} s")


# FILL
# Every pattern keeps one grid over the whole die, so fill on either side of
# a tile border is as far apart as inside a tile. A later pattern stays a
# spacing away from the tile's border, where it cannot see the neighbour's
# earlier fill.
def fill_cell(pattern):
    cell = layout.create_cell(f"{top.name}_FILL_{pattern.name.upper()}")
    for number, width, height in pattern.shapes:
        cell.shapes(layout.layer(number, FILL)).insert(db.Box(0, 0, um(width), um(height)))
    return cell


def tiles(pitch_x, pitch_y):
    size_x = um(max(1, round(args.tile / pitch_x)) * pitch_x)
    size_y = um(max(1, round(args.tile / pitch_y)) * pitch_y)
    for x in range(die.left, die.right, size_x):
        for y in range(die.bottom, die.top, size_y):
            yield db.Box(x, y, min(x + size_x, die.right), min(y + size_y, die.top))


# Fill keeps its spacing from the die's edge too, because the level above
# may draw up to the edge of this one. Keep is the space to drawn shapes and
# space the space between fill shapes.
def fill(patterns, keep, space, blocked_near, pieces_layer=None, allowed=None, piece_space=None):
    cells = [fill_cell(pattern) for pattern in patterns]
    inside = db.Region(die.enlarged(-keep, -keep))
    if allowed is not None:
        inside &= allowed.sized(-keep)
    for tile in tiles(*patterns[0].pitch):
        free = (inside & db.Region(tile)) - blocked_near(tile)
        for index, (pattern, cell) in enumerate(zip(patterns, cells)):
            if free.is_empty():
                break
            if index > 0:
                free &= db.Region(tile.enlarged(-space, -space))
            origin = db.Point(die.left, die.bottom)
            if pattern.row_offset is not None:
                origin.y += row_origin + um(pattern.row_offset)
            # Polygons that took no fill come back apart from the rest.
            left = db.Region()
            untouched = db.Region()
            top.fill_region(free, cell.cell_index(), cell.bbox(), db.Vector(um(pattern.pitch[0]), 0),
                            db.Vector(0, um(pattern.pitch[1])), origin, left, db.Vector(space, space), untouched)
            free = left + untouched
        if pieces_layer is not None and not free.is_empty():
            free &= db.Region(tile.enlarged(-space, -space))
            if piece_space > keep:
                free -= blocked_near(tile).sized(piece_space - keep)
            pieces = fill_pieces(free, tile, space)
            top.shapes(pieces_layer).insert(pieces)
            piece_counts[layout.get_info(pieces_layer).layer] += pieces.count()
    return cells


# Between routed wires the free area is mostly too narrow or too broken up
# for squares on a grid. What is left after the patterns is filled as it
# lies: opened so that no part is narrower than the smallest fill, then cut
# on a grid to keep under the largest.
# Pieces keep 0.65 um from drawn metal on Metal4, further than the kit asks,
# because they run beside signal wires for long stretches and the parasitics
# leave fill out. Metal2 and Metal3 fall under the kit's global density with
# 2 um pieces at that distance, so there they keep the pattern's 0.45 um.
PIECE_WIDTH = METAL_FILL_WIDTH + 0.02
PIECE_SIZE = 4.95
PIECE_SPACE = {"Metal2": 0.45, "Metal3": 0.45, "Metal4": 0.65}
piece_counts = collections.Counter()


def opened(region):
    half = um(PIECE_WIDTH / 2)
    return (region.sized(-half).sized(half) & region).merged()


# Only a part longer than the largest fill is cut, and across its length
# first, because a cut along a strip between two wires leaves two halves
# too narrow to keep.
def fill_pieces(free, tile, space):
    pieces = opened(free)
    pitch = um(PIECE_SIZE) + space
    longest = um(PIECE_SIZE) + 1
    for axis in ("y", "x"):
        if axis == "y":
            long = pieces.with_bbox_height(longest, None, False)
        else:
            long = pieces.with_bbox_width(longest, None, False)
        if long.is_empty():
            continue
        cuts = db.Region()
        if axis == "y":
            start = die.bottom + (tile.bottom - die.bottom) // pitch * pitch + um(PIECE_SIZE)
            for y in range(start, tile.top, pitch):
                cuts.insert(db.Box(tile.left, y, tile.right, y + space))
        else:
            start = die.left + (tile.left - die.left) // pitch * pitch + um(PIECE_SIZE)
            for x in range(start, tile.right, pitch):
                cuts.insert(db.Box(x, tile.bottom, x + space, tile.top))
        pieces = (pieces - long) + opened(long - cuts)

    # Squares that meet only at a corner leave a neck, and an opened piece
    # can keep a notch. Such pieces are dropped.
    narrow = pieces.width_check(um(PIECE_WIDTH), False, db.Metrics.Euclidian)
    close = pieces.space_check(space, False, db.Metrics.Euclidian)
    bad = narrow.polygons(1) + close.polygons(1)
    return pieces.not_interacting(bad)


# ACTIV AND GATPOLY
front_end_names = [name for name in ("Activ", "GatPoly") if name in args.layers]
if front_end_names:
    keep = um(FRONT_END_SPACE)
    nofill = layer_indexes(ACTIV, [NOFILL]) + layer_indexes(GATPOLY, [NOFILL])
    pwell_block = layer_indexes(PWELL_BLOCK[0], [PWELL_BLOCK[1]])
    children = list(top.each_child_cell())

    def front_end_blocked(tile):
        search = tile.enlarged(um(PWELL_BLOCK_SPACE) + keep, um(PWELL_BLOCK_SPACE) + keep)
        blocked = shapes_near([device_outlines], search).sized(keep)
        blocked += shapes_near(front_end, search, children).sized(keep)
        blocked += shapes_near(pwell_block, search).sized(um(PWELL_BLOCK_SPACE))
        blocked += shapes_near(nofill, search)
        return blocked

    fill([FRONT_END_PATTERNS[name] for name in front_end_names], keep, keep, front_end_blocked)
    print(f"{' and '.join(front_end_names)} filled at {time.time() - started:.0f} s")

# METALS
for name in [name for name in args.layers if name in METAL_LAYERS]:
    number = METAL_LAYERS[name]
    keep = um(TOP_METAL_SPACE if name.startswith("TopMetal") else METAL_SPACE)
    space = um(TOP_METAL_SPACE if name.startswith("TopMetal") else METAL_FILL_SPACE)
    trans = um(TRANS_SPACE["TopMetal" if name.startswith("TopMetal") else "Metal"])
    drawn = layer_indexes(number, skip=[FILL])
    existing = layer_indexes(number, [FILL])
    blocking = [cell for cell, (_, layers, _) in macros.items() if number in layers]
    outlines = layout.insert_layer(db.LayerInfo())
    for cell in blocking:
        for box in macros[cell][2]:
            top.shapes(outlines).insert(box)
    excluded = layer_indexes(TRANS[0], [TRANS[1]])
    no_fill = layer_indexes(NO_METAL_FILL[0], [NO_METAL_FILL[1]])

    def metal_blocked(tile):
        search = tile.enlarged(trans + space, trans + space)
        blocked = shapes_near(drawn + [outlines], search, blocking).sized(keep)
        blocked += shapes_near(existing, search, blocking).sized(space)
        blocked += shapes_near(excluded, search).sized(trans)
        blocked += shapes_near(no_fill, search)
        blocked += pins[name].sized(keep + um(PIN_CLEARANCE))
        blocked += keepout[name] & db.Region(search)
        return blocked

    allowed = obstructions[name] if args.abstract else None
    pieces_layer = layout.layer(number, FILL) if name in PIECE_LAYERS else None
    piece_space = um(PIECE_SPACE[name]) if name in PIECE_LAYERS else None
    fill(metal_patterns(name, number), keep, space, metal_blocked, pieces_layer, allowed, piece_space)
    layout.delete_layer(outlines)
    print(f"{name} filled at {time.time() - started:.0f} s")

# RESULT
layout.delete_layer(device_outlines)
placed = collections.Counter()
for instance in top.each_inst():
    if instance.cell.name.startswith(f"{top.name}_FILL_"):
        placed[instance.cell.name] += instance.cell_inst.size()
for name, count in sorted(placed.items()):
    print(f"{name:<30} {count:8d}")
for name, number in METAL_LAYERS.items():
    if piece_counts[number]:
        print(f"{name + ' pieces':<30} {piece_counts[number]:8d}")

if args.measure:
    print(f"{'layer':<10} {'before':>8} {'after':>8} {'window min':>11} {'window max':>11}")
    for name in args.layers:
        after = density(numbers[name])
        print(f"{name:<10} {100 * before[name][0]:7.1f}% {100 * after[0]:7.1f}% {100 * after[1]:10.1f}% {100 * after[2]:10.1f}%")

layout.write(args.out)
print(f"{args.out}: written in {time.time() - started:.0f} s")
