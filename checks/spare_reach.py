#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_reach.py
# Distance from every register to the spare cells
# ------------------------------------------------------------------
"""Usage: spare_reach.py --def FILE --settings FILE.. [--bound UM] [--stage-bound UM] [--rst FILE] [--sites FILE]"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import box_of, lef_paths, read_def, read_lef, read_settings  # noqa: E402

#               suffix   master
GATE_CELLS = {"inv":   "sg13g2_inv_2",
              "nand2": "sg13g2_nand2_2",
              "nor2":  "sg13g2_nor2_2",
              "a21oi": "sg13g2_a21oi_1",
              "o21ai": "sg13g2_o21ai_1",
              "mux2":  "sg13g2_mux2_1",
              "tiehi": "sg13g2_tiehi",
              "tielo": "sg13g2_tielo",
              "diode": "sg13g2_antennanp"}
FLOP_CELLS = {"0":     "sg13g2_sdfrbp_1",
              "1":     "sg13g2_sdfrbp_1",
              "tiehi": "sg13g2_tiehi",
              "tielo": "sg13g2_tielo"}
FLOPS_PER_SITE = 2
LEAST_FLOPS    = 32

SITE_CELL = re.compile(r"spare_(\d+)_(\w+)$")
FLOP_CELL = re.compile(r"spare_flop_(\d+)_(\w+)$")
BANK_SRAM = "RM_IHPSG13_2P_256x32"
LIBERTY   = "sg13g2_stdcell_typ_1p20V_25C.lib"

failures = []


def fail(name, message):
    failures.append(f"{name}: {message}")


# ------------------------------------------------------------------
# Registers of the kit
# ------------------------------------------------------------------

def register_masters(path):
    """Cells of the Liberty file that hold an ff or latch group."""
    text = open(path, errors="replace").read()
    heads = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M))
    found = set()
    for head, following in zip(heads, heads[1:] + [None]):
        body = text[head.end():following.start() if following else len(text)]
        if re.search(r"^\s*(ff|latch)\s*\(", body, re.M):
            found.add(head.group(1))
    return found


def liberty_path():
    candidates = [os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lib", LIBERTY),
                  os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib", LIBERTY)]
    return next((path for path in candidates if os.path.exists(path)), candidates[-1])


# ------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------

def find_notch(design, core):
    """The placement blockage over the core's north-east corner."""
    for box in design["placement_blockages"]:
        if box[2] >= core[2] and box[3] >= core[3] and box[0] > core[0] and box[1] > core[1]:
            return box
    return None


def bank_index(name):
    match = re.search(r"bank\D*(\d+)", name)
    return int(match.group(1)) if match else None


