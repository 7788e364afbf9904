#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds_layer_pairs.py
# Small GDS pairs for the layer comparison
# ------------------------------------------------------------------
"""Usage: gds_layer_pairs.py OUT_DIR [--lyp FILE]"""

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../checks"))
from gds_layers import kit_lyp, read_layer_names  # noqa: E402

# base.gds is a row of gates under two Metal2 wires, with Metal2 fill.
# metal.gds lengthens a wire, moves its label and adds a via, so only
# Metal2 and Via1 change.
# front.gds widens one gate's poly and adds a contact to it.
# broken.gds is not a GDS file.


def um(value):
    return int(round(value * 1000))


def build(layers, variant):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("chicory")

    def shapes(cell, name):
        return cell.shapes(layout.layer(*layers[name]))

    gate = layout.create_cell("gate")
    shapes(gate, "NWell.drawing").insert(db.Box(um(-1), um(2), um(5), um(6)))
    shapes(gate, "Activ.drawing").insert(db.Box(0, um(0.5), um(4), um(1.5)))
    shapes(gate, "Activ.drawing").insert(db.Box(0, um(3), um(4), um(4.5)))
    shapes(gate, "pSD.drawing").insert(db.Box(um(-0.5), um(2.5), um(4.5), um(5)))
    shapes(gate, "GatPoly.drawing").insert(db.Box(um(1.8), 0, um(2.2), um(5)))
    for y in (1.0, 3.75):
        shapes(gate, "Cont.drawing").insert(db.Box(um(0.5), um(y - 0.08), um(0.66), um(y + 0.08)))
        shapes(gate, "Metal1.drawing").insert(db.Box(um(0.4), um(y - 0.2), um(0.8), um(y + 0.2)))
    shapes(gate, "Metal1.drawing").insert(db.Box(0, um(-0.2), um(4), um(0.2)))
    top.insert(db.CellInstArray(gate.cell_index(), db.Trans(0, 0), db.Vector(um(6), 0), db.Vector(0, um(8)), 20, 10))

    fill = layout.create_cell("fill_metal2")
    shapes(fill, "Metal2.filler").insert(db.Box(0, 0, um(2), um(2)))
    top.insert(db.CellInstArray(fill.cell_index(), db.Trans(um(130), 0), db.Vector(um(4), 0), db.Vector(0, um(4)), 10, 20))

    for number, y in enumerate((10.0, 42.0)):
        right = 118.0 if variant == "metal" and number == 1 else 110.0
        shapes(top, "Metal2.drawing").insert(db.Box(um(0.4), um(y), um(right), um(y + 0.3)))
        shapes(top, "Via1.drawing").insert(db.Box(um(0.45), um(y + 0.07), um(0.64), um(y + 0.26)))
    shapes(top, "Metal2.text").insert(db.Text("out", db.Trans(um(118 if variant == "metal" else 110), um(42))))
    if variant == "metal":
        shapes(top, "Via1.drawing").insert(db.Box(um(6.45), um(42.07), um(6.64), um(42.26)))
    if variant == "front":
        shapes(top, "GatPoly.drawing").insert(db.Box(um(7.7), 0, um(8.3), um(5)))
        shapes(top, "Cont.drawing").insert(db.Box(um(7.92), um(4.3), um(8.08), um(4.46)))
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("--lyp", default=kit_lyp())
    arguments = parser.parse_args()

    layers = {name: key for key, name in read_layer_names(arguments.lyp).items()}
    os.makedirs(arguments.out_dir, exist_ok=True)
    for variant in ("base", "metal", "front"):
        build(layers, variant).write(os.path.join(arguments.out_dir, f"{variant}.gds"))
    with open(os.path.join(arguments.out_dir, "broken.gds"), "w") as out:
        out.write("not a stream file\n")
    print(f"gds_layer_pairs: base, metal, front and broken GDS in {arguments.out_dir}")


if __name__ == "__main__":
    main()
