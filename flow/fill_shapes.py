import argparse
import collections
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--band", type=float, default=15.0, help="um of a hardened block's own fill kept inside its outline")
args = parser.parse_args()

METAL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILL = 22
MACRO_SIDE = 20.0

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    sys.exit(f"FILL SHAPES FAIL: cannot read {args.gds}: {error}")
top = layout.cell(args.top)
if top is None:
    sys.exit(f"FILL SHAPES FAIL: {args.gds} has no cell {args.top}")
dbu = layout.dbu

# OWN FILL AND BLOCKS
# The level's own fill lies in the top cell and in the fill cells that it
# places. A hardened block below keeps its fill inside its own cell, and
# only the band along its outline lies near the level's wires.
own_prefix = f"{args.top}_FILL_"
blocks = []
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith(own_prefix):
        continue
    box = cell.bbox()
    if box.width() * dbu > MACRO_SIDE and box.height() * dbu > MACRO_SIDE:
        blocks.append(instance)

band = int(round(args.band / dbu))
counts = collections.Counter()
with open(args.out, "w") as out:
    for name, number in METAL_LAYERS.items():
        index = layout.find_layer(number, FILL)
        if index is None:
            continue
        shapes = db.Region()
        iterator = db.RecursiveShapeIterator(layout, top, index)
        iterator.unselect_cells([instance.cell_index for instance in blocks])
        shapes.insert(iterator)
        for instance in blocks:
            for place in instance.cell_inst.each_cplx_trans():
                outline = instance.cell.bbox().transformed(place)
                ring = db.Region(outline) - db.Region(outline.enlarged(-band, -band))
                inside = db.Region(db.RecursiveShapeIterator(layout, instance.cell, index))
                shapes.insert((inside.transformed(place) & ring).merged())

        # Fill pieces are polygons, and the database takes rectangles.
        for polygon in shapes.merged().each():
            for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                box = part.bbox()
                if part.area() != box.area():
                    sys.exit(f"FILL SHAPES FAIL: {name} piece at {box.to_dtype(dbu)} is not rectilinear")
                out.write(f"{name} {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}\n")
                counts[name] += 1

for name in METAL_LAYERS:
    print(f"{name:<10} {counts[name]:8d} rectangles")
if not counts:
    sys.exit(f"FILL SHAPES FAIL: {args.gds} holds no metal fill (datatype {FILL}) in {args.top}")
print(f"{args.out}: {sum(counts.values())} rectangles, blocks with an edge band: {len(blocks)}")
