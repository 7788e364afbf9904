#!/usr/bin/env python3
# ------------------------------------------------------------------
# gating_picture.py
# Clock gates and the registers of their groups over the floorplan
# ------------------------------------------------------------------

# Each sg13g2_slgcp_1 is followed from its GCLK net through the clock
# tree's buffers to the flip-flops it clocks. Those flip-flops are
# drawn in the colour of the gate's group kind, the ungated ones in
# grey, the gates as black marks and the macros as outlines. The
# script fails if a gate reaches no flip-flop or a flip-flop is
# reached by two gates.

import argparse
import re
import sys
from collections import Counter, defaultdict

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.patches import Rectangle

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", nargs="+", required=True, help="the cells' and macros' LEF files")
parser.add_argument("--title", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

GATE = "sg13g2_slgcp_1"
FLOP = re.compile(r"^sg13g2_(s?dfr|dfrbp|sdfbb|dfrbpq|sdfrbp|sdfrbpq|dlhq|dfs)")
BUFFER = re.compile(r"^sg13g2_(buf|clkbuf|inv|clkinv)_")

# Group kinds by the gate's instance name, first match wins
KINDS = [
    ("bank stage R/M", r"u_sort\.g_bank\[\d+\]\.u_bank\.u_cg_stage"),
    ("bank parity", r"u_sort\.g_bank\[\d+\]\.u_bank\.g_parity"),
    ("bank move entries", r"u_sort\.g_bank\[\d+\]\.u_bank\.g_move"),
    ("bank FIFO entries", r"u_sort\.g_bank\[\d+\]\.u_bank\.u_fifo"),
    ("bank copy, count, return", r"u_sort\.g_bank\[\d+\]\.u_bank\."),
    ("sorter", r"u_sort\."),
    ("link receiver", r"u_rx\."),
    ("sequencer", r"u_seq\."),
    ("registers", r"u_regs\."),
    ("MBIST", r"u_bist\."),
    ("nozzle map", r"u_map\."),
    ("trap queue", r"u_queue\."),
    ("edge stepper, span", r"u_(stepper|span)\."),
]
COLOURS = ["#d62728", "#ff7f0e", "#bcbd22", "#8c564b", "#e377c2", "#9467bd",
           "#1f77b4", "#17becf", "#2ca02c", "#7f7f7f", "#aec7e8", "#98df8a", "#ffbb78"]


def kind_of(gate):
    for index, (name, pattern) in enumerate(KINDS):
        if re.search(pattern, gate):
            return index
    sys.exit(f"gating_picture: FAIL no group kind for {gate}")


# ------------------------------------------------------------------
# LEF sizes and DEF
# ------------------------------------------------------------------

sizes = {}
for lef in args.lef:
    for master, width, height in re.findall(r"^MACRO (\S+).*?^\s+SIZE (\S+) BY (\S+) ;", open(lef).read(), re.M | re.S):
        sizes[master] = (float(width), float(height))

text = open(args.def_file).read()
unit = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [float(value) / unit for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]

components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
place = re.compile(r"^\s+- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
master_of = {}
where = {}
for name, master, x, y, _ in place.findall(components):
    name = name.replace("\\", "")
    master_of[name] = master
    where[name] = (float(x) / unit, float(y) / unit)

nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
loads = {}
driven_by = {}
for block in nets.split(" ;")[:-1]:
    head = re.search(r"- (\S+)", block)
    if not head:
        continue
    pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block)]
    drivers = [(inst, pin) for inst, pin in pins
               if (master_of.get(inst) == GATE and pin == "GCLK")
               or (BUFFER.match(master_of.get(inst, "")) and pin == "Y") or (pin == "X" and BUFFER.match(master_of.get(inst, "")))]
    for inst, pin in drivers:
        loads[inst] = [(i, p) for i, p in pins if (i, p) != (inst, pin)]

# ------------------------------------------------------------------
# Gates to flip-flops
# ------------------------------------------------------------------

gates = sorted(name for name, master in master_of.items() if master == GATE)
if not gates:
    sys.exit(f"gating_picture: FAIL no {GATE} in {args.def_file}")
gate_of = {}
kind_count = Counter()
for gate in gates:
    seen = set()
    todo = [gate]
    flops = 0
    while todo:
        node = todo.pop()
        if node in seen:
            continue
        seen.add(node)
        for inst, pin in loads.get(node, []):
            master = master_of.get(inst, "")
            if BUFFER.match(master):
                todo.append(inst)
            elif FLOP.match(master) and pin == "CLK":
                if inst in gate_of:
                    sys.exit(f"gating_picture: FAIL {inst} reached from {gate_of[inst]} and {gate}")
                gate_of[inst] = gate
                flops += 1
    if flops == 0:
        sys.exit(f"gating_picture: FAIL {gate} reaches no flip-flop")
    kind_count[kind_of(gate)] += flops

all_flops = [name for name, master in master_of.items() if FLOP.match(master)]
ungated = [name for name in all_flops if name not in gate_of]

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

figure, axes = plt.subplots(figsize=(10, 10), dpi=110)
axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, edgecolor="black", linewidth=1))
for name, master in master_of.items():
    if master.startswith("RM_IHPSG13"):
        x, y = where[name]
        width, height = sizes[master]
        orient = re.search(r"- " + re.escape(name).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]") + r" \S+ .*?\) (\S+) ;", components)
        if orient and orient.group(1) in ("E", "W", "FE", "FW"):
            width, height = height, width
        axes.add_patch(Rectangle((x, y), width, height, fill=True, facecolor="#eeeeee", edgecolor="#555555", linewidth=0.6))

xs = [where[name][0] for name in ungated]
ys = [where[name][1] for name in ungated]
axes.scatter(xs, ys, s=0.6, c="#c8c8c8", linewidths=0, label=f"ungated ({len(ungated)})")
for index, (name, _) in enumerate(KINDS):
    members = [flop for flop, gate in gate_of.items() if kind_of(gate) == index]
    if not members:
        continue
    axes.scatter([where[m][0] for m in members], [where[m][1] for m in members], s=1.2, c=COLOURS[index],
                 linewidths=0, label=f"{name} ({len(members)})")
axes.scatter([where[g][0] for g in gates], [where[g][1] for g in gates], s=9, c="black", marker="x", linewidths=0.7,
             label=f"clock gates ({len(gates)})")
axes.set_xlim(die[0], die[2])
axes.set_ylim(die[1], die[3])
axes.set_aspect("equal")
axes.set_xlabel("x (um)")
axes.set_ylabel("y (um)")
axes.set_title(args.title)
axes.legend(loc="upper right", fontsize=7, markerscale=6, framealpha=0.9)
figure.tight_layout()
figure.savefig(args.out)

print(f"gating_picture: {len(gates)} gates, {len(gate_of)} gated and {len(ungated)} ungated flip-flops, wrote {args.out}")
for index, (name, _) in enumerate(KINDS):
    print(f"gating_picture: {name}: {kind_count[index]} flip-flops")
