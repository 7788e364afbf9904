#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_maps.py
# Static IR drop maps at 1.25 times virus power
# ------------------------------------------------------------------
"""Usage: ir_maps.py --pnr CMD --db ODB --def DEF --lef FILE... --sources TOML --out DIR [--vcd FILE]
                 [--voltages DIR [--before-voltages DIR]] [--run NAME] [--title-extra TEXT]"""

import argparse
import csv
import math
import os
import re
import shlex
import subprocess
import sys
import tomllib

SUPPLY_V = 1.2
LIMIT_PCT = 2.0
POWER_SCALE = 1.25
RING_WIDTH_UM = 10.0

# Vectorless rate, transitions per core clock period on every net, in
# place of the virus until its simulation gives the activity
VECTORLESS_ACTIVITY = 0.5

# Map cells and colour scale
CELL_UM = 10.0
TICK_STEPS_PCT = (0.25, 0.5, 1.0, 2.0)
MOST_TICKS = 13
FIGURE_INCHES = (16.0, 12.4)
FIGURE_DPI = 100

CORE_SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS"}
RAIL_COLOURS = {"VDD": "#b2182b", "VSS": "#2166ac"}
MACRO_WRAPPERS = {"g_macro", "u_sram", "u_mem", "u_bank"}


# ------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------

# Included files are read first and the including file's own tables
# override them, as the sign-off command merges them.
def read_config(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    merged = {}
    for name in config.pop("include", []):
        included = name if os.path.exists(name) else os.path.join(os.path.dirname(path), name)
        merge(merged, read_config(included))
    merge(merged, config)
    return merged


def merge(into, table):
    for key, value in table.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into[key] = value


# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE" and masters[name]["size"] is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters


def numbers(text):
    return [int(value) for value in re.findall(r"-?\d+", text)]


# Only the header, rows, components and blockages are read, so the
# parse stops at the first net section.
def read_def(path):
    design = {"units": 1000, "die": None, "rows": [], "components": [], "blockages": []}
    section = None
    entry = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = numbers(line)
                elif words[0] == "ROW":
                    x, y = int(words[3]), int(words[4])
                    count, step = int(words[7]), int(words[11])
                    design["rows"].append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] in ("SPECIALNETS", "NETS"):
                    break
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            entry += " " + line.strip()
            if not entry.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
                if match:
                    name, master, x, y, orient = match.groups()
                    design["components"].append((name.replace("\\", ""), master, int(x), int(y), orient))
            elif "PLACEMENT" in entry and "RECT" in entry:
                design["blockages"].append(tuple(numbers(entry.split("RECT", 1)[1])[:4]))
            entry = ""
    return design


def read_layout(def_path, lef_paths):
    for path in [def_path] + lef_paths:
        if not os.path.exists(path):
            sys.exit(f"ir_maps: FAIL, no layout file {path}")
    masters = read_lef(lef_paths)
    design = read_def(def_path)
    if not design["die"] or not design["rows"]:
        sys.exit(f"ir_maps: FAIL, no die or rows in {def_path}")
    scale = 1.0 / design["units"]
    corners = design["die"]
    die = (min(corners[0::2]) * scale, min(corners[1::2]) * scale, max(corners[0::2]) * scale, max(corners[1::2]) * scale)

    # Core from the rows, and the notch from the placement blockage
    # that reaches the core's north-east corner
    rows = design["rows"]
    heights = sorted({row[1] for row in rows})
    row_height = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    core = (min(row[0] for row in rows) * scale, heights[0] * scale,
            max(row[2] for row in rows) * scale, (heights[-1] + row_height) * scale)
    notch = None
    for blockage in design["blockages"]:
        x0, y0, x1, y1 = (value * scale for value in blockage)
        if x1 >= core[2] - 1.0 and y1 >= core[3] - 1.0 and x0 > core[0] and y0 > core[1]:
            notch = (x0, y0)
    if notch:
        outline = [(core[0], core[1]), (core[2], core[1]), (core[2], notch[1]), (notch[0], notch[1]),
                   (notch[0], core[3]), (core[0], core[3])]
    else:
        print("ir_maps: no placement blockage at the core's north-east corner, the core is drawn without a notch")
        outline = [(core[0], core[1]), (core[2], core[1]), (core[2], core[3]), (core[0], core[3])]

    macros = []
    pads = []
    for name, master, x, y, orient in design["components"]:
        kind = masters.get(master, {}).get("class", "")
        if not kind.startswith(("BLOCK", "PAD")) or kind == "PAD SPACER":
            continue
        if masters[master]["size"] is None:
            sys.exit(f"ir_maps: FAIL, no size for {master} in the LEF files")
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x * scale, y * scale, x * scale + width, y * scale + height)
        if kind.startswith("BLOCK"):
            macros.append((short_macro_name(name), box))
        else:
            pads.append((name, CORE_SUPPLY_PADS.get(master), box))
    return {"die": die, "outline": outline, "macros": macros, "pads": pads, "path": def_path}


