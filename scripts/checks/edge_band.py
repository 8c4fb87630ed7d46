import argparse
import json
import math
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", help="top cell, if the file has more than one")
parser.add_argument("--partition", default="rxeq_part", help="cell of the hardened partition")
parser.add_argument("--band", type=float, default=15.0, help="band width on each side of a partition outline, um")
parser.add_argument("--report", type=int, default=5, help="markers to list for each rule")
args = parser.parse_args()


def fail(message):
    print(f"edge_band: {message}")
    print("EDGE BAND FAIL")
    sys.exit(1)


# RULE VALUES
# The main deck reads the fill to metal spacings (MxFil.c, TM1Fil.c) from
# the kit's rule table, whose technology file overrides its defaults. The
# extra deck has its fill to fill spacings (MxFil.b, TM1Fil.b) typed into
# its rules, so they are read from the deck itself.
deck = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
tables = [os.path.join(deck, "sg13g2_tech_default.json"),
          os.path.join(deck, "..", "..", "..", "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")]
table = {}
for path in tables:
    try:
        with open(path) as source:
            table.update(json.load(source)["drc_rules"])
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the kit's rule table {path}: {error}")
extra_deck = os.path.join(deck, "sg13g2_maximal.drc")
try:
    with open(extra_deck) as source:
        extra_text = source.read()
except OSError as error:
    fail(f"cannot read the kit's extra deck: {error}")

# Layer name, GDS layer (the kit's layer map) and rule prefix.
LAYERS = [("Metal1", 8, "M1"), ("Metal2", 10, "M2"), ("Metal3", 30, "M3"),
          ("Metal4", 50, "M4"), ("Metal5", 67, "M5"), ("TopMetal1", 126, "TM1")]
DRAWN = (0, 2)
FILL = 22

rules = {}
for name, number, prefix in LAYERS:
    key = "TM1Fil_c" if prefix == "TM1" else "MFil_c"
    try:
        to_metal = float(table[key])
    except (KeyError, ValueError) as error:
        fail(f"rule {key} is missing from the kit's rule table: {error}")
    pattern = rf"{name}_filler\.ext_space\(([0-9.]+)\.um\)\s*end\.\(\)\.output\(\"{prefix}Fil\.b\""
    found = re.search(pattern, extra_text)
    if not found:
        fail(f"rule {prefix}Fil.b is missing from the kit's extra deck")
    to_fill = float(found.group(1))
    rules[name] = (to_metal, to_fill)
    print(f"{name}: fill to metal {to_metal:g} um ({prefix}Fil.c), fill to fill {to_fill:g} um ({prefix}Fil.b)")

# LAYOUT
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
if args.top:
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
else:
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells, name one with --top")
    top = layout.cell(tops[0])
part = layout.cell(args.partition)
if part is None:
    fail(f"no cell {args.partition} in {args.gds}")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# PARTITION PLACEMENTS
placements = []
instances = top.begin_instances_rec()
instances.targets = [part.cell_index()]
while not instances.at_end():
    element = instances.current_inst_element()
    placements.append(instances.trans() * element.specific_cplx_trans())
    instances.next()
if not placements:
    fail(f"{top.name} places no {args.partition}")

# The partition's outline is its own boundary shape, or its extent where it
# draws none.
outline = db.Region()
boundary = layout.find_layer(189, 4)
if boundary is not None:
    outline.insert(part.shapes(boundary))
if outline.is_empty():
    outline.insert(part.bbox())
    print(f"{args.partition} draws no boundary, so its extent is used as its outline")
half_band = um(args.band)
local_band = outline.sized(half_band) - outline.sized(-half_band)
band = db.Region()
for placement in placements:
    band += local_band.transformed(placement)
band.merge()
print(f"{args.partition}: {len(placements)} placements in {top.name}, band {args.band:g} um on each side "
      f"of the outline, {band.area() * dbu * dbu:.0f} um2")


# SHAPES
# Whole shapes are taken that come within a rule's reach of the band, so
# that no marker is made by clipping. The top's own shapes skip the
# partition's subtree, and the partition's shapes are read once in its own
# frame and placed like its instances.
def indexes(number, datatypes):
    found = []
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            found.append(index)
    return found


