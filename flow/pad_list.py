#!/usr/bin/env python3
# ------------------------------------------------------------------
# pad_list.py
# Pad table and notch check of the final layout
# ------------------------------------------------------------------

import argparse
import csv
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict

PADS = 93
SLOTS_PER_EDGE = 24
EDGES = ["west", "south", "north", "east"]

SUPPLIES = {
    "sg13g2_IOPadVdd": ("VDD", "power"),
    "sg13g2_IOPadVss": ("VSS", "ground"),
    "sg13g2_IOPadIOVdd": ("IOVDD", "power"),
    "sg13g2_IOPadIOVss": ("IOVSS", "ground"),
}
SUPPLY_COUNTS = {"VDD": 5, "VSS": 5, "IOVDD": 4, "IOVSS": 4}


SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]


def default_lefs():
    """Technology, cell, pad and SRAM LEF, the flow platform's copy first."""
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")
    paths = [os.path.join(kit, "sg13g2_stdcell/lef/sg13g2_tech.lef"), os.path.join(kit, "sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
             os.path.join(kit, "sg13g2_io/lef/sg13g2_io.lef")]
    paths += [os.path.join(kit, "sg13g2_sram/lef", f"{sram}.lef") for sram in SRAMS]
    own = [os.path.join(platform, os.path.basename(path)) for path in paths]
    return [mine if os.path.exists(mine) else path for mine, path in zip(own, paths)]


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------

def read_lef(paths):
    """Class and size of every macro, and the width of every routing layer."""
    masters = {}
    widths = {}
    for path in paths:
        name = None
        layer = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif words[0] == "LAYER" and name is None and len(words) == 2:
                layer = words[1]
            elif layer and words[0] == "WIDTH" and len(words) == 3 and words[2] == ";":
                widths.setdefault(layer, float(words[1]))
            elif layer and words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters, widths


def read_rtl(path):
    """Pad instances of the chip top, with their cell and the port on the pad pin."""
    text = re.sub(r"//.*", "", open(path).read())
    directions = {}
    for kind, name in re.findall(r"\b(input|output|inout)\s+wire\s*(?:\[[^\]]*\])?\s*(\w+)", text):
        directions[name] = kind
    pads = {}
    for cell, inst, body in re.findall(r"\b(sg13g2_IOPad\w+)\s+(u_pad_\w+)\s*\(([^;]*)\)\s*;", text):
        port = re.search(r"\.pad\s*\(\s*([^)\s]+)\s*\)", body)
        pads[inst] = {"cell": cell, "signal": port.group(1).replace(" ", "") if port else None}
    return pads, directions


def route_shapes(statement, widths, special):
    """Boxes of one ROUTED or NEW statement. Segments take their width
    across, and along past each end the extension that the DEF gives,
    half the width for signal wires and none for special wires. Vias
    take the width of their wire, patches are as drawn."""
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if not words:
        return []
    layer = words[0]
    half = widths.get(layer, 1.0) * 500
    if special and len(words) > 1 and words[1].isdigit():
        half = int(words[1]) / 2 or half
    shapes = []
    points = []
    index = 1
    while index < len(words):
        if words[index] == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            if words[index - 1] == "RECT" and points:
                x, y = points[-1][:2]
                dx0, dy0, dx1, dy1 = (int(value) for value in values[:4])
                shapes.append((layer, x + dx0, y + dy0, x + dx1, y + dy1))
            else:
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else (0 if special else half)
                points.append((x, y, extension))
            index = end + 1
            continue
        index += 1
    if len(points) == 1:
        x, y, _ = points[0]
        shapes.append((layer, x - half, y - half, x + half, y + half))
    for (x0, y0, extension0), (x1, y1, extension1) in zip(points, points[1:]):
        if y0 == y1:
            low, high = (extension0, extension1) if x0 <= x1 else (extension1, extension0)
            shapes.append((layer, min(x0, x1) - low, y0 - half, max(x0, x1) + high, y0 + half))
        elif x0 == x1:
            low, high = (extension0, extension1) if y0 <= y1 else (extension1, extension0)
            shapes.append((layer, x0 - half, min(y0, y1) - low, x0 + half, max(y0, y1) + high))
        else:
            shapes.append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return shapes


def wire_text(text):
    """Layer, width, points and vias of a wire statement, without the
    net's other options."""
    return re.split(r";|\+\s+(?!SHAPE|STYLE|MASK)", text)[0].replace("+ SHAPE", "").replace("+ STYLE", "")


def read_def(path, widths):
    design = {"components": {}, "pins": {}, "pad_nets": {}, "rows": [], "blockages": [], "layer_blockages": [], "shapes": []}
    section = None
    net = None
    net_open = False
    statement = None

    def close_statement():
        if statement is not None:
            for shape in route_shapes(statement, widths, section == "SPECIALNETS"):
                design["shapes"].append((net["name"], section) + shape)

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = tuple(int(value) for value in (words[2], words[3], words[6], words[7]))
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step, y))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and len(words) > 1 and words[1].isdigit():
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    x, y, orient = match.groups()
                    design["components"][words[1].replace("\\", "")] = (words[2], int(x), int(y), orient)
            elif section == "PINS" and words[0] == "-":
                match = re.search(r"\+\s+DIRECTION\s+(\w+)", line)
                if match:
                    design["pins"][words[1]] = match.group(1).lower()
            elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"]:
                match = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    design["blockages"].append(tuple(int(value) for value in match.groups()))
            elif section == "BLOCKAGES" and words[:2] == ["-", "LAYER"]:
                match = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    design["layer_blockages"].append((words[2],) + tuple(int(value) for value in match.groups()))
            elif section in ("NETS", "SPECIALNETS"):
                # Connections stand ahead of the first "+" of a net and may
                # run over several lines. Each ROUTED or NEW starts a wire
                # statement, and a ";" ends the net.
                if words[0] == "-":
                    net = {"name": words[1], "pin": None, "pads": []}
                    net_open = True
                    line = line.split(words[1], 1)[1]
                if net_open:
                    head = re.split(r"[+;]", line)[0]
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        if inst == "PIN":
                            net["pin"] = pin
                        elif pin == "pad":
                            net["pads"].append(inst.replace("\\", ""))
                    if head != line:
                        net_open = False
                        for inst in net["pads"]:
                            design["pad_nets"][inst] = net["pin"] or net["name"]
                parts = re.split(r"\b(ROUTED|FIXED|COVER|NEW)\b", line)
                if len(parts) == 1 and statement is not None:
                    statement += " " + wire_text(line)
                for part in parts[1:]:
                    if part in ("ROUTED", "FIXED", "COVER", "NEW"):
                        close_statement()
                        statement = ""
                    elif statement is not None:
                        statement += " " + wire_text(part)
                if words[-1] == ";" or line.rstrip().endswith(";"):
                    close_statement()
                    statement = None
    return design