# u_core.u_sort.g_bank[3].u_bank.u_mem.g_macro.u_sram is drawn as bank 3
def short_macro_name(name):
    parts = [part for part in name.split(".") if part not in MACRO_WRAPPERS]
    match = re.match(r"(?:[ug]_)?(\w+?)(?:\[(\d+)\])?$", parts[-1])
    return f"{match.group(1)} {match.group(2)}" if match.group(2) else match.group(1)


def short_pad_name(name):
    return name.removeprefix("u_pad_")


# ------------------------------------------------------------------
# Voltages
# ------------------------------------------------------------------

def read_voltages(path):
    with open(path) as handle:
        table = csv.reader(handle)
        header = [name.strip().lower() for name in next(table)]
        x_col = next(i for i, name in enumerate(header) if name.startswith("x"))
        y_col = next(i for i, name in enumerate(header) if name.startswith("y"))
        v_col = next(i for i, name in enumerate(header) if name.startswith("v"))
        for fields in table:
            yield float(fields[x_col]), float(fields[y_col]), float(fields[v_col])


def read_drops(voltage_dir, net, die):
    path = os.path.join(voltage_dir, f"{net}.voltage.csv")
    if not os.path.exists(path):
        sys.exit(f"ir_maps: FAIL, no voltages for {net}")
    # Static drop is linear in the current, so the drop at the virus
    # power is scaled to 1.25 times that power.
    points = [(x, y, POWER_SCALE * (SUPPLY_V - v if net == "VDD" else v)) for x, y, v in read_voltages(path)]
    if not points:
        sys.exit(f"ir_maps: FAIL, no voltages for {net}")
    outside = [point for point in points if not (die[0] <= point[0] <= die[2] and die[1] <= point[1] <= die[3])]
    if outside:
        sys.exit(f"ir_maps: FAIL, {len(outside)} {net} nodes lie outside the die of the layout, "
                 f"for example {outside[0][0]:.0f}, {outside[0][1]:.0f} um")
    return points


# The analysis log gives the power that the drop was solved for.
def analysed_power(voltage_dir, net):
    path = os.path.join(voltage_dir, f"{net}.log")
    if not os.path.exists(path):
        return None
    match = re.search(r"Total power\s*:\s*([-+.\deE]+)\s*W", open(path, errors="replace").read())
    return float(match.group(1)) if match else None


# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------

def load_plotting():
    try:
        import matplotlib
        matplotlib.use("Agg")
        import matplotlib.pyplot
        import numpy
    except ImportError as error:
        sys.exit(f"ir_maps: FAIL, cannot draw the maps ({error}); make venv installs matplotlib")
    return matplotlib.pyplot, numpy


def scale_top_mv(worst_drops):
    step = SUPPLY_V * 10 * TICK_STEPS_PCT[0]
    top = max(POWER_SCALE * SUPPLY_V * 10 * LIMIT_PCT, 1.05 * 1000 * max(worst_drops))
    return math.ceil(top / (2 * step)) * 2 * step


