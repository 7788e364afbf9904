#!/usr/bin/env python3
# ------------------------------------------------------------------
# density_windows.py
# Metal coverage of the density windows, by source
# ------------------------------------------------------------------
"""Usage: density_windows.py GDS [--after GDS] [--png PNG --lyp LYP --run NAME]"""

import argparse
import time

import klayout.db as db

SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

#            layer
METALS = {"Metal1": 8,
          "Metal2": 10,
          "Metal3": 30,
          "Metal4": 50,
          "Metal5": 67}

DRAWING = 0
FILL    = 22
SLIT    = 24

WINDOW      = 800.0
STEP        = 400.0
MIN_DENSITY = 0.25
MAX_DENSITY = 0.75


# Window raster of the density deck: steps of half a window from the chip
# corner, and a last row and column flush with the far edges.
def window_starts(low, high, size, step):
    starts = list(range(low, high - size + 1, step)) or [low]
    if starts[-1] + size < high:
        starts.append(high - size)
    return starts


def measure(path):
    start = time.time()
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    dbu = layout.dbu

    def region(number, datatype, skip=None):
        index = layout.find_layer(number, datatype)
        if index is None:
            return db.Region()
        iterator = top.begin_shapes_rec(index)
        if skip is not None:
            iterator.unselect_cells(skip)
        return db.Region(iterator)

    def macro_region(number, datatype):
        index = layout.find_layer(number, datatype)
        result = db.Region()
        if index is None:
            return result
        for instance in top.each_inst():
            if instance.cell_index in macros:
                result += db.Region(instance.cell.begin_shapes_rec(index)).transformed(instance.cplx_trans)
        return result

    # Chip area as the deck takes it
    chip = region(189, 0)
    if chip.is_empty():
        chip = region(39, 4)
    chip_box = chip.bbox() if not chip.is_empty() else top.bbox()

    size = int(round(WINDOW / dbu))
    step = int(round(STEP / dbu))
    windows = [db.Box(x, y, x + size, y + size)
               for y in window_starts(chip_box.bottom, chip_box.top, size, step)
               for x in window_starts(chip_box.left, chip_box.right, size, step)]

    macros = [layout.cell(name).cell_index() for name in SRAMS if layout.cell(name) is not None]
    outlines = db.Region()
    for instance in top.each_inst():
        if instance.cell_index in macros:
            outlines.insert(instance.bbox())

    result = {"windows": windows, "dbu": dbu, "chip": chip_box, "outlines": outlines, "layers": {}}
    for name, number in METALS.items():
        slit = region(number, SLIT)
        macro = (macro_region(number, DRAWING) - slit).merged()
        routing = (region(number, DRAWING, skip=macros) - macro - slit).merged()
        fill = (region(number, FILL) - macro - routing - slit).merged()
        fill_over_macros = fill & outlines
        rows = []
        for window in windows:
            area = window.area()
            rows.append((macro.area(window) / area, routing.area(window) / area,
                         fill.area(window) / area, fill_over_macros.area(window) / area))
        result["layers"][name] = rows
    result["seconds"] = time.time() - start
    return result


def report(label, result):
    dbu = result["dbu"]
    windows = result["windows"]
    print(f"density_windows: {label}, {len(windows)} windows of {WINDOW:.0f} um, {result['seconds']:.0f} s")
    for name, rows in result["layers"].items():
        totals = [sum(row[:3]) for row in rows]
        low = [index for index, total in enumerate(totals) if total < MIN_DENSITY]
        high = [index for index, total in enumerate(totals) if total > MAX_DENSITY]
        worst = min(range(len(rows)), key=lambda index: totals[index])
        print(f"density_windows: {label} {name} min {100 * min(totals):.2f}% at "
              f"{windows[worst].left * dbu:.0f},{windows[worst].bottom * dbu:.0f}, max {100 * max(totals):.2f}%, "
              f"{len(low)} under {100 * MIN_DENSITY:.0f}%, {len(high)} over {100 * MAX_DENSITY:.0f}%")
        for index in low:
            macro, routing, fill, over = rows[index]
            window = windows[index]
            print(f"density_windows: {label} {name} window {window.left * dbu:.0f},{window.bottom * dbu:.0f} "
                  f"total {100 * totals[index]:.2f}%: macros {100 * macro:.2f}%, routing and grid {100 * routing:.2f}%, "
                  f"fill {100 * fill:.2f}% ({100 * over:.2f}% over the macros)")