# ------------------------------------------------------------------
# Pad table
# ------------------------------------------------------------------

def drive_of(cell):
    if cell in SUPPLIES:
        return "supply"
    current = re.search(r"(\d+)mA$", cell)
    if current:
        return f"{current.group(1)} mA"
    if cell == "sg13g2_IOPadIn":
        return "none"
    return None


def box_of(design, masters, inst):
    cell, x, y, orient = design["components"][inst]
    width, height = masters[cell]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    units = design["units"]
    return (x, y, x + round(width * units), y + round(height * units))


def place_pads(design, masters, rtl_pads, directions, problems):
    units = design["units"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    pads = []
    for inst, (cell, x, y, orient) in design["components"].items():
        kind = masters.get(cell, {}).get("class", "")
        if cell not in masters or masters[cell]["size"] is None:
            if inst in rtl_pads or cell.startswith("sg13g2_IOPad"):
                problems.append(f"{inst} is of {cell}, which no LEF given holds")
            continue
        if not kind.startswith("PAD") or "SPACER" in kind:
            continue
        box = box_of(design, masters, inst)

        # Edge and slot from the box: the pad's depth sets where the
        # slots of its edge begin and end.
        distance = {"west": box[0] - die_x0, "east": die_x1 - box[2], "south": box[1] - die_y0, "north": die_y1 - box[3]}
        edge = min(distance, key=distance.get)
        if edge in ("west", "east"):
            depth = box[2] - die_x0 if edge == "west" else die_x1 - box[0]
            low, high, centre = die_y0, die_y1, (box[1] + box[3]) / 2
        else:
            depth = box[3] - die_y0 if edge == "south" else die_y1 - box[1]
            low, high, centre = die_x0, die_x1, (box[0] + box[2]) / 2
        pitch = (high - low - 2 * depth) / SLOTS_PER_EDGE
        slot = int((centre - low - depth) // pitch)
        if not 0 <= slot < SLOTS_PER_EDGE:
            problems.append(f"{inst} lies outside the {SLOTS_PER_EDGE} slots of the {edge} edge")

        rtl = rtl_pads.get(inst)
        if rtl is None:
            problems.append(f"{inst} ({cell}) is a pad of the layout that the RTL lacks")
        elif rtl["cell"] != cell:
            problems.append(f"{inst} is {cell} in the layout and {rtl['cell']} in the RTL")
        if cell in SUPPLIES:
            signal, direction = SUPPLIES[cell]
        else:
            signal = design["pad_nets"].get(inst) or (rtl["signal"] if rtl else None)
            if rtl and rtl["signal"] and signal != rtl["signal"]:
                problems.append(f"{inst} carries {signal} in the layout and {rtl['signal']} in the RTL")
            port = signal.split("[")[0] if signal else None
            direction = design["pins"].get(signal) or directions.get(port)
            pad_kind = kind.split()[-1].lower()
            if direction and pad_kind in ("input", "output", "inout") and direction != pad_kind:
                problems.append(f"{inst} is an {pad_kind} pad on the {direction} {signal}")
        drive = drive_of(cell)
        if not signal:
            problems.append(f"{inst} ({cell}) has no signal")
        if drive is None:
            problems.append(f"{inst} is of an unknown pad cell {cell}")

        pads.append({
            "edge": edge, "slot": slot, "instance": inst, "cell": cell, "signal": signal or "",
            "direction": direction or "", "drive": drive or "", "box": box,
            "x": (box[0] + box[2]) / 2 / units, "y": (box[1] + box[3]) / 2 / units,
        })
    pads.sort(key=lambda pad: (EDGES.index(pad["edge"]), pad["slot"]))
    return pads


def check_pads(pads, rtl_pads, problems):
    if len(rtl_pads) != PADS:
        problems.append(f"the RTL holds {len(rtl_pads)} pads, not {PADS}")
    if len(pads) != PADS:
        problems.append(f"{len(pads)} pads, not {PADS}")
    placed = {pad["instance"] for pad in pads}
    unplaced = sorted(set(rtl_pads) - placed)
    if unplaced:
        problems.append(f"pads of the RTL missing from the layout: {' '.join(unplaced)}")

    signals = Counter(pad["signal"] for pad in pads if pad["drive"] != "supply")
    twice = sorted(signal for signal, count in signals.items() if count > 1)
    if twice:
        problems.append(f"signals on more than one pad: {' '.join(twice)}")

    supplies = Counter(pad["signal"] for pad in pads if pad["drive"] == "supply")
    for supply, count in SUPPLY_COUNTS.items():
        if supplies[supply] != count:
            problems.append(f"{supplies[supply]} {supply} pads, not {count}")

    by_edge = defaultdict(set)
    for pad in pads:
        by_edge[pad["edge"]].add(pad["signal"])
    for edge in EDGES:
        for supply in ("VDD", "VSS"):
            if supply not in by_edge[edge]:
                problems.append(f"the {edge} edge has no {supply} pad")

    slots = Counter((pad["edge"], pad["slot"]) for pad in pads)
    for (edge, slot), count in sorted(slots.items()):
        if count > 1:
            problems.append(f"{count} pads share slot {slot} of the {edge} edge")


# ------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_notch(design, masters, pads, problems):
    """The notch is the one placement blockage. Rows, cells of every kind,
    signal wires and grid shapes must all stay out of it."""
    if len(design["blockages"]) != 1:
        problems.append(f"{len(design['blockages'])} placement blockages, not the one that holds the notch")
        return None
    if not design["rows"]:
        problems.append("the layout has no rows, so the core and the notch cannot be told apart")
        return None
    notch = design["blockages"][0]
    units = design["units"]
    row_height = round(3.78 * units)
    rows = [row for row in design["rows"] if overlaps((row[0], row[1], row[2], row[1] + row_height), notch)]
    unsized = sorted({cell for cell, *_ in design["components"].values() if not (masters.get(cell) or {}).get("size")})
    if unsized:
        problems.append(f"no LEF size for {len(unsized)} masters, such as {unsized[:3]}, so the notch check cannot place them")
    cells = [inst for inst, (cell, *_) in design["components"].items()
             if cell not in unsized and overlaps(box_of(design, masters, inst), notch)]
    wires = [shape for shape in design["shapes"] if shape[1] == "NETS" and overlaps(shape[3:], notch)]
    grid = [shape for shape in design["shapes"] if shape[1] == "SPECIALNETS" and overlaps(shape[3:], notch)]
    if rows:
        problems.append(f"{len(rows)} rows reach into the notch")
    if cells:
        problems.append(f"{len(cells)} cells lie in the notch, such as {cells[:3]}")
    if wires:
        problems.append(f"{len(wires)} wire shapes lie in the notch, such as {[(net, layer) for net, _, layer, *_ in wires[:3]]}")
    if grid:
        problems.append(f"{len(grid)} grid shapes lie in the notch, such as {[(net, layer) for net, _, layer, *_ in grid[:3]]}")

    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]))
    facing = [pad for pad in pads if (pad["edge"] == "east" and pad["box"][3] > notch[1])
              or (pad["edge"] == "north" and pad["box"][2] > notch[0])]
    counts = {"components": len(design["components"]), "cells": len(cells), "wires": len(wires), "grid": len(grid),
              "wire_shapes": sum(1 for shape in design["shapes"] if shape[1] == "NETS"),
              "grid_shapes": sum(1 for shape in design["shapes"] if shape[1] == "SPECIALNETS"), "rows": len(rows)}
    blocked = [layer for layer, *box in design["layer_blockages"] if tuple(box) == notch]
    return {"box": notch, "core": core, "facing": facing, "counts": counts, "blocked": blocked}