def worst_label_place(worst, die, macros):
    centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    offset = 0.13 * (die[2] - die[0])
    half = (0.10 * (die[2] - die[0]), 0.035 * (die[3] - die[1]))
    toward = (1 if worst[0] < centre[0] else -1, 1 if worst[1] < centre[1] else -1)
    steps = [toward, (toward[0], 0), (0, toward[1]), (-toward[0], toward[1]), (toward[0], -toward[1]),
             (-toward[0], 0), (0, -toward[1]), (-toward[0], -toward[1])]
    places = [(worst[0] + sx * offset, worst[1] + sy * offset) for sx, sy in steps]

    names = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, 0.012 * (die[2] - die[0]) * len(name)) for name, box in macros]

    def clear(place):
        x0, y0, x1, y1 = place[0] - half[0], place[1] - half[1], place[0] + half[0], place[1] + half[1]
        inside = die[0] < x0 and x1 < die[2] and die[1] < y0 and y1 < die[3]
        covers = any(x0 < box[2] and box[0] < x1 and y0 < box[3] and box[1] < y1 for _name, box in macros)
        arrow = [(worst[0] + (place[0] - worst[0]) * t / 20, worst[1] + (place[1] - worst[1]) * t / 20) for t in range(21)]
        crosses = any(abs(x - cx) < width and abs(y - cy) < half[1] for x, y in arrow for cx, cy, width in names)
        return inside and not covers and not crosses

    return next((place for place in places if clear(place)), places[0])