def failing(result):
    low = {}
    for name, rows in result["layers"].items():
        for index, row in enumerate(rows):
            total = sum(row[:3])
            if total < MIN_DENSITY:
                low.setdefault(index, []).append((name, total))
    return low


def picture(gds, lyp, out, before, after, run):
    import klayout.lay as lay

    view = lay.LayoutView()
    view.load_layout(gds, 0)
    view.load_layer_props(lyp)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "36")

    # Fill and pad ring detail are hidden, so that the windows stand out.
    iterator = view.begin_layers()
    while not iterator.at_end():
        props = iterator.current()
        if props.source_datatype in (22, 23) or props.source_layer not in (8, 10, 30, 50, 67, 39, 189):
            props.visible = False
            view.set_layer_properties(iterator, props)
        iterator.next()

    # Window outlines and their coverage, as a second layout
    overlay_index = view.create_layout(True)
    overlay = view.cellview(overlay_index).layout()
    overlay.dbu = before["dbu"]
    cell = overlay.create_cell("windows")
    view.cellview(overlay_index).cell = cell
    frames = overlay.layer(1, 0)
    labels = overlay.layer(2, 0)
    dbu = before["dbu"]
    windows = before["windows"]
    low_before = failing(before)
    offsets = {}
    for index, layers in sorted(low_before.items()):
        window = windows[index]
        cell.shapes(frames).insert(db.Polygon(window).sized(-int(3 / dbu)).to_simple_polygon())
        lines = []
        for name, total in layers:
            text = f"M{name[-1]} {100 * total:.1f}%"
            if after is not None:
                text += f" > {100 * sum(after['layers'][name][index][:3]):.1f}%"
            lines.append(text)
        # Windows overlap by half, so each label goes to its own corner.
        x = window.left + int(20 / dbu)
        y = window.top - int(40 / dbu) - offsets.get(window.top, 0)
        for line in lines:
            cell.shapes(labels).insert(db.Text(line, x, y))
            y -= int(40 / dbu)
    chip = before["chip"]
    cell.shapes(labels).insert(db.Text(f"{run}: windows under 25% before the fill of flow/metal_fill.py", chip.left + int(40 / dbu),
                                       chip.top + int(60 / dbu)))

    frame_props = lay.LayerPropertiesNode()
    frame_props.source = f"1/0@{overlay_index + 1}"
    frame_props.frame_color = 0xd00000
    frame_props.fill_color = 0xd00000
    frame_props.dither_pattern = 1
    frame_props.width = 3
    view.insert_layer(view.end_layers(), frame_props)
    label_props = lay.LayerPropertiesNode()
    label_props.source = f"2/0@{overlay_index + 1}"
    label_props.frame_color = 0x000000
    label_props.fill_color = 0x000000
    view.insert_layer(view.end_layers(), label_props)

    view.zoom_box(db.DBox(chip.left * dbu - 50, chip.bottom * dbu - 50, chip.right * dbu + 50, chip.top * dbu + 150))
    view.save_image(out, 1400, 1450)
    print(f"density_windows: {out}")


def main():
    parser = argparse.ArgumentParser(description="Metal coverage of the density windows")
    parser.add_argument("gds")
    parser.add_argument("--after")
    parser.add_argument("--png")
    parser.add_argument("--lyp")
    parser.add_argument("--run", default="")
    args = parser.parse_args()

    before = measure(args.gds)
    report("before" if args.after else "gds", before)
    after = None
    if args.after:
        after = measure(args.after)
        report("after", after)
    if args.png:
        picture(args.gds, args.lyp, args.png, before, after, args.run)


if __name__ == "__main__":
    main()
