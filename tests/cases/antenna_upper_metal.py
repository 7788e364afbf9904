#!/usr/bin/env python3
# ------------------------------------------------------------------
# antenna_upper_metal.py
# Gate antenna joined to its driver on Metal3
# ------------------------------------------------------------------
"""Usage: antenna_upper_metal.py OUT_GDS [--wire UM] [--bridge Metal1|Metal3]"""

import argparse

import klayout.db as db

#                 layer  datatype, as in the kit's sg13g2.lyp
LAYERS = {"Activ":   (1,  0),
          "GatPoly": (5,  0),
          "Cont":    (6,  0),
          "Metal1":  (8,  0),
          "Via1":    (19, 0),
          "Metal2":  (10, 0),
          "Via2":    (29, 0),
          "Metal3":  (30, 0)}

parser = argparse.ArgumentParser()
parser.add_argument("out_gds")
parser.add_argument("--wire", type=float, default=150.0, help="length of the Metal1 and Metal2 wire, um")
parser.add_argument("--bridge", choices=["Metal1", "Metal3"], default="Metal3")
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_upper_metal")


def um(value):
    return int(round(value * 1000))


def draw(layer, left, bottom, right, top_edge):
    top.shapes(layout.layer(*LAYERS[layer])).insert(db.Box(um(left), um(bottom), um(right), um(top_edge)))


# Victim gate of 0.5 um2, its poly head contacted to the wire
draw("Activ", 0.0, 0.0, 2.0, 1.0)
draw("GatPoly", 0.75, -0.5, 1.25, 2.0)
draw("Cont", 0.92, 1.5, 1.08, 1.66)

# Metal1 and Metal2 wire, 1 um wide, one Via1 at the far end
end = 0.8 + args.wire
draw("Metal1", 0.8, 1.4, end, 2.4)
draw("Metal2", 0.8, 1.4, end, 2.4)
draw("Via1", end - 0.4, 1.8, end - 0.21, 1.99)

# Driver transistor, its drain of 0.75 um2 stacked up to Metal3
draw("Activ", -10.0, 0.0, -8.0, 1.0)
draw("GatPoly", -9.25, -0.5, -8.75, 1.5)
draw("Cont", -8.5, 0.4, -8.34, 0.56)
draw("Metal1", -8.7, 0.2, -8.1, 0.8)
draw("Via1", -8.5, 0.4, -8.31, 0.59)
draw("Metal2", -8.7, 0.2, -8.1, 0.8)
draw("Via2", -8.5, 0.4, -8.31, 0.59)

# Bridge from the drain to the wire, on Metal3 with a Via2 down to
# the wire, or on Metal1, where it overlaps the wire
draw(args.bridge, -8.7, 0.2, 1.5, 0.8)
draw(args.bridge, 1.0, 0.2, 1.5, 2.4)
if args.bridge == "Metal3":
    draw("Via2", 1.1, 1.8, 1.29, 1.99)

layout.write(args.out_gds)