def draw_map(path, net, points, layout, feeds, top_mv, basis, heading, summary, footer):
    plt, np = load_plotting()
    from matplotlib.patches import Polygon, Rectangle
    from matplotlib.lines import Line2D

    die = layout["die"]
    limit_mv = SUPPLY_V * 10 * LIMIT_PCT
    figure = plt.figure(figsize=FIGURE_INCHES, dpi=FIGURE_DPI)
    axes = figure.add_axes((0.055, 0.06, 0.64, 0.82))

    # Worst node in every cell
    xs, ys, drops = (np.array(column) for column in zip(*points))
    columns = math.ceil((die[2] - die[0]) / CELL_UM)
    lines = math.ceil((die[3] - die[1]) / CELL_UM)
    column = np.clip(((xs - die[0]) / CELL_UM).astype(int), 0, columns - 1)
    line = np.clip(((ys - die[1]) / CELL_UM).astype(int), 0, lines - 1)
    grid = np.full((lines, columns), np.nan)
    np.fmax.at(grid, (line, column), 1000 * drops)
    colours = plt.get_cmap("turbo").copy()
    colours.set_bad((1, 1, 1, 0))
    image = axes.imshow(np.ma.masked_invalid(grid), origin="lower", cmap=colours, vmin=0.0, vmax=top_mv,
                        extent=(die[0], die[0] + columns * CELL_UM, die[1], die[1] + lines * CELL_UM),
                        interpolation="nearest", zorder=1)

    # Die, core and macros
    axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, edgecolor="0.3", linewidth=1.2, zorder=2))
    axes.add_patch(Polygon(layout["outline"], closed=True, fill=False, edgecolor="black", linewidth=2.0, zorder=3))
    for name, (x0, y0, x1, y1) in layout["macros"]:
        axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, facecolor="0.88", edgecolor="none", zorder=0.5))
        axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="0.15", linewidth=1.3, zorder=3))
        axes.text((x0 + x1) / 2, (y0 + y1) / 2, name, ha="center", va="center", fontsize=12, fontweight="bold", zorder=4,
                  bbox={"boxstyle": "round,pad=0.2", "facecolor": "white", "edgecolor": "none", "alpha": 0.8})
    notch = layout["outline"][3] if len(layout["outline"]) == 6 else None
    if notch:
        axes.text((notch[0] + layout["outline"][1][0]) / 2, (notch[1] + layout["outline"][4][1]) / 2,
                  "notch\n(DAC)", ha="center", va="center", fontsize=12, color="0.45", zorder=4)

    # Pads, with the core supply pads filled and named
    for name, rail, (x0, y0, x1, y1) in layout["pads"]:
        if rail is None:
            axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="0.6", linewidth=0.6, zorder=2))
            continue
        axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, facecolor=RAIL_COLOURS[rail], edgecolor="black",
                                 linewidth=1.8 if rail == net else 0.8, alpha=1.0 if rail == net else 0.55, zorder=4))
        axes.text((x0 + x1) / 2, (y0 + y1) / 2, short_pad_name(name), ha="center", va="center", color="white",
                  fontsize=9.5, fontweight="bold", rotation=90 if y1 - y0 > x1 - x0 else 0, zorder=5)
    feed_x = [x for _layer, x, _y in feeds]
    feed_y = [y for _layer, _x, y in feeds]
    axes.plot(feed_x, feed_y, linestyle="none", marker="D", markersize=8, markerfacecolor="white",
              markeredgecolor="black", markeredgewidth=1.5, zorder=6)

    # Worst spot, labelled towards the die centre where the label
    # covers no macro name
    worst = max(points, key=lambda point: point[2])
    label_at = worst_label_place(worst, die, layout["macros"])
    axes.plot(worst[0], worst[1], marker="o", markersize=18, markerfacecolor="none", markeredgecolor="black", markeredgewidth=2.5, zorder=7)
    axes.plot(worst[0], worst[1], marker="+", markersize=18, color="black", markeredgewidth=2.0, zorder=7)
    axes.annotate(f"worst {1000 * worst[2]:.1f} mV ({100 * worst[2] / SUPPLY_V:.2f}%)\nat {worst[0]:.0f}, {worst[1]:.0f} µm",
                  xy=worst[:2], xytext=label_at, ha="center", va="center", fontsize=13, fontweight="bold", zorder=8,
                  bbox={"boxstyle": "round,pad=0.4", "facecolor": "white", "edgecolor": "black"},
                  arrowprops={"arrowstyle": "-|>", "color": "black", "linewidth": 2.0, "shrinkB": 12})

    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1], die[3])
    axes.set_aspect("equal")
    axes.set_xlabel("x (µm)", fontsize=12)
    axes.set_ylabel("y (µm)", fontsize=12)
    axes.tick_params(labelsize=11)
    axes.set_xticks(np.arange(die[0], die[2] + 1, 250))
    axes.set_yticks(np.arange(die[1], die[3] + 1, 250))

    # Colour scale in mV on the right and in % of the supply on the
    # left, both ticked at the same steps, and the limit a tick
    scale_axes = figure.add_axes((0.79, 0.40, 0.028, 0.46))
    bar = figure.colorbar(image, cax=scale_axes)
    step_pct = next((step for step in TICK_STEPS_PCT if top_mv / (SUPPLY_V * 10 * step) < MOST_TICKS), TICK_STEPS_PCT[-1])
    step_mv = SUPPLY_V * 10 * step_pct
    ticks = np.arange(0.0, top_mv + step_mv / 2, step_mv)
    bar.set_ticks(ticks)
    at_limit = [abs(tick - limit_mv) < 1e-6 for tick in ticks]
    bar.set_ticklabels([f"{tick:.0f} mV" + (" limit" if limit else "") for tick, limit in zip(ticks, at_limit)])
    percent = scale_axes.secondary_yaxis("left", functions=(lambda mv: mv / (SUPPLY_V * 10), lambda pct: pct * SUPPLY_V * 10))
    percent.set_ticks(ticks / (SUPPLY_V * 10))
    percent.set_yticklabels([("limit " if limit else "") + f"{tick / (SUPPLY_V * 10):.2f}%" for tick, limit in zip(ticks, at_limit)])
    scale_axes.tick_params(labelsize=11)
    percent.tick_params(labelsize=11)
    for labels in (scale_axes.get_yticklabels(), percent.get_yticklabels()):
        for label in labels:
            if "limit" in label.get_text():
                label.set_fontweight("bold")
    scale_axes.plot([-0.15, 1.15], [limit_mv, limit_mv], color="black", linewidth=4.0, clip_on=False,
                    transform=scale_axes.get_yaxis_transform())
    scale_axes.axhline(limit_mv, color="white", linewidth=1.2)
    scale_axes.plot([0.5], [1000 * max(point[2] for point in points)], marker="o", markersize=9, markerfacecolor="none",
                    markeredgecolor="black", markeredgewidth=2.0, transform=scale_axes.get_yaxis_transform())
    scale_axes.set_title(f"IR drop at {POWER_SCALE} times\n{basis}", fontsize=12, pad=12)

    # Figures and key
    figure.text(0.745, 0.345, summary["text"], fontsize=13, va="top", linespacing=1.5)
    figure.text(0.745, 0.195, summary["verdict"], fontsize=16, fontweight="bold", va="top",
                color="#1a7f37" if summary["verdict"].startswith("PASS") else "#c0392b")
    key = [Line2D([], [], color="black", linewidth=2.0, label="core outline with notch"),
           Rectangle((0, 0), 1, 1, facecolor="0.88", edgecolor="0.15", label="SRAM macro"),
           Rectangle((0, 0), 1, 1, facecolor=RAIL_COLOURS["VDD"], edgecolor="black", label="VDD core supply pad"),
           Rectangle((0, 0), 1, 1, facecolor=RAIL_COLOURS["VSS"], edgecolor="black", label="VSS core supply pad"),
           Rectangle((0, 0), 1, 1, fill=False, edgecolor="0.6", label="other pad"),
           Line2D([], [], linestyle="none", marker="D", markersize=8, markerfacecolor="white", markeredgecolor="black",
                  label=f"{net} feed point on the core ring"),
           Line2D([], [], linestyle="none", marker="o", markersize=12, markerfacecolor="none", markeredgecolor="black",
                  markeredgewidth=2.0, label="worst node")]
    figure.legend(handles=key, loc="upper left", bbox_to_anchor=(0.74, 0.155), fontsize=11, frameon=False)

    figure.text(0.5, 0.965, heading[0], ha="center", fontsize=19, fontweight="bold")
    figure.text(0.5, 0.932, heading[1], ha="center", fontsize=14)
    figure.text(0.055, 0.012, footer, fontsize=9.5, color="0.35")
    figure.savefig(path, dpi=FIGURE_DPI)
    plt.close(figure)


# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

def judge(net, points, limit_v, picture, stage=""):
    worst = max(points, key=lambda point: point[2])
    percent = 100.0 * worst[2] / SUPPLY_V
    verdict = "PASS" if worst[2] <= limit_v else "FAIL"
    print(f"ir_maps: {net}{stage} worst drop at {POWER_SCALE} times the power {1000 * worst[2]:.1f} mV ({percent:.2f}%) at {worst[0]:.0f}, {worst[1]:.0f} um, "
          f"limit {1000 * limit_v:.0f} mV ({LIMIT_PCT}%), {verdict}, map {picture}")
    return verdict


def summary_of(net, points, voltage_dir, verdict):
    worst = max(point[2] for point in points)
    lines = [f"{net} rail, {len(points)} nodes",
             f"worst {1000 * worst:.1f} mV ({100 * worst / SUPPLY_V:.2f}% of {SUPPLY_V} V)",
             f"limit {SUPPLY_V * 10 * LIMIT_PCT:.0f} mV ({LIMIT_PCT:g}% of {SUPPLY_V} V)"]
    watts = analysed_power(voltage_dir, net)
    if watts:
        lines.append(f"analysed at {1000 * watts:.1f} mW, pads left out,\nscaled to {1000 * POWER_SCALE * watts:.1f} mW")
    return {"text": "\n".join(lines), "verdict": f"{verdict}, {1000 * worst:.1f} mV against {SUPPLY_V * 10 * LIMIT_PCT:.0f} mV"}


# Paths as the repository names them, never the machine's
def repository_path(path):
    return os.path.relpath(os.path.abspath(path))


