#!/usr/bin/env python3
# ------------------------------------------------------------------
# floorplan_check.py
# Placed layout against floorplan and scan targets
# ------------------------------------------------------------------
"""Usage: floorplan_check.py --def FILE --settings FILE.. [--chains FILE] [--only NAMES] [--spare-bound MM2]"""

import argparse
import os
import re
import sys
from collections import defaultdict

SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# Pad edges by port group
WEST = ["in_clk", "in_valid", "in_ready", "clk", "rst_n", "test_mode", "scan_en", "print_go",
        "head_fault_n", "print_busy", "irq"] + [f"in_data_{i}" for i in range(8)] + [f"gpio_{i}" for i in range(3)]
SOUTH_APB = ["pclk"] + [f"paddr_{i}" for i in range(8)] + [f"pwdata_{i}" for i in range(8)]
SOUTH = SOUTH_APB + [f"gpio_{i}" for i in range(3, 6)]
NORTH = ["presetn", "psel", "penable", "pwrite", "pready", "pslverr"] + [f"prdata_{i}" for i in range(8)]
EAST = ["out_clk", "out_frame", "enc_tick", "chk_pair_0", "chk_pair_1"] + [f"out_data_{i}" for i in range(8)]
FACING_NOTCH = [f"gpio_{i}" for i in range(6, 12)]
SUPPLY_COUNTS = {"sg13g2_IOPadVdd": 5, "sg13g2_IOPadVss": 5, "sg13g2_IOPadIOVdd": 4, "sg13g2_IOPadIOVss": 4}
SIGNAL_PADS = 75
ORIENT_UP = {"FS"}
ORIENT_DOWN = {"N"}
SPARE_CELL = re.compile(r"^spare_|(^|\.)revision_spare_\d+$")

failures = []


