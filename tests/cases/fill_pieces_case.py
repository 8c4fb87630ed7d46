import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--side", type=float, default=2.0, help="side of each Metal2 fill square, um")
parser.add_argument("--space", type=float, default=0.6, help="space between the squares, um")
args = parser.parse_args()

# A row of Metal2 fill squares in one cell, with a TopMetal1 fill bar so that
# each layer that the check expects holds fill.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fill_case")
fill = {number: layout.layer(number, 22) for number in (8, 10, 30, 50, 67, 126)}

x = 0.0
for _ in range(4):
    top.shapes(fill[10]).insert(db.DBox(x, 0.0, x + args.side, args.side))
    x += args.side + args.space
for row, number in enumerate((8, 30, 50, 67)):
    top.shapes(fill[number]).insert(db.DBox(0.0, 10.0 * row, 3.5, 10.0 * row + 3.5))
top.shapes(fill[126]).insert(db.DBox(0.0, 50.0, 5.0, 60.0))
layout.write(args.out)
