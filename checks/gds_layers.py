#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds_layers.py
# Layer-by-layer XOR of two releases' GDS
# ------------------------------------------------------------------
"""Usage: gds_layers.py BEFORE_GDS AFTER_GDS [--lyp FILE] [--top NAME] [--tile UM] [--threads N] [--rst FILE]"""

import argparse
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as tree
from collections import Counter

import klayout.db as db

METAL_STACK = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
               "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
METAL_PURPOSES = {"drawing", "filler", "pin", "label", "text"}

failures = []


def fail(message):
    failures.append(message)


# ------------------------------------------------------------------
# Kit layer names
# ------------------------------------------------------------------

def kit_lyp():
    return os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")


def read_layer_names(path):
    """Kit name of each layer and datatype, as NAME.PURPOSE."""
    names = {}
    for entry in tree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source") or ""
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    return names


def in_metal_stack(name):
    if not name or "." not in name:
        return False
    layer, purpose = name.split(".", 1)
    return layer in METAL_STACK and purpose in METAL_PURPOSES


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

class Sum(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0
        self.box = db.Box()

    def put(self, ix, iy, tile, obj, dbu, clip):
        if isinstance(obj, db.Box):
            self.box += obj
        else:
            self.area += obj


def load(path, top_name):
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise ValueError(f"no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{len(tops)} top cells ({', '.join(cell.name for cell in tops[:4])}), name one with --top")
        top = tops[0]
    return layout, top


def layer_index(layout, key):
    index = layout.find_layer(*key)
    return layout.layer(db.LayerInfo(*key)) if index is None else index


def texts_of(layout, top, index):
    """Texts of the top and every cell below it, each in its own cell's coordinates."""
    found = Counter()
    for cell_index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(cell_index)
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            found[(cell.name, text.string, text.x, text.y)] += 1
    return found


def xor_layers(before, top_before, after, top_after, keys, tile, threads):
    """XOR area in dbu2 and extent of each layer, tile by tile over both tops."""
    processor = db.TilingProcessor()
    processor.dbu = before.dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    sums = {}
    for number, key in enumerate(keys):
        processor.input(f"a{number}", before, top_before.cell_index(), layer_index(before, key))
        processor.input(f"b{number}", after, top_after.cell_index(), layer_index(after, key))
        sums[key] = (Sum(), Sum())
        processor.output(f"area{number}", sums[key][0])
        processor.output(f"box{number}", sums[key][1])
        # A layout that fits into one tile is processed untiled, and _tile is nil then.
        processor.queue(f"var x = a{number} ^ b{number}; _tile && (x = x & _tile); "
                        f"_output(area{number}, x.area); _output(box{number}, x.bbox)")
    processor.execute("XOR by layer")
    return {key: (area.area, box.box) for key, (area, box) in sums.items()}


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def write_rst(path, before, after, rows, seconds, verdict):
    columns = ["Layer", "GDS", "XOR area (um2)", "Texts added or removed", "Extent of the change (um)"]
    widths = [max(len(column), *(len(row[index]) for row in rows)) if rows else len(column) for index, column in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()

    with open(path, "w") as out:
        out.write(f"The GDS {after} was compared with {before} layer by layer, by the XOR of the shapes of each "
                  f"layer and datatype over the flattened top cell, in {seconds:.0f} s. ")
        if rows:
            out.write("The layers that change are given in the following table, named as in the kit's layer table. "
                      "Every other layer is identical.\n\n")
            out.write("\n".join([rule, line(columns), rule] + [line(row) for row in rows] + [rule]) + "\n\n")
        else:
            out.write("No layer changes.\n\n")
        out.write(verdict + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lyp", default=kit_lyp(), help="the kit's layer properties, for the layer names")
    parser.add_argument("--top", help="top cell, where a file holds more than one")
    parser.add_argument("--tile", type=float, default=250.0, help="tile size in um")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--rst", help="hand-off note of the layers that change")
    arguments = parser.parse_args()

    start = time.monotonic()
    try:
        names = read_layer_names(arguments.lyp)
        if not names:
            fail(f"{arguments.lyp} names no layer")
    except (OSError, tree.ParseError) as error:
        names = {}
        fail(f"cannot read the kit's layer table {arguments.lyp}: {error}")
    layouts = []
    for path in (arguments.before, arguments.after):
        try:
            layouts.append(load(path, arguments.top))
        except Exception as error:
            fail(f"cannot read {path}: {error}")
    if len(layouts) == 2:
        (before, top_before), (after, top_after) = layouts
        if abs(before.dbu - after.dbu) > 1e-12:
            fail(f"database units differ: {before.dbu} and {after.dbu} um")
            layouts = []
    if len(layouts) < 2:
        for failure in failures:
            print(f"FAIL {failure}")
        print("gds layers: FAIL")
        return 1
    loaded = time.monotonic()

    keys = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    print(f"gds layers: {arguments.before} (top {top_before.name}, {before.cells()} cells) against {arguments.after} "
          f"(top {top_after.name}, {after.cells()} cells), {len(keys)} layer/datatypes, tiles of {arguments.tile:.0f} um, "
          f"{arguments.threads} threads")
    if not keys:
        fail("neither file holds a layer")
    try:
        xors = xor_layers(before, top_before, after, top_after, keys, arguments.tile, arguments.threads)
    except RuntimeError as error:
        print(f"FAIL the XOR stopped: {error}")
        print("gds layers: FAIL")
        return 1
    compared = time.monotonic()

    dbu = before.dbu
    rows = []
    outside = []
    for key in keys:
        area, box = xors[key]
        texts_before = texts_of(before, top_before, layer_index(before, key))
        texts_after = texts_of(after, top_after, layer_index(after, key))
        texts = sum(((texts_before - texts_after) + (texts_after - texts_before)).values())
        if area == 0 and texts == 0:
            continue
        name = names.get(key)
        label = name or "(not in the kit's layer table)"
        extent = (f"{box.left * dbu:.1f}, {box.bottom * dbu:.1f} to {box.right * dbu:.1f}, {box.top * dbu:.1f}"
                  if not box.empty() else "-")
        print(f"gds layers: differs {label:<20} {key[0]:>3}/{key[1]:<3} xor {area * dbu * dbu:14.3f} um2, "
              f"texts {texts:>4}, extent {extent}")
        rows.append([label, f"{key[0]}/{key[1]}", f"{area * dbu * dbu:,.3f}", str(texts), extent])
        if not in_metal_stack(name):
            outside.append(f"{label} ({key[0]}/{key[1]})")
    if outside:
        fail(f"{len(outside)} layers below Metal1 or outside the metal stack differ: {', '.join(outside)}")
    finished = time.monotonic()
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"gds layers: {len(rows)} of {len(keys)} layer/datatypes differ, {len(outside)} of them outside the metal stack")
    print(f"gds layers: read {loaded - start:.1f} s, XOR {compared - loaded:.1f} s, texts {finished - compared:.1f} s, "
          f"{finished - start:.1f} s in all, peak memory {memory:.0f} MB")

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    if arguments.rst:
        if outside:
            sentence = f"The check fails, since layers outside the metal stack change: {', '.join(outside)}."
        elif failures:
            sentence = "The check fails: " + "; ".join(failures) + "."
        else:
            sentence = "No layer below Metal1 changes, so the base layers are those of the earlier release."
        write_rst(arguments.rst, arguments.before, arguments.after, rows,
                  finished - start, sentence)
    print("gds layers: " + verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