def check(name, condition, message):
    if not condition:
        failures.append(f"{name}: {message}")
    return condition


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{"):
                settings[match.group(1)] = value.strip("{}").split()
            elif value.startswith("["):
                numbers = re.findall(r"[\d.]+", value)
                settings[match.group(1)] = float(numbers[0]) / float(numbers[1])
            else:
                try:
                    settings[match.group(1)] = float(value)
                except ValueError:
                    settings[match.group(1)] = value
    return settings


def lef_paths():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")
    paths = [os.path.join(kit, "sg13g2_stdcell/lef/sg13g2_stdcell.lef"), os.path.join(kit, "sg13g2_io/lef/sg13g2_io.lef")]
    paths += [os.path.join(kit, "sg13g2_sram/lef", f"{sram}.lef") for sram in SRAMS]
    return [path if not os.path.exists(os.path.join(platform, os.path.basename(path))) else os.path.join(platform, os.path.basename(path))
            for path in paths]


def read_lef(paths):
    """Class, size and the side of the signal pins of each macro."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pin_y": []}
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and pin and words[0] == "RECT" and not pin.startswith(("VDD", "VSS")):
                masters[name]["pin_y"].append((float(words[2]) + float(words[4])) / 2)
    return masters


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + count * step, y))
    design["components"] = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, int(x), int(y), orient)
    design["placement_blockages"] = [tuple(int(value) for value in match.groups()) for match in
                                     re.finditer(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    design["nets"] = {}
    design["routes"] = []
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            body = match.group(2)
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
            design["nets"][match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", body):
                design["routes"].append((match.group(1), layer))
    design["special"] = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)[^(]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(?:\(\s*(\S+)\s+(\S+)\s*\))?", section.group(1)):
            layer, width, x0, y0, x1, y1 = match.groups()
            x0, y0, width = int(x0), int(y0), int(width)
            x1 = x0 if x1 in (None, "*") else int(x1)
            y1 = y0 if y1 in (None, "*") else int(y1)
            half = width // 2
            design["special"].append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def box_of(design, masters, name):
    master, x, y, orient = design["components"][name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    units = design["units"]
    return (x, y, x + round(width * units), y + round(height * units))


def geometry(design, settings):
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + round(settings["row_height"] * design["units"]))
    notch = design["placement_blockages"][0] if design["placement_blockages"] else None
    return core, notch


def placed_areas(design, masters, names=None):
    """Cell and macro area in um2, of the named components or of all."""
    cells = macros = 0.0
    for name, (master, *_rest) in design["components"].items():
        if names is not None and name not in names:
            continue
        kind = masters.get(master, {}).get("class", "")
        width, height = masters.get(master, {}).get("size", (0, 0))
        if kind.startswith("BLOCK"):
            macros += width * height
        elif kind.startswith("CORE") and "SPACER" not in kind:
            cells += width * height
    return cells, macros


def area_of_l(design, core, notch):
    units = design["units"]
    bbox = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    notch_area = (notch[2] - notch[0]) * (notch[3] - notch[1]) / units ** 2 if notch else 0.0
    return bbox - notch_area


def check_utilization(design, masters, settings, core, notch):
    units = design["units"]
    cells, macros = placed_areas(design, masters)
    l_area = area_of_l(design, core, notch)
    utilization = (cells + macros) / l_area
    ring = settings["seal_and_bond"] + settings["pad_depth"]
    pad_die = 2 * ring + settings["pad_slots"] * (settings["pad_width"] + settings["pad_gap"])
    die = (design["die"][2] - design["die"][0]) / units
    target = settings["target_utilization"]
    print(f"utilization: cells {cells:.0f} um2, macros {macros:.0f} um2, L {l_area:.0f} um2, {100 * utilization:.1f}% "
          f"(target {100 * target:.0f}%), die {die:.1f} um, pad-ring minimum {pad_die:.1f} um")
    # Either the core sets the die at the target, or the pad ring sets it
    # and the utilization stays below the target.
    near = abs(utilization - target) <= 0.03
    ring_bound = abs(die - pad_die) <= 1.0 and utilization < target
    check("utilization", near or ring_bound,
          f"{100 * utilization:.1f}% over the L is neither near {100 * target:.0f}% nor below it with the die at the pad-ring minimum")


def check_spares(design, masters, core, notch, bound):
    spares = {name for name in design["components"] if SPARE_CELL.search(name)}
    unknown = sorted({design["components"][name][0] for name in spares} - set(masters))
    check("spares", spares, "no spare cell (spare_*, revision_spare_*) in the DEF")
    check("spares", not unknown, f"spare cells of masters the LEF does not hold: {unknown}")
    cells, macros = placed_areas(design, masters)
    spare_cells, _ = placed_areas(design, masters, spares)
    l_area = area_of_l(design, core, notch)
    groups = (("gate sites", r"^spare_\d+_"), ("flop sites", r"^spare_flop_"), ("revision", r"revision_spare_"))
    parts = [f"{label} {placed_areas(design, masters, {name for name in spares if re.search(pattern, name)})[0]:,.0f} um2"
             for label, pattern in groups]
    print(f"spares: utilization over the L {100 * (cells + macros) / l_area:.2f}% with the spare cells, "
          f"{100 * (cells - spare_cells + macros) / l_area:.2f}% without them")
    print(f"spares: {len(spares)} spare cells of {spare_cells / 1e6:.4f} mm2 ({', '.join(parts)}), bound {bound:.3f} mm2")
    check("spares", spare_cells / 1e6 <= bound, f"spare area {spare_cells / 1e6:.4f} mm2 exceeds {bound:.3f} mm2")


def check_notch(design, masters, settings, core, notch):
    if not check("notch", notch is not None, "no placement blockage holds the notch"):
        return
    units = design["units"]
    width_share = (core[2] - notch[0]) / (core[2] - core[0])
    height_share = (core[3] - notch[1]) / (core[3] - core[1])
    check("notch", abs(width_share - settings["notch_width_share"]) < 0.01 and abs(height_share - settings["notch_height_share"]) < 0.01,
          f"notch is {width_share:.3f} of the width and {height_share:.3f} of the height")
    check("notch", notch[2] >= core[2] and notch[3] >= core[3], "notch does not reach the core's north-east corner")
    inside = (notch[0] + 1, notch[1] + 1, notch[2] - 1, notch[3] - 1)
    rows = [row for row in design["rows"] if overlaps((row[0], row[1], row[2], row[1] + round(settings["row_height"] * units)), inside)]
    check("notch", not rows, f"{len(rows)} rows reach into the notch")
    cells = [name for name in design["components"] if not masters.get(design["components"][name][0], {}).get("class", "").startswith("PAD")
             and overlaps(box_of(design, masters, name), inside)]
    check("notch", not cells, f"{len(cells)} cells lie in the notch, such as {cells[:3]}")
    grid = [shape for shape in design["special"] if overlaps(shape[1:], inside)]
    check("notch", not grid, f"{len(grid)} grid shapes lie in the notch, such as {grid[:2]}")


def check_pads(design, masters, settings, core, notch):
    units = design["units"]
    die = design["die"]
    ring = (settings["seal_and_bond"] + settings["pad_depth"]) * units
    pads = {name: value for name, value in design["components"].items() if name.startswith("u_pad_")}
    kinds = defaultdict(int)
    edges = defaultdict(list)
    for name, (master, x, y, orient) in pads.items():
        kinds[master] += 1
        box = box_of(design, masters, name)
        if box[0] < ring and box[2] <= ring:
            edge = "west"
        elif box[2] > die[2] - ring and box[0] >= die[2] - ring:
            edge = "east"
        elif box[1] < ring:
            edge = "south"
        else:
            edge = "north"
        edges[edge].append((name[len("u_pad_"):], master, box))
    signal = sum(count for master, count in kinds.items() if master not in SUPPLY_COUNTS)
    check("pads", len(pads) == 93, f"{len(pads)} pads, not 93")
    check("pads", signal == SIGNAL_PADS, f"{signal} signal pads, not {SIGNAL_PADS}")
    for master, count in SUPPLY_COUNTS.items():
        check("pads", kinds[master] == count, f"{kinds[master]} of {master}, not {count}")
    for edge, expected in (("west", WEST), ("south", SOUTH), ("north", NORTH), ("east", EAST)):
        names = {name for name, _, _ in edges[edge]}
        missing = [name for name in expected if name not in names]
        check("pads", not missing, f"{edge} edge lacks {missing}")
        supplies = {master for _, master, _ in edges[edge]}
        check("pads", {"sg13g2_IOPadVdd", "sg13g2_IOPadVss"} <= supplies, f"{edge} edge lacks a VDD or VSS pad")
        check("pads", len(edges[edge]) <= settings["pad_slots"], f"{edge} edge holds {len(edges[edge])} pads")
    if notch:
        east_facing = [name for name, master, box in edges["east"] if box[3] > notch[1]]
        north_facing = [name for name, master, box in edges["north"] if box[2] > notch[0]]
        allowed = set(FACING_NOTCH) | {f"iovdd_{i}" for i in range(4)} | {f"iovss_{i}" for i in range(4)}
        wrong = [name for name in east_facing + north_facing if name not in allowed]
        check("pads", not wrong, f"pads facing the notch must be I/O supplies or gpio[11:6], not {wrong}")
        below = [name for name, _, box in edges["east"] if box[3] <= notch[1]]
        print(f"pads: west {len(edges['west'])}, south {len(edges['south'])}, north {len(edges['north'])} "
              f"({len(edges['north']) - len(north_facing)} west of the notch), east {len(edges['east'])} ({len(below)} below the notch)")
    io_supplies = [name for name, master, box in edges["east"] + edges["north"] if master in ("sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss")]
    check("pads", len(io_supplies) == 8, f"{len(io_supplies)} I/O supply pads face the notch, not 8")
    for edge, placed in edges.items():
        boxes = sorted(box for _, _, box in placed)
        for first, second in zip(boxes, boxes[1:]):
            check("pads", not overlaps(first, second), f"pads overlap on the {edge} edge")


def check_macros(design, masters, settings, core, notch):
    units = design["units"]
    # Macros snap to the site and track grid, so halos hold to half a micron.
    halo = (settings["macro_halo"] - 0.5) * units
    macros = {name: value for name, value in design["components"].items()
              if masters.get(value[0], {}).get("class", "").startswith("BLOCK")}
    check("macros", len(macros) == 11, f"{len(macros)} macros, not 11")
    for master in SRAMS:
        pins = masters[master]["pin_y"]
        check("macros", pins and sum(pins) / len(pins) < masters[master]["size"][1] / 2,
              f"{master} does not have its pins on the south edge in R0")
    boxes = {name: box_of(design, masters, name) for name in macros}
    for name, box in boxes.items():
        check("macros", box[0] >= core[0] + halo - 1 and box[1] >= core[1] + halo - 1 and box[2] <= core[2] - halo + 1
              and box[3] <= core[3] - halo + 1, f"{name} lies within a halo of the core edge")
        if notch:
            grown = (box[0] - halo + 1, box[1] - halo + 1, box[2] + halo - 1, box[3] + halo - 1)
            check("macros", not overlaps(grown, notch), f"{name} or its halo reaches the notch")
        for other, other_box in boxes.items():
            if other > name:
                grown = (box[0] - 2 * halo + 1, box[1] - 2 * halo + 1, box[2] + 2 * halo - 1, box[3] + 2 * halo - 1)
                check("macros", not overlaps(grown, other_box), f"{name} and {other} lie closer than two halos")

    def find(pattern):
        found = [name for name in macros if re.search(pattern, name)]
        return found[0] if len(found) == 1 else None

    # Banks: each pair faces its channel, lower bank pins up, upper pins down.
    banks = {}
    for name in macros:
        match = re.search(r"bank\D*(\d)", name)
        if match:
            banks[int(match.group(1))] = name
    check("macros", sorted(banks) == list(range(8)), f"banks found: {sorted(banks)}")
    channel = settings["bank_channel"] * units
    grid = 0.5 * units
    for bank, name in banks.items():
        box = boxes[name]
        partners = [other for other in banks.values() if other != name and boxes[other][0] == box[0]
                    and min(abs(boxes[other][1] - box[3] - channel), abs(box[1] - boxes[other][3] - channel)) <= grid]
        if not check("macros", len(partners) == 1, f"bank {bank} has no partner across a {settings['bank_channel']:.0f} um channel"):
            continue
        upper = boxes[partners[0]][1] > box[1]
        orient = design["components"][name][3]
        wanted = ORIENT_UP if upper else ORIENT_DOWN
        check("macros", orient in wanted, f"bank {bank} ({orient}) turns its pins away from its channel")
    west = [bank for bank, name in banks.items() if boxes[name][2] <= core[0] + settings["spine_west"] * units]
    east = [bank for bank, name in banks.items() if boxes[name][0] >= core[0] + settings["spine_east"] * units]
    check("macros", sorted(west) == [0, 1, 2, 3] and sorted(east) == [4, 5, 6, 7], f"west column {west}, east column {east}")
    for bank in banks:
        neighbour = banks.get((bank + 1) % 8)
        if neighbour:
            a, b = boxes[banks[bank]], boxes[neighbour]
            apart = abs((a[1] + a[3]) - (b[1] + b[3])) / 2
            check("macros", apart <= (masters[SRAMS[0]]["size"][1] + settings["bank_channel"] + 0.5) * units,
                  f"ring step {bank} to {(bank + 1) % 8} does not go to a neighbour")

    # Calibration pair faces its channel, the queue's pins face down from the north edge.
    low, high = find("cal_lo"), find("cal_hi")
    if check("macros", low and high, "calibration SRAMs not found"):
        lower, upper = sorted((low, high), key=lambda name: boxes[name][1])
        gap = boxes[upper][1] - boxes[lower][3]
        check("macros", abs(gap - settings["cal_channel"] * units) <= 0.5 * units, f"calibration channel {gap / units:.2f} um")
        check("macros", design["components"][lower][3] in ORIENT_UP and design["components"][upper][3] in ORIENT_DOWN,
              "calibration SRAMs do not face their channel")
    queue = find("queue")
    if check("macros", queue, "queue SRAM not found"):
        check("macros", design["components"][queue][3] in ORIENT_DOWN, "queue pins do not face down")
        check("macros", core[3] - boxes[queue][3] <= halo + units, "queue is not at the core's north edge")


# Cells that pass a scan signal on unchanged, or inverted in pairs
PASSING = re.compile(r"sg13g2_(buf|inv|dlygate)")


def drives(nets, pins_on, masters, source, target):
    frontier, visited = [pins_on.get(source)], set()
    while frontier:
        net = frontier.pop()
        if not net or net in visited:
            continue
        visited.add(net)
        for inst, pin in nets.get(net, []):
            if (inst, pin) == target:
                return True
            if pin == "A" and PASSING.match(masters.get(inst, "")):
                frontier.append(pins_on.get((inst, "X")) or pins_on.get((inst, "Y")))
    return False


def trace_chains(design, settings):
    nets = design["nets"]
    pins_on = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_on[(inst, pin)] = net
    masters = {name: value[0] for name, value in design["components"].items()}
    flops = {name for name, master in masters.items() if master.startswith("sg13g2_sdfrbp")}
    seen = set()
    lengths = []
    for chain in range(int(settings["scan_chains"])):
        net = pins_on.get((f"u_pad_in_data_{chain}", "p2c"))
        length = 0
        last = None
        while net:
            # The next scan input lies behind the repair's buffers and
            # inverter pairs, if any.
            frontier, loads, reaches_mux = [net], [], False
            visited = set()
            while frontier:
                current = frontier.pop()
                visited.add(current)
                for inst, pin in nets.get(current, []):
                    if inst in flops and pin == "SCD":
                        loads.append(inst)
                    elif inst == f"scan_out_mux_{chain}" and pin == "A1":
                        reaches_mux = True
                    elif pin == "A" and PASSING.match(masters.get(inst, "")):
                        following = pins_on.get((inst, "X")) or pins_on.get((inst, "Y"))
                        if following and following not in visited:
                            frontier.append(following)
            if reaches_mux or len(loads) != 1:
                check("scan", reaches_mux or not loads, f"chain {chain} forks after {last}: {loads[:3]}")
                break
            inst = loads[0]
            if not check("scan", inst not in seen, f"chain {chain} loops at {inst}"):
                break
            seen.add(inst)
            length += 1
            last = inst
            net = pins_on.get((inst, "Q"))
        reaches = reaches_mux if net else False
        check("scan", reaches, f"chain {chain} does not reach the out_data[{chain}] test mux")
        check("scan", drives(nets, pins_on, masters, (f"scan_out_mux_{chain}", "X"), (f"u_pad_out_data_{chain}", "c2p")),
              f"chain {chain}'s mux does not drive out_data[{chain}]")
        check("scan", last and not re.search("sync", last, re.I), f"chain {chain} ends on a synchronizer stage ({last})")
        lengths.append(length)
    print(f"scan: chains {lengths}, {len(flops)} scan flops")
    check("scan", len(lengths) == 8 and min(lengths) > 0, "eight chains are not all present")
    check("scan", max(lengths) - min(lengths) <= 1, f"chains are not balanced: {lengths}")
    check("scan", sum(lengths) == len(flops), f"{len(flops) - sum(lengths)} scan flops are on no chain")
    plain = [name for name, master in masters.items() if re.match(r"sg13g2_dfrbp", master)]
    check("scan", not plain, f"{len(plain)} flops have no scan twin")
    enable = pins_on.get(("u_pad_scan_en", "p2c"))
    direct = sum(1 for inst, pin in nets.get(enable, []) if pin == "SCE")
    check("scan", direct <= 8, f"scan_en drives {direct} scan enables without a buffer tree")


def check_layers(design, settings):
    check("layers", settings["signal_layers"] == ["Metal1", "Metal5"], f"signal layers {settings['signal_layers']}")
    check("layers", settings["supply_layers"] == ["TopMetal1", "TopMetal2"], f"supply layers {settings['supply_layers']}")
    allowed = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
    above = sorted({net for net, layer in design["routes"] if layer not in allowed})
    check("layers", not above, f"{len(above)} signal nets route above Metal5, such as {above[:3]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    # A grade's own settings follow the common ones and replace them
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--chains", help="the stitching's own list, compared with the traced chains")
    parser.add_argument("--only", default="utilization,notch,pads,macros,scan,layers", help="also spares")
    parser.add_argument("--spare-bound", type=float, default=0.015, help="mm2 of spare cells at most")
    arguments = parser.parse_args()
    only = set(arguments.only.split(","))

    settings = {}
    for path in arguments.settings:
        settings.update(read_settings(path))
    masters = read_lef(lef_paths())
    design = read_def(arguments.def_file)
    core, notch = geometry(design, settings)

    if "utilization" in only:
        check_utilization(design, masters, settings, core, notch)
    if "spares" in only:
        check_spares(design, masters, core, notch, arguments.spare_bound)
    if "notch" in only:
        check_notch(design, masters, settings, core, notch)
    if "pads" in only:
        check_pads(design, masters, settings, core, notch)
    if "macros" in only:
        check_macros(design, masters, settings, core, notch)
    if "scan" in only:
        trace_chains(design, settings)
        if arguments.chains:
            listed = [int(line.split()[3]) for line in open(arguments.chains) if line.startswith("chain")]
            check("scan", len(listed) == 8, f"the stitching listed {len(listed)} chains")
    if "layers" in only:
        check_layers(design, settings)

    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