def build_regions(design, masters, settings):
    """Ordered (label, title, boxes) list; the first region that holds a point names it."""
    units = design["units"]
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + round(settings["row_height"] * units))
    notch = find_notch(design, core)
    if notch is None:
        fail("regions", "no placement blockage holds the notch at the core's north-east corner")
    halo = round(settings["macro_halo"] * units)
    tolerance = units
    macros = {name: box_of(design, masters, name) for name, (master, *_rest) in design["components"].items()
              if masters.get(master, {}).get("class", "").startswith("BLOCK")}
    banks = {name: box for name, box in macros.items() if design["components"][name][0].startswith(BANK_SRAM)}

    # Bank channels: two banks of one column that face across the channel
    channel = round(settings["bank_channel"] * units)
    pairs = []
    for lower, low_box in banks.items():
        for upper, high_box in banks.items():
            if lower != upper and low_box[0] == high_box[0] and abs(high_box[1] - low_box[3] - channel) <= tolerance:
                pairs.append((lower, upper))
    pairs.sort(key=lambda pair: (banks[pair[0]][1], banks[pair[0]][0]))
    if len(pairs) != 4:
        fail("regions", f"{len(pairs)} bank channels found among {len(banks)} banks, not 4")
    regions = []
    for number, (lower, upper) in enumerate(pairs):
        low_box, high_box = banks[lower], banks[upper]
        box = (min(low_box[0], high_box[0]) - halo, low_box[3], max(low_box[2], high_box[2]) + halo, high_box[1])
        indices = sorted(index for index in (bank_index(lower), bank_index(upper)) if index is not None)
        title = "Bank channel {} (banks {})".format(number, " and ".join(str(index) for index in indices))
        regions.append((f"bank_channel_{number}", title, [box]))

    # Calibration channel between the two mapper SRAMs
    cal = sorted((box for name, box in macros.items() if re.search(r"cal_(lo|hi)", name)), key=lambda box: box[1])
    if len(cal) == 2:
        regions.append(("calibration", "Calibration channel",
                        [(min(cal[0][0], cal[1][0]) - halo, cal[0][3], max(cal[0][2], cal[1][2]) + halo, cal[1][1])]))
    else:
        fail("regions", f"{len(cal)} calibration SRAMs found, not 2")

    south_top = core[1] + round(settings["south_band_top"] * units)
    regions.append(("spine", "Spine", [(core[0] + round(settings["spine_west"] * units), core[1],
                                        core[0] + round(settings["spine_east"] * units), south_top)]))

    # The east strip starts a halo east of the east bank column in the
    # south band, and above the band it takes what lies under the notch.
    if banks:
        east_edge = max(box[2] for box in banks.values()) + halo
        strip = [(east_edge, core[1], core[2], south_top)]
        if notch:
            strip.append((notch[0], south_top, core[2], notch[1]))
        regions.append(("east_strip", "East strip", strip))
    regions.append(("south_band", "South band, rest", [(core[0], core[1], core[2], south_top)]))
    regions.append(("north", "North of the L", [(core[0], south_top, core[2], core[3])]))
    return regions


def region_of(regions, point):
    for label, _title, boxes in regions:
        if any(box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3] for box in boxes):
            return label
    return "outside"


# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def collect_sites(design, masters, pattern, cells, label):
    """Centre of each site's cells; a site that lacks a cell or holds a wrong master fails."""
    members = defaultdict(dict)
    for name, (master, *_rest) in design["components"].items():
        match = pattern.match(name)
        if match:
            members[int(match.group(1))][match.group(2)] = (name, master)
    centres = {}
    for site, held in sorted(members.items()):
        for suffix, master in cells.items():
            if suffix not in held:
                fail("site", f"{label} {site} lacks {suffix} ({master})")
            elif held[suffix][1] != master:
                fail("site", f"{held[suffix][0]} is {held[suffix][1]}, not {master}")
        extra = sorted(set(held) - set(cells))
        if extra:
            fail("site", f"{label} {site} holds cells of no known kind: {extra}")
        boxes = [box_of(design, masters, name) for name, _master in held.values()]
        centres[site] = centre((min(b[0] for b in boxes), min(b[1] for b in boxes),
                                max(b[2] for b in boxes), max(b[3] for b in boxes)))
    return members, centres


def nearest(point, targets):
    best, which = None, None
    for name, target in targets:
        distance = abs(point[0] - target[0]) + abs(point[1] - target[1])
        if best is None or distance < best:
            best, which = distance, name
    return best, which