def footer_of(voltage_dir, layout):
    return (f"Node voltages {repository_path(voltage_dir)}, geometry {repository_path(layout['path'])}. "
            f"Each {CELL_UM:g} µm cell shows its worst node, and blank cells hold no node.")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--vcd", default="")
    parser.add_argument("--scope", default="chicory_tb/u_dut")
    # Node voltages of the sign-off command's own drop analysis at the
    # virus power, in place of an analysis here
    parser.add_argument("--voltages", default="")
    parser.add_argument("--run", default="")
    parser.add_argument("--title-extra", default="")
    # An ECO pair: the maps before and after share one colour scale,
    # and the verdict is the one after.
    parser.add_argument("--before-voltages", default="")
    parser.add_argument("--before-run", default="")
    parser.add_argument("--before-def", default="")
    parser.add_argument("--pair-names", nargs=2, metavar=("BEFORE", "AFTER"), default=["{net}_before.png", "{net}_after.png"])
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Feed points: the ring in front of each core supply pad
    sources = read_config(args.sources).get("power", {}).get("sources")
    if not sources or "VDD" not in sources or "VSS" not in sources:
        sys.exit(f"ir_maps: FAIL, no VDD and VSS power sources in {args.sources}")
    for net, volts in (("VDD", SUPPLY_V), ("VSS", 0.0)):
        with open(os.path.join(args.out, f"{net}.vsrc"), "w") as vsrc:
            for layer, x, y in sources[net]:
                vsrc.write(f"{x}, {y}, {RING_WIDTH_UM}, {volts}\n")

    layout = read_layout(args.def_path, args.lef)
    before_layout = read_layout(args.before_def, args.lef) if args.before_def else layout
    load_plotting()

    if args.voltages:
        voltage_dir = args.voltages
        print(f"ir_maps: node voltages at the virus power from {voltage_dir}")
        run = args.run or voltage_dir
        basis = ("the power-virus power", "the virus power")
    else:
        voltage_dir = args.out
        run_analysis(args, sources)
        activity = f"activity from {args.vcd}" if args.vcd else f"vectorless activity {VECTORLESS_ACTIVITY}"
        run = args.run or f"own analysis, {activity}"
        basis = ("the power-virus power", "the virus power") if args.vcd else ("the vectorless power estimate", "the vectorless estimate")
    # ------------------------------------------------------------------
    # Maps and verdict
    # ------------------------------------------------------------------
    limit_v = SUPPLY_V * LIMIT_PCT / 100.0
    failed = False
    for net in ("VDD", "VSS"):
        points = read_drops(voltage_dir, net, layout["die"])
        extra = f", {args.title_extra}" if args.title_extra else ""
        heading = f"{net} static IR drop at {POWER_SCALE} times {basis[0]}"
        if args.before_voltages:
            before = read_drops(args.before_voltages, net, before_layout["die"])
            top_mv = scale_top_mv([max(point[2] for point in before), max(point[2] for point in points)])
            pair = [(before, before_layout, args.before_voltages, args.before_run or args.before_voltages, "before", " before the ECO"),
                    (points, layout, voltage_dir, run, "after", " after the ECO")]
            for drops, geometry, folder, name, side, stage in pair:
                picture = os.path.join(args.out, args.pair_names[side == "after"].format(net=net))
                verdict = judge(net, drops, limit_v, picture, stage if side == "before" else "")
                draw_map(picture, net, drops, geometry, sources[net], top_mv, basis[1], (heading + stage, f"{name}{extra}, same colour scale before and after"),
                         summary_of(net, drops, folder, verdict), footer_of(folder, geometry))
            failed |= verdict == "FAIL"
            continue
        picture = os.path.join(args.out, f"{net}.png")
        verdict = judge(net, points, limit_v, picture)
        failed |= verdict == "FAIL"
        draw_map(picture, net, points, layout, sources[net], scale_top_mv([max(point[2] for point in points)]), basis[1],
                 (heading, f"{run}{extra}"), summary_of(net, points, voltage_dir, verdict), footer_of(voltage_dir, layout))
    sys.exit(1 if failed else 0)


def run_analysis(args, sources):
    env = dict(os.environ, IR_DB=args.db, IR_OUT=args.out, IR_SDC=args.sdc, IR_VCD=args.vcd, IR_SCOPE=args.scope,
               IR_ACTIVITY=str(VECTORLESS_ACTIVITY))
    log_path = os.path.join(args.out, "ir_maps.log")
    with open(log_path, "w") as log:
        status = subprocess.call(shlex.split(args.pnr) + ["checks/ir_maps.tcl"], env=env, stdout=log, stderr=subprocess.STDOUT)
    log_text = open(log_path).read()
    for line in log_text.splitlines():
        if line.startswith("ir_maps:") or line.startswith("Total") or "PSM-" in line:
            print(line)
    if status != 0:
        sys.exit(f"ir_maps: FAIL, the analysis stopped, see {log_path}")


if __name__ == "__main__":
    main()
