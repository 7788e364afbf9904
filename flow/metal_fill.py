#!/usr/bin/env python3
# ------------------------------------------------------------------
# metal_fill.py
# Metal1 to Metal5 fill where windows run low
# ------------------------------------------------------------------
"""Usage: metal_fill.py IN_GDS OUT_GDS MACRO_LEF..."""

import multiprocessing
import re
import sys
import time

import klayout.db as db

# ------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------

# Layout rules, sections 5.17 and 5.18, in um
FILL_SPACE   = 0.42   # MFil.b
METAL_SPACE  = 0.42   # MFil.c
TRANS_SPACE  = 1.00   # MFil.d
WINDOW       = 800.0  # MFil.h and MFil.k
WINDOW_STEP  = 400.0
MIN_WINDOW   = 0.25   # MFil.h
MAX_WINDOW   = 0.75   # MFil.k
MIN_GLOBAL   = 0.35   # Mn.j
MAX_GLOBAL   = 0.60   # Mn.k
GRID         = 0.005

# The fill goes only into windows under this coverage, so that the rest
# of the chip keeps the kit's fill and the global density stays low.
TARGET = 0.30

# Keep-outs are a little wider than the rules, so that the pieces, which
# are snapped to the grid, never land on a limit.
MARGIN = 0.02

# Pieces keep 0.5 um apart and from the tile edges 0.25 um, so that the
# tiles are filled on their own. Large squares go into open areas first,
# then small ones into the channels between wires. The filler hands back
# a free polygon that took no piece apart from the rest of one that took
# some, and both go on to the next size.
SPACE  = 0.50
PIECES = [3.0, 1.6, 1.02]
TILE   = 50.0

#          layer     number
METALS = {"Metal1": 8,
          "Metal2": 10,
          "Metal3": 30,
          "Metal4": 50,
          "Metal5": 67}

DRAWING = 0
PIN     = 2
FILL    = 22
NOFILL  = 23
SLIT    = 24

TRANS       = (26, 0)
NO_FILL     = (160, 0)
EDGE_SEAL   = (39, 0)
PR_BOUNDARY = (189, 0)

# The pad ring is left to the kit's filler.
PAD_CELLS = re.compile(r"^sg13g2_(IOPad|Corner|Filler\d)")


# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

def block_obstructions(lef_paths):
    blocks = {}
    for path in lef_paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            if not re.search(r"^\s*CLASS BLOCK", body, re.M):
                continue
            obstruction = re.search(r"^\s*OBS(.*?)^\s*END\b", body, re.M | re.S)
            blocks[name] = set(re.findall(r"LAYER (\S+)", obstruction.group(1))) if obstruction else set()
    return blocks


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cell()


def units(layout, value):
    return int(round(value / layout.dbu))


def region_of(layout, top, number, datatype, box=None):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    if box is None:
        return db.Region(top.begin_shapes_rec(index))
    return db.Region(top.begin_shapes_rec_touching(index, box))


def die_box(layout, top):
    die = region_of(layout, top, *PR_BOUNDARY)
    return die.bbox() if not die.is_empty() else top.bbox()


def windows_of(layout, box):
    size = units(layout, WINDOW)
    step = units(layout, WINDOW_STEP)

    def starts(low, high):
        values = list(range(low, high - size + 1, step)) or [low]
        if values[-1] + size < high:
            values.append(high - size)
        return values

    return [db.Box(x, y, x + size, y + size) for x in starts(box.left, box.right) for y in starts(box.bottom, box.top)]


def coverage(layout, top, number, windows, chip):
    metal = (region_of(layout, top, number, DRAWING) + region_of(layout, top, number, FILL)
             - region_of(layout, top, number, SLIT)).merged()
    ratios = [metal.area(window) / window.area() for window in windows]
    return ratios, metal.area(chip) / chip.area()


# ------------------------------------------------------------------
# Fill of one layer
# ------------------------------------------------------------------

