import argparse
import json
import os
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", help="top cell, if the file has more than one")
parser.add_argument("--layers", nargs="+", default=["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"],
                    help="layers that must hold fill")
parser.add_argument("--report", type=int, default=5, help="places to list for each broken rule")
args = parser.parse_args()

METAL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILL = 22


def fail(message):
    print(f"fill_pieces: {message}")
    print("FILL PIECES FAIL")
    sys.exit(1)


# RULE VALUES
# The kit's layout rules and the decks' own lines give MFil.a1 1.0 um and
# MFil.b 0.42 um, and the rule table that the decks load gives 2.0 and
# 0.6 um. Each rule is held to the larger of its two values.
LAYOUT_RULES = {"MFil_a1": 1.0, "MFil_b": 0.42, "MFil_a2": 5.0,
                "TM1Fil_a": 5.0, "TM1Fil_b": 3.0, "TM1Fil_a1": 10.0,
                "TM2Fil_a": 5.0, "TM2Fil_b": 3.0, "TM2Fil_a1": 10.0}
deck = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
tables = [os.path.join(deck, "sg13g2_tech_default.json"),
          os.path.join(deck, "..", "..", "..", "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")]
table_rules = {}
for path in tables:
    try:
        with open(path) as table:
            table_rules.update(json.load(table)["drc_rules"])
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the kit's rule table {path}: {error}")

limits = {}
for name in METAL_LAYERS:
    prefix = {"TopMetal1": "TM1Fil", "TopMetal2": "TM2Fil"}.get(name, "MFil")
    width_rule, space_rule, size_rule = (f"{prefix}_a1", f"{prefix}_b", f"{prefix}_a2") if prefix == "MFil" else \
        (f"{prefix}_a", f"{prefix}_b", f"{prefix}_a1")
    try:
        values = [float(table_rules[rule]) for rule in (width_rule, space_rule, size_rule)]
    except (KeyError, ValueError) as error:
        fail(f"rule {error} is missing from the kit's rule table")
    width = max(values[0], LAYOUT_RULES[width_rule])
    space = max(values[1], LAYOUT_RULES[space_rule])
    size = min(values[2], LAYOUT_RULES[size_rule])
    limits[name] = (width, space, size, width_rule.replace("_", "."), space_rule.replace("_", "."), size_rule.replace("_", "."))

# LAYOUT
started = time.time()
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
dbu = layout.dbu


# A pair can hold an edge of no length, whose distance KLayout gives as 0,
# so the distance is taken between the segments here.
def segment_gap(point, edge):
    dx, dy = edge.p2.x - edge.p1.x, edge.p2.y - edge.p1.y
    length = dx * dx + dy * dy
    along = 0.0 if length == 0 else max(0.0, min(1.0, ((point.x - edge.p1.x) * dx + (point.y - edge.p1.y) * dy) / length))
    return ((edge.p1.x + along * dx - point.x) ** 2 + (edge.p1.y + along * dy - point.y) ** 2) ** 0.5


def pair_gap(pair):
    first, second = pair.first, pair.second
    if first.intersects(second):
        return 0.0
    return min(segment_gap(first.p1, second), segment_gap(first.p2, second),
               segment_gap(second.p1, first), segment_gap(second.p2, first))


def smallest(pairs):
    return min((pair_gap(pair) for pair in pairs.each()), default=None)


def places(pairs):
    return ", ".join(f"({pair.bbox().center().x * dbu:.2f}, {pair.bbox().center().y * dbu:.2f})"
                     for _, pair in zip(range(args.report), pairs.each()))


# MEASUREMENT
# Widths and spaces are measured up to a little beyond the limit, so the
# smallest value seen below that is the smallest on the layer.
SEARCH = 1.0
failures = []
rows = []
for name, number in METAL_LAYERS.items():
    index = layout.find_layer(number, FILL)
    shapes = db.Region() if index is None else db.Region(db.RecursiveShapeIterator(layout, top, index))
    if shapes.is_empty():
        if name in args.layers:
            failures.append(f"{name}: no fill shape (datatype {FILL})")
        continue
    shapes.merge()
    width, space, size, width_rule, space_rule, size_rule = limits[name]

    narrow = shapes.width_check(int(round((width + SEARCH) / dbu)), False, db.Metrics.Euclidian)
    close = shapes.space_check(int(round((space + SEARCH) / dbu)), False, db.Metrics.Euclidian)
    least_width = smallest(narrow)
    least_space = smallest(close)
    largest = max(max(polygon.bbox().width(), polygon.bbox().height()) for polygon in shapes.each())
    narrowest = min(min(polygon.bbox().width(), polygon.bbox().height()) for polygon in shapes.each())

    too_narrow = shapes.width_check(int(round(width / dbu)), False, db.Metrics.Euclidian)
    too_close = shapes.space_check(int(round(space / dbu)), False, db.Metrics.Euclidian)
    too_large = shapes.with_bbox_max(int(round(size / dbu)) + 1, None, False)
    if not too_narrow.is_empty():
        failures.append(f"{name}: {too_narrow.count()} places under {width_rule} {width:g} um, at {places(too_narrow)}")
    if not too_close.is_empty():
        failures.append(f"{name}: {too_close.count()} places under {space_rule} {space:g} um, at {places(too_close)}")
    if not too_large.is_empty():
        failures.append(f"{name}: {too_large.count()} shapes over {size_rule} {size:g} um")

    shown_width = f"{least_width * dbu:.3f}" if least_width is not None else f">{width + SEARCH:g}"
    shown_space = f"{least_space * dbu:.3f}" if least_space is not None else f">{space + SEARCH:g}"
    rows.append([name, str(shapes.count()), shown_width, f"{width:g}", shown_space, f"{space:g}",
                 f"{narrowest * dbu:.3f}", f"{largest * dbu:.3f}", f"{size:g}"])

header = ["layer", "shapes", "min width", "limit", "min space", "limit", "min side", "max side", "limit"]
widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
for row in [header, *rows]:
    print("  ".join(cell.rjust(width) if column else cell.ljust(width) for column, (cell, width) in enumerate(zip(row, widths))))
print(f"measured in {time.time() - started:.0f} s")

for failure in failures:
    print(f"fill_pieces: {failure}")
if failures:
    print("FILL PIECES FAIL")
    sys.exit(1)
print("FILL PIECES PASS")