def compare_sites_file(path, design, regions, centres):
    """The layout stage's own list of sites, set against the DEF."""
    units = design["units"]
    listed = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 8 and words[0] == "site":
            listed[int(words[1])] = (float(words[3]) * units, float(words[5]) * units, words[7])
    moved = [site for site, (x, y, _) in listed.items()
             if site in centres and abs(x - centres[site][0]) + abs(y - centres[site][1]) > 5 * units]
    other = [f"{site} {region} / {region_of(regions, centres[site])}" for site, (_, _, region) in listed.items()
             if site in centres and region != region_of(regions, centres[site])]
    unknown = sorted(set(listed) - set(centres))
    print(f"sites file: {len(listed)} sites listed, {len(unknown)} not in the DEF, {len(moved)} more than 5 um "
          f"from the DEF's centre, {len(other)} in another region here" + (f" (listed / here: {other[:40]})" if other else ""))
    if unknown or len(listed) != len(centres):
        fail("site", f"{path} lists {len(listed)} sites and the DEF holds {len(centres)}, such as {unknown[:4]} missing")


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def write_rst(path, def_file, rows, summary):
    columns = ["Region", "Registers", "Worst to a gate site (um)", "Mean to a gate site (um)", "Worst to a spare flop (um)"]
    cells = [[title, f"{count:,}", site_worst, site_mean, flop_worst] for title, count, site_worst, site_mean, flop_worst in rows]
    widths = [max(len(column), *(len(row[index]) for row in cells)) for index, column in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.ljust(width) if index == 0 else value.rjust(width)
                         for index, (value, width) in enumerate(zip(values, widths))).rstrip()

    with open(path, "w") as out:
        out.write(f"The table gives the registers of each region of the L in {os.path.basename(def_file)} and "
                  "their Manhattan distance, centre to centre, to the nearest spare gate site and spare flop.\n\n")
        out.write("\n".join([rule, line(columns), rule] + [line(row) for row in cells] + [rule]) + "\n\n")
        out.write(" ".join(summary) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--bound", type=float, default=250.0, help="um from every register to a gate site")
    parser.add_argument("--stage-bound", type=float, default=150.0, help="um from the banks' M-stage registers to a gate site")
    parser.add_argument("--stage", default=r"\.u_bank\.m_", help="pattern of the banks' M-stage register names")
    parser.add_argument("--liberty", default=liberty_path())
    parser.add_argument("--rst")
    parser.add_argument("--sites", help="the layout stage's list of sites, compared with the DEF")
    arguments = parser.parse_args()

    settings = {}
    for path in arguments.settings:
        settings.update(read_settings(path))
    masters = read_lef(lef_paths())
    register_kinds = register_masters(arguments.liberty)
    if not register_kinds:
        fail("registers", f"{arguments.liberty} names no flop or latch")
    design = read_def(arguments.def_file)
    units = design["units"]
    regions = build_regions(design, masters, settings)

    # Spare cells
    site_members, site_centres = collect_sites(design, masters, SITE_CELL, GATE_CELLS, "gate site")
    flop_members, _ = collect_sites(design, masters, FLOP_CELL, FLOP_CELLS, "flop site")
    flops = [(name, centre(box_of(design, masters, name))) for members in flop_members.values()
             for suffix, (name, _master) in members.items() if suffix in ("0", "1")]
    for site, members in sorted(flop_members.items()):
        count = sum(1 for suffix in members if re.fullmatch(r"\d+", suffix))
        if count != FLOPS_PER_SITE:
            fail("flops", f"flop site {site} holds {count} spare flops, not {FLOPS_PER_SITE}")
    if not site_members and not flop_members:
        fail("spares", f"no spare cell (spare_N_*, spare_flop_M_*) in {arguments.def_file}")
    elif not site_members:
        fail("spares", "no gate site (spare_N_*)")
    if len(flops) < LEAST_FLOPS:
        fail("flops", f"{len(flops)} spare flops, fewer than {LEAST_FLOPS}")
    sites = [(f"spare_{site}", point) for site, point in site_centres.items()]
    site_regions = defaultdict(int)
    for _name, point in sites:
        site_regions[region_of(regions, point)] += 1

    # Registers
    stage = re.compile(arguments.stage)
    reach = defaultdict(list)
    stage_reach = defaultdict(list)
    stage_elsewhere = []
    for name, (master, *_rest) in design["components"].items():
        if master not in register_kinds or FLOP_CELL.match(name):
            continue
        point = centre(box_of(design, masters, name))
        region = region_of(regions, point)
        to_site, site = nearest(point, sites)
        to_flop, _ = nearest(point, flops)
        entry = (to_site / units if to_site is not None else None, to_flop / units if to_flop is not None else None, name, site)
        reach[region].append(entry)
        if stage.search(name) and region.startswith("bank_channel"):
            stage_reach[region].append(entry)
        elif stage.search(name):
            stage_elsewhere.append(entry)
    if not reach:
        fail("registers", "no register of the kit's flops and latches in the DEF")

    registers = sum(len(entries) for entries in reach.values())
    print(f"spare reach: {arguments.def_file}, {len(site_members)} gate sites, {len(flops)} spare flops at "
          f"{len(flop_members)} flop sites, {registers} registers")
    labels = [label for label, _title, _box in regions] + (["outside"] if site_regions["outside"] else [])
    print("spare reach: gate sites by region " + ", ".join(f"{label} {site_regions[label]}" for label in labels))

    def figure(value):
        return "-" if value is None else f"{value:.1f}"

    print(f"{'region':<16} {'registers':>9} {'site worst':>10} {'site mean':>9} {'flop worst':>10}")
    rows = []
    worst_overall = None
    for label, title, _box in regions + [("outside", "Outside every region", None)]:
        entries = reach.get(label, [])
        if not entries:
            if label != "outside":
                print(f"{label:<16} {0:>9} {'-':>10} {'-':>9} {'-':>10}")
                rows.append((title, 0, "-", "-", "-"))
            continue
        to_sites = [entry[0] for entry in entries if entry[0] is not None]
        to_flops = [entry[1] for entry in entries if entry[1] is not None]
        site_worst = max(to_sites) if to_sites else None
        site_mean = sum(to_sites) / len(to_sites) if to_sites else None
        flop_worst = max(to_flops) if to_flops else None
        print(f"{label:<16} {len(entries):>9} {figure(site_worst):>10} {figure(site_mean):>9} {figure(flop_worst):>10}")
        rows.append((title, len(entries), figure(site_worst), figure(site_mean), figure(flop_worst)))
        if to_sites:
            worst = max((entry for entry in entries if entry[0] is not None), key=lambda entry: entry[0])
            if worst_overall is None or worst[0] > worst_overall[0]:
                worst_overall = worst + (label,)
            if worst[0] > arguments.bound:
                fail("reach", f"{label}: {worst[2]} is {worst[0]:.1f} um from the nearest gate site ({worst[3]}), "
                              f"bound {arguments.bound:.0f} um")
        else:
            fail("reach", f"{label}: {len(entries)} registers and no gate site")

    summary = [f"{len(site_members)} gate sites and {len(flops)} spare flops at {len(flop_members)} flop sites serve "
               f"{registers:,} registers."]
    for label, entries in sorted(stage_reach.items()):
        worst = max(entries, key=lambda entry: -1 if entry[0] is None else entry[0])
        print(f"spare reach: M-stage registers in {label}: {len(entries)}, worst {figure(worst[0])} um to a gate site "
              f"({worst[2]}), bound {arguments.stage_bound:.0f} um")
        if worst[0] is None or worst[0] > arguments.stage_bound:
            fail("reach", f"{label}: M-stage register {worst[2]} is {figure(worst[0])} um from the nearest gate site, "
                          f"bound {arguments.stage_bound:.0f} um")
    if stage_elsewhere:
        worst = max(stage_elsewhere, key=lambda entry: -1 if entry[0] is None else entry[0])
        print(f"spare reach: M-stage registers outside the bank channels: {len(stage_elsewhere)}, worst {figure(worst[0])} um "
              f"to a gate site ({worst[2]})")
    if stage_reach:
        worst = max((entry for entries in stage_reach.values() for entry in entries),
                    key=lambda entry: -1 if entry[0] is None else entry[0])
        summary.append(f"The banks' M-stage registers in the channels ({sum(len(e) for e in stage_reach.values())}) lie at "
                       f"most {figure(worst[0])} um from a gate site, against a bound of {arguments.stage_bound:.0f} um.")
    if worst_overall:
        print(f"spare reach: largest gap {worst_overall[2]} in {worst_overall[4]}, {worst_overall[0]:.1f} um to "
              f"{worst_overall[3]}")
        summary.append(f"The largest gap is {worst_overall[0]:.1f} um, from ``{worst_overall[2]}`` "
                       f"to ``{worst_overall[3]}``, against a bound of {arguments.bound:.0f} um.")
    if arguments.sites:
        compare_sites_file(arguments.sites, design, regions, site_centres)

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    summary.append(f"The check gives {verdict}" + (f" with {len(failures)} failures." if failures else "."))
    if arguments.rst:
        write_rst(arguments.rst, arguments.def_file, rows, summary)
    print("spare reach: " + verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
