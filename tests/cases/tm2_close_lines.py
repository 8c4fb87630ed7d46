import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--space", type=float, default=4.0)
parser.add_argument("--run", type=float, default=200.0)
parser.add_argument("--second-width", type=float, default=10.0)
args = parser.parse_args()

# Two upright TopMetal2 lines, the first 10 um wide, a supply strap and its
# neighbour as the top's grid draws them, with a third far away on its own.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_case")
metal = layout.layer(134, 0)


def box(x0, y0, x1, y1):
    top.shapes(metal).insert(db.DBox(x0, y0, x1, y1))


box(0.0, 0.0, 10.0, 300.0)
offset = 300.0 - args.run
box(10.0 + args.space, offset, 10.0 + args.space + args.second_width, 300.0 + offset)
box(200.0, 0.0, 210.0, 300.0)
layout.write(args.out)
