import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--length", type=float, default=2000.0)
args = parser.parse_args()

# One gate of 1 um2 (GatPoly 0.5 um across 2 um of Activ) whose poly is
# contacted on the field and carried up to a Metal2 line 0.2 um wide. The
# line alone gives a ratio of length / 5, and nothing on the net is a diode.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")


def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))


box(1, 0.0, 0.0, 2.0, 2.0)
box(5, 0.75, -0.5, 1.25, 3.0)
box(5, 0.6, 3.0, 1.4, 3.8)
box(6, 0.92, 3.32, 1.08, 3.48)
box(8, 0.7, 3.1, 1.3, 3.7)
box(19, 0.905, 3.305, 1.095, 3.495)
box(10, 0.7, 3.1, 1.3, 3.7)
box(10, 0.9, 3.7, 1.1, 3.7 + args.length)
layout.write(args.out)