def fill_layer(arguments):
    in_path, name, lef_paths = arguments
    start = time.time()
    number = METALS[name]
    layout, top = load(in_path)

    def um(value):
        return units(layout, value)

    chip = die_box(layout, top)
    windows = windows_of(layout, chip)
    before, global_before = coverage(layout, top, number, windows, chip)

    low = db.Region([window for window, ratio in zip(windows, before) if ratio < TARGET])
    low.merge()
    if low.is_empty():
        return name, [], before, before, global_before, time.time() - start, 0

    # Inside the seal ring only
    inside = db.Region()
    for polygon in region_of(layout, top, *EDGE_SEAL).merged().each():
        for hole in range(polygon.holes()):
            inside.insert(db.Polygon(list(polygon.each_point_hole(hole))))
    if inside.is_empty():
        raise SystemExit("metal_fill: no seal ring in the layout")
    inside.merge()

    # Macros that obstruct this layer, and the pad ring
    blocks = block_obstructions(lef_paths)
    keep_out = db.Region()
    for instance in top.each_inst():
        cell = instance.cell.name
        if (cell in blocks and name in blocks[cell]) or PAD_CELLS.match(cell):
            keep_out.insert(instance.bbox())

    area = (low & inside) - keep_out.sized(um(METAL_SPACE + MARGIN))
    tile = um(TILE)
    edge = um(SPACE / 2)
    grid = um(GRID)
    pattern = layout.create_cell("metal_fill_piece")
    target = layout.create_cell("metal_fill_target")
    layer = layout.layer(number, FILL)
    pieces = []

    area_box = area.bbox()
    for x in range(area_box.left, area_box.right, tile):
        for y in range(area_box.bottom, area_box.top, tile):
            box = db.Box(x, y, x + tile, y + tile)
            free = area & db.Region(box.enlarged(-edge, -edge))
            if free.is_empty():
                continue
            near = box.enlarged(um(2.0), um(2.0))
            metal = (region_of(layout, top, number, DRAWING, near) + region_of(layout, top, number, PIN, near)
                     + region_of(layout, top, number, SLIT, near))
            blocked = metal.sized(um(METAL_SPACE + MARGIN))
            blocked += region_of(layout, top, number, FILL, near).sized(um(FILL_SPACE + MARGIN))
            blocked += region_of(layout, top, *TRANS, near).sized(um(TRANS_SPACE + MARGIN))
            blocked += region_of(layout, top, number, NOFILL, near) + region_of(layout, top, *NO_FILL, near)
            free -= blocked
            for side in PIECES:
                if free.is_empty():
                    break
                pattern.clear()
                target.clear()
                piece = db.Box(0, 0, um(side), um(side))
                pattern.shapes(layer).insert(piece)
                pitch = um(side + SPACE)
                remaining = db.Region()
                untouched = db.Region()
                target.fill_region(free, pattern.cell_index(), piece, db.Vector(pitch, 0), db.Vector(0, pitch),
                                   None, remaining, db.Vector(um(SPACE), um(SPACE)), untouched)
                for shape in db.Region(target.begin_shapes_rec(layer)).snapped(grid, grid).each():
                    pieces.append(shape.bbox())
                free = remaining + untouched

    # Pieces aligned to two free polygons that a thin keep-out splits can
    # stand closer than MFil.b, so every piece too near other fill goes.
    added = db.Region(pieces)
    others = region_of(layout, top, number, FILL)
    space = um(FILL_SPACE)
    near = (added + others).space_check(space, False, db.Metrics.Euclidian).polygons(1)
    dropped = added.interacting(near)
    added -= dropped
    if not (added + others).space_check(space, False, db.Metrics.Euclidian).is_empty():
        raise SystemExit(f"metal_fill: FAIL, {name} pieces still closer than {FILL_SPACE} um")
    pieces = [polygon.bbox() for polygon in added.each()]

    # Coverage after the fill
    top.shapes(layer).insert(added)
    after, global_after = coverage(layout, top, number, windows, chip)
    boxes = [(piece.left, piece.bottom, piece.right, piece.top) for piece in pieces]
    return name, boxes, before, after, global_after, time.time() - start, dropped.count()


# ------------------------------------------------------------------
# Chip
# ------------------------------------------------------------------

def main(in_path, out_path, lef_paths):
    start = time.time()
    if not block_obstructions(lef_paths):
        sys.exit("metal_fill: FAIL, no macro of class BLOCK in the LEFs")
    jobs = [(in_path, name, lef_paths) for name in METALS]
    with multiprocessing.Pool(len(jobs)) as pool:
        results = pool.map(fill_layer, jobs)

    layout, top = load(in_path)
    windows = windows_of(layout, die_box(layout, top))
    failed = False
    for name, boxes, before, after, global_after, seconds, dropped in results:
        layer = layout.layer(METALS[name], FILL)
        for box in boxes:
            top.shapes(layer).insert(db.Box(*box))
        worst = min(range(len(windows)), key=lambda index: after[index])
        under = sum(1 for ratio in after if ratio < MIN_WINDOW)
        over = sum(1 for ratio in after if ratio > MAX_WINDOW)
        verdict = "PASS"
        if under or over or not MIN_GLOBAL <= global_after <= MAX_GLOBAL:
            verdict = "FAIL"
            failed = True
        print(f"metal_fill: {name} {len(boxes)} pieces ({dropped} too near other fill left out), windows {100 * min(before):.2f}% to {100 * max(before):.2f}% before, "
              f"{100 * min(after):.2f}% to {100 * max(after):.2f}% after, least at {windows[worst].left * layout.dbu:.0f},"
              f"{windows[worst].bottom * layout.dbu:.0f}, {under} under {100 * MIN_WINDOW:.0f}%, {over} over {100 * MAX_WINDOW:.0f}%, "
              f"global {100 * global_after:.2f}%, {verdict}, {seconds:.0f} s", flush=True)

    # A rejected layout is not written, so that make never takes it as built.
    if failed:
        sys.exit("metal_fill: FAIL, a layer is outside the density limits")
    layout.write(out_path)
    print(f"metal_fill: wrote {out_path} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
