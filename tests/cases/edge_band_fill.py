import argparse

import klayout.db as db

LAYERS = {"Metal2": 10, "TopMetal1": 126}

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--layer", default="Metal2", choices=sorted(LAYERS))
parser.add_argument("--space", type=float, default=0.3, help="top wire to the partition's fill, um, overlapping below 0")
parser.add_argument("--fill-space", type=float, help="top fill to the partition's own wire, um")
parser.add_argument("--wire-x", type=float, help="place the top wire's west edge here instead")
parser.add_argument("--partition", default="rxeq_part", help="name of the partition cell")
args = parser.parse_args()

# A partition 100 um square, placed at (20, 20), with a drawn wire and a
# fill square inside its east edge. The top runs a wire north into the
# partition's edge strip beside the fill, and can put a fill square of its
# own in the channel beside the partition's wire.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("edge_case")
part = layout.create_cell(args.partition)
number = LAYERS[args.layer]
drawn = layout.layer(number, 0)
fill = layout.layer(number, 22)
fill_side = 5.0 if args.layer == "TopMetal1" else 3.5
wire_width = 1.64 if args.layer == "TopMetal1" else 0.2

part.shapes(layout.layer(189, 4)).insert(db.DBox(0.0, 0.0, 100.0, 100.0))
part.shapes(drawn).insert(db.DBox(99.0 - wire_width, 10.0, 99.0, 30.0))
part.shapes(fill).insert(db.DBox(96.0 - fill_side, 50.0, 96.0, 50.0 + fill_side))
top.insert(db.DCellInstArray(part.cell_index(), db.DTrans(20.0, 20.0)))

wire_x = args.wire_x if args.wire_x is not None else 116.0 + args.space
top.shapes(drawn).insert(db.DBox(wire_x, 60.0, wire_x + wire_width, 130.0))
if args.fill_space is not None:
    x = 119.0 + args.fill_space
    top.shapes(fill).insert(db.DBox(x, 32.0, x + fill_side, 32.0 + fill_side))
layout.write(args.out)