# ------------------------------------------------------------------
# Writers
# ------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_rst(path, pads, notch, units, generated):
    summary = []
    for edge in EDGES:
        placed = [pad for pad in pads if pad["edge"] == edge]
        supplies = Counter(pad["signal"] for pad in placed if pad["drive"] == "supply")
        summary.append([edge.capitalize(), len(placed), len(placed) - sum(supplies.values())]
                       + [supplies[name] for name in SUPPLY_COUNTS])
    totals = [sum(row[column] for row in summary) for column in range(1, len(summary[0]))]
    summary.append(["Total"] + totals)

    rows = [[pad["edge"].capitalize(), pad["slot"], pad["instance"], pad["cell"], pad["signal"],
             pad["direction"], pad["drive"], f"{pad['x']:.3f}", f"{pad['y']:.3f}"] for pad in pads]

    def um(value):
        return f"{value / units:.2f}"

    box, core, counts = notch["box"], notch["core"], notch["counts"]
    if notch["blocked"]:
        blocked = f"The same rectangle blocks routing on {', '.join(notch['blocked'])}."
    else:
        blocked = "No routing blockage covers the same rectangle."
    facing = ", ".join(f"{pad['signal']} ({pad['edge']} {pad['slot']})" for pad in notch["facing"])
    notch_text = (
        f"The notch is the placement blockage from ({um(box[0])}, {um(box[1])}) to ({um(box[2])}, {um(box[3])}) um "
        f"in die coordinates, which is ({um(box[0] - core[0])}, {um(box[1] - core[1])}) to "
        f"({um(box[2] - core[0])}, {um(box[3] - core[1])}) um from the core's south-west corner. {blocked} "
        f"The layout holds {counts['components']:,} components, {counts['wire_shapes']:,} signal wire shapes and "
        f"{counts['grid_shapes']:,} grid shapes. Of these, {counts['cells']} components, {counts['wires']} signal shapes "
        f"and {counts['grid']} grid shapes overlap the notch, and {counts['rows']} rows reach into it. "
        "Signal wires are taken at their layer's width, extended by half of it past each end, grid wires at their "
        "own width, vias at the width of their wire and patches as drawn.")
    facing_text = f"The pads that face the notch are {facing}."

    title = "Chicory-DPR Pad List"
    lines = [
        ".. ----------------------------------------------------------------",
        ".. pads.rst",
        ".. Pads of the final layout by edge and slot",
        ".. ----------------------------------------------------------------",
        "",
        f".. {generated}",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "1 Pads by Edge",
        "==============",
        "",
        "The pads of the final layout are counted by edge and kind in the table",
        "below.",
        "",
    ]
    lines += rst_table(["Edge", "Pads", "Signal", "VDD", "VSS", "IOVDD", "IOVSS"], summary)
    lines += [
        "",
        "2 Pad List",
        "==========",
        "",
        f"Each edge has {SLOTS_PER_EDGE} slots, numbered from 0 at the south-west corner, upwards",
        "on the west and east edges and eastwards on the south and north edges. The",
        "coordinates are those of the pad's centre in um from the die's south-west",
        "corner. Input pads have no drive. Every pad is listed below.",
        "",
    ]
    lines += rst_table(["Edge", "Slot", "Instance", "Pad cell", "Signal", "Direction", "Drive", "x (um)", "y (um)"], rows)
    lines += [
        "",
        "3 Notch",
        "=======",
        "",
    ]
    lines += textwrap.wrap(notch_text, 76) + [""] + textwrap.wrap(facing_text, 76)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_csv(path, pads, generated):
    with open(path, "w", newline="") as handle:
        handle.write(f"# {generated}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["edge", "slot", "instance", "cell", "signal", "direction", "drive", "x_um", "y_um"])
        for pad in pads:
            writer.writerow([pad["edge"], pad["slot"], pad["instance"], pad["cell"], pad["signal"],
                             pad["direction"], pad["drive"], f"{pad['x']:.3f}", f"{pad['y']:.3f}"])


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Lists the pads of a final DEF and checks their count, supplies and the empty notch.")
    parser.add_argument("def_file", nargs="?", default="build/eco/final.def")
    parser.add_argument("--rtl", default="rtl/chicory.sv")
    parser.add_argument("--lef", nargs="+", default=default_lefs())
    parser.add_argument("--rst", default="doc/pads.rst")
    parser.add_argument("--csv", default="doc/pads.csv")
    parser.add_argument("--command", default="make pads", help="command named in the generated files")
    args = parser.parse_args()

    masters, widths = read_lef(args.lef)
    rtl_pads, directions = read_rtl(args.rtl)
    design = read_def(args.def_file, widths)

    problems = []
    pads = place_pads(design, masters, rtl_pads, directions, problems)
    check_pads(pads, rtl_pads, problems)
    notch = check_notch(design, masters, pads, problems)

    counts = Counter(pad["edge"] for pad in pads)
    print(f"pad_list: {args.def_file}: {len(pads)} pads, " + ", ".join(f"{edge} {counts[edge]}" for edge in EDGES))
    if notch:
        units = design["units"]
        print("pad_list: notch " + " ".join(f"{value / units:.2f}" for value in notch["box"])
              + f" um: {notch['counts']['cells']} cells, {notch['counts']['wires']} wire shapes, {notch['counts']['grid']} grid shapes"
              + f" of {notch['counts']['components']} components, {notch['counts']['wire_shapes']} wire and {notch['counts']['grid_shapes']} grid shapes")
    if problems:
        for problem in problems:
            print(f"pad_list: FAIL {problem}")
        return 1

    generated = f"Generated by flow/pad_list.py ({args.command}) from {args.def_file}. Do not edit."
    write_rst(args.rst, pads, notch, design["units"], generated)
    write_csv(args.csv, pads, generated)
    print(f"pad_list: PASS, wrote {args.rst} and {args.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