def top_shapes(number, datatypes, area):
    region = db.Region()
    for index in indexes(number, datatypes):
        iterator = db.RecursiveShapeIterator(layout, top, index, area, False)
        iterator.unselect_cells([part.cell_index()])
        region.insert(iterator)
    return region


def partition_shapes(number, datatypes, local_area):
    local = db.Region()
    for index in indexes(number, datatypes):
        local.insert(db.RecursiveShapeIterator(layout, part, index, local_area, False))
    region = db.Region()
    for placement in placements:
        region += local.transformed(placement)
    return region


# EdgePair.distance gives 0 for a pair of corner points, so the gap
# between two edges is measured here.
def point_gap(point, edge):
    dx = edge.p2.x - edge.p1.x
    dy = edge.p2.y - edge.p1.y
    length = dx * dx + dy * dy
    share = 0.0
    if length:
        share = ((point.x - edge.p1.x) * dx + (point.y - edge.p1.y) * dy) / length
        share = max(0.0, min(1.0, share))
    return math.hypot(point.x - edge.p1.x - share * dx, point.y - edge.p1.y - share * dy)


def gap(pair):
    first, second = pair.first, pair.second
    if first.intersects(second):
        return 0.0
    return min(point_gap(first.p1, second), point_gap(first.p2, second),
               point_gap(second.p1, first), point_gap(second.p2, first))


def at(box):
    box = box.to_dtype(dbu)
    return f"({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f})"


# CHECKS
# Each pair has one side in the top and the other in the partition, since
# the top's deck sees neither the partition's fill nor its drawn metal.
# Overlaps are counted apart from the spacing, which measures facing edges
# only. The closest pair within twice the rule is given as the margin.
violations = 0
top_metal_total = 0
part_fill_total = 0
counts = []
results = []
for name, number, prefix in LAYERS:
    to_metal, to_fill = rules[name]
    reach = um(2 * max(to_metal, to_fill))
    area = band.sized(reach)
    local_area = local_band.sized(reach)
    top_metal = top_shapes(number, DRAWN, area)
    top_fill = top_shapes(number, (FILL,), area)
    part_metal = partition_shapes(number, DRAWN, local_area)
    part_fill = partition_shapes(number, (FILL,), local_area)
    top_metal_total += top_metal.count()
    part_fill_total += part_fill.count()
    counts.append((name, top_metal.count(), top_fill.count(), part_metal.count(), part_fill.count()))

    pairs = [(f"{prefix}Fil.c", "top metal to partition fill", top_metal, part_fill, to_metal),
             (f"{prefix}Fil.c", "top fill to partition metal", top_fill, part_metal, to_metal),
             (f"{prefix}Fil.b", "top fill to partition fill", top_fill, part_fill, to_fill)]
    for rule, label, first, second, space in pairs:
        limit = um(space)
        close = list(first.separation_check(second, limit, False, db.Metrics.Euclidian).each())
        overlaps = (first & second).merged()
        near = first.separation_check(second, 2 * limit, False, db.Metrics.Euclidian)
        distances = [gap(pair) for pair in near.each()]
        closest = f"closest {min(distances) * dbu:.3f} um" if distances else f"none within {2 * space:g} um"
        markers = [f"overlap at {at(polygon.bbox())}" for polygon in overlaps.each()]
        markers += [f"{gap(pair) * dbu:.3f} um at {at(pair.bbox())}" for pair in close]
        violations += len(markers)
        results.append((name, rule, label, space, len(close), overlaps.count(), closest, markers))

print(f"{'layer':<10} {'top metal':>10} {'top fill':>10} {'part metal':>11} {'part fill':>10}")
for name, *figures in counts:
    print(f"{name:<10} {figures[0]:>10} {figures[1]:>10} {figures[2]:>11} {figures[3]:>10}")

for name, rule, label, space, close, overlaps, closest, markers in results:
    print(f"{name} {label}, {rule} {space:g} um: {close} closer, {overlaps} overlapping, {closest}")
    for marker in markers[:args.report]:
        print(f"  {marker}")

# A band with nothing of the top or no partition fill in it checks nothing.
if top_metal_total == 0:
    fail(f"no metal of {top.name} in the band")
if part_fill_total == 0:
    fail(f"no fill of {args.partition} in the band")
print(f"violations: {violations}")
if violations:
    print("EDGE BAND FAIL")
    sys.exit(1)
print("EDGE BAND PASS")
