#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_picture.py
# Spare sites over the floorplan, and those a metal change takes
# ------------------------------------------------------------------

import argparse
import re

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.patches import Rectangle

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", nargs="+", required=True, help="the macros' LEF files")
parser.add_argument("--record", help="a metal change's record of spares taken")
parser.add_argument("--title", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

text = open(args.def_file).read()
unit = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [float(value) / unit for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]

macro_sizes = {}
for lef in args.lef:
    for master, width, height in re.findall(r"^MACRO (\S+).*?^\s+SIZE (\S+) BY (\S+) ;", open(lef).read(), re.M | re.S):
        macro_sizes[master] = (float(width), float(height))
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
place = re.compile(r"^\s+- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)

macros = []
sites = {}
flops = {}
for name, master, x, y, orient in place.findall(components):
    x, y = float(x) / unit, float(y) / unit
    if master.startswith("RM_IHPSG13_") and master in macro_sizes:
        macros.append((x, y, *macro_sizes[master]))
    found = re.match(r"^spare_(\d+)_", name)
    if found:
        sites.setdefault(int(found.group(1)), []).append((x, y))
    found = re.match(r"^spare_flop_(\d+)_", name)
    if found:
        flops.setdefault(int(found.group(1)), []).append((x, y))
if not sites or not flops or not macros:
    raise SystemExit(f"spare_picture: {args.def_file} holds {len(sites)} sites, {len(flops)} flop sites, {len(macros)} macros")

taken_sites = set()
taken_flops = set()
if args.record:
    for line in open(args.record):
        found = re.match(r"^spare spare_flop_(\d+)_", line)
        if found:
            taken_flops.add(int(found.group(1)))
            continue
        found = re.match(r"^spare spare_(\d+)_", line)
        if found:
            taken_sites.add(int(found.group(1)))

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

figure, axes = plt.subplots(figsize=(7, 7))
axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, color="black"))
for x, y, width, height in macros:
    axes.add_patch(Rectangle((x, y), width, height, color="#c8c8c8"))

# The notch, kept free of cells and signal wires
notch = re.search(r"^\s+- LAYER Metal1 RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M)
if notch:
    x0, y0, x1, y1 = [float(value) / unit for value in notch.groups()]
    axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, hatch="//", color="#909090", label="notch"))


free_sites = {index: cells for index, cells in sites.items() if index not in taken_sites}
used_sites = {index: cells for index, cells in sites.items() if index in taken_sites}
free_flops = {index: cells for index, cells in flops.items() if index not in taken_flops}
used_flops = {index: cells for index, cells in flops.items() if index in taken_flops}


def mean_points(groups):
    xs = [sum(p[0] for p in cells) / len(cells) for cells in groups.values()]
    ys = [sum(p[1] for p in cells) / len(cells) for cells in groups.values()]
    return xs, ys


axes.scatter(*mean_points(free_sites), s=14, marker="o", color="#1f5fbf", label=f"gate site ({len(sites)})")
axes.scatter(*mean_points(free_flops), s=26, marker="s", color="#2a9d3a", label=f"flop site ({len(flops)})")
if args.record:
    axes.scatter(*mean_points(used_sites), s=22, marker="o", color="#d62020", label=f"gate site taken by 2.1 ({len(used_sites)})")
    axes.scatter(*mean_points(used_flops), s=30, marker="s", color="#d62020", label=f"flop site taken by 2.1 ({len(used_flops)})")

axes.set_xlim(die[0], die[2])
axes.set_ylim(die[1], die[3])
axes.set_aspect("equal")
axes.set_xlabel("x (um)")
axes.set_ylabel("y (um)")
axes.set_title(args.title, fontsize=9)
axes.legend(loc="upper left", fontsize=7, framealpha=0.9)
figure.tight_layout()
figure.savefig(args.out, dpi=110)
print(f"spare_picture: {args.out}, {len(sites)} gate sites, {len(flops)} flop sites, "
      f"{len(used_sites)} and {len(used_flops)} taken")
