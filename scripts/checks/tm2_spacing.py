import argparse
import json
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", help="top cell, if the file has more than one")
parser.add_argument("--report", type=int, default=10, help="violations to list")
args = parser.parse_args()


def fail(message):
    print(f"tm2_spacing: {message}")
    print("TM2 SPACING FAIL")
    sys.exit(1)


# RULE VALUES
# The kit's deck reads its default table and lets the technology table
# override it, so the same order is kept here.
deck = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
tables = [os.path.join(deck, "sg13g2_tech_default.json"),
          os.path.join(deck, "..", "..", "..", "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")]
rules = {}
for path in tables:
    try:
        with open(path) as table:
            rules.update(json.load(table)["drc_rules"])
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the kit's rule table {path}: {error}")
try:
    space = float(rules["TM2_bR"])
    width = float(rules["TM2_bR_w"])
    run = float(rules["TM2_bR_cr"])
except (KeyError, ValueError) as error:
    fail(f"rule TM2.bR is missing from the kit's rule table: {error}")
print(f"TM2.bR: {space:g} um between TopMetal2 lines where one is wider than {width:g} um "
      f"and they run beside each other for more than {run:g} um")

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
dbu = layout.dbu

# Drawn and pin shapes of TopMetal2, flat. Fill (datatype 22) is left out,
# because no fill shape is as long as the parallel run.
metal = db.Region()
for datatype in (0, 2):
    index = layout.find_layer(134, datatype)
    if index is not None:
        metal.insert(top.begin_shapes_rec(index))
metal = metal.merged()
if metal.is_empty():
    fail(f"no TopMetal2 shape in {top.name}")

# WIDE LINES
# Opening by half the width keeps the parts of a shape that are wider than
# the width, so a strap keeps its full length and a stub on it is dropped.
half = int(round(width / 2 / dbu))
wide = metal.sized(-half).sized(half) & metal
print(f"TopMetal2: {metal.count()} shapes, {wide.count()} parts wider than {width:g} um")

# PAIRS
# Every edge of a wide part is measured against every TopMetal2 edge that
# faces it within a far reach, counting only pairs whose parallel run is
# longer than the rule's length. The closest of those is the figure, and
# those under the spacing are the violations.
reach = int(round(10 * space / dbu))
min_run = int(round(run / dbu)) + 1
pairs = metal.separation_check(wide, reach, False, db.Metrics.Projection, None, min_run, None, False)
# A pair of two wide lines is found from either side, and counted once.
unique = {}
for pair in pairs.each():
    unique.setdefault(pair.bbox(), pair)
distances = sorted(((pair.distance() * dbu, pair) for pair in unique.values()), key=lambda item: item[0])
close = [(distance, pair) for distance, pair in distances if distance < space - dbu / 2]
print(f"line pairs closer than {10 * space:g} um with a run over {run:g} um: {len(distances)}")
if distances:
    print(f"closest such pair: {distances[0][0]:.3f} um at {distances[0][1].bbox().center().to_dtype(dbu)}")
print(f"violations of TM2.bR: {len(close)}")
for distance, pair in close[:args.report]:
    box = pair.bbox().to_dtype(dbu)
    print(f"  {distance:.3f} um, run {pair.first.length() * dbu:.1f} um, at {box}")

if close:
    print("TM2 SPACING FAIL")
    sys.exit(1)
print("TM2 SPACING PASS")
