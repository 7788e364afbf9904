#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_layout.py
# Placed DEF with spare cells over the chip's floorplan
# ------------------------------------------------------------------
"""Usage: spare_layout.py OUT_DEF [--pitch UM] [--empty-channel N] [--drop-cell SITE:KIND]"""

import argparse
import re

# The release floorplan: die, core, notch and macros in DEF units
UNITS = 1000
DIE   = (0, 0, 2700000, 2700000)
CORE  = (400320, 400680, 2299680, 2298240)
NOTCH = (1824960, 1666980, 2299680, 2298240)
ROW   = 3780
SITE  = 480
HALO  = 10000
CHANNEL = 140000

BANK  = ("RM_IHPSG13_2P_256x32_c2_bm_bist", 702830, 136970)
CAL   = ("RM_IHPSG13_1P_64x64_c2_bm_bist", 784480, 64360)
QUEUE = ("RM_IHPSG13_1P_256x64_c2_bm_bist", 784480, 118780)

#         name                                          kind   x        y        orient
MACROS = [("u_core.u_map.u_cal_hi.g_macro.u_sram",      CAL,   801120,  1821540, "N"),
          ("u_core.u_map.u_cal_lo.g_macro.u_sram",      CAL,   801120,  1677060, "FS"),
          ("u_core.u_queue.u_mem.g_macro.u_sram",       QUEUE, 1030560, 2169300, "N"),
          ("u_core.u_sort.g_bank\\[0\\].u_bank.u_mem.g_macro.u_sram", BANK, 410400,  410760,  "FS"),
          ("u_core.u_sort.g_bank\\[1\\].u_bank.u_mem.g_macro.u_sram", BANK, 410400,  687540,  "N"),
          ("u_core.u_sort.g_bank\\[2\\].u_bank.u_mem.g_macro.u_sram", BANK, 410400,  846720,  "FS"),
          ("u_core.u_sort.g_bank\\[3\\].u_bank.u_mem.g_macro.u_sram", BANK, 410400,  1123920, "N"),
          ("u_core.u_sort.g_bank\\[4\\].u_bank.u_mem.g_macro.u_sram", BANK, 1273440, 1123920, "N"),
          ("u_core.u_sort.g_bank\\[5\\].u_bank.u_mem.g_macro.u_sram", BANK, 1273440, 846720,  "FS"),
          ("u_core.u_sort.g_bank\\[6\\].u_bank.u_mem.g_macro.u_sram", BANK, 1273440, 687540,  "N"),
          ("u_core.u_sort.g_bank\\[7\\].u_bank.u_mem.g_macro.u_sram", BANK, 1273440, 410760,  "FS")]

#               kind     master              width
GATE_CELLS = [("inv",   "sg13g2_inv_2",     1920),
              ("nand2", "sg13g2_nand2_2",   2880),
              ("nor2",  "sg13g2_nor2_2",    2880),
              ("a21oi", "sg13g2_a21oi_1",   2400),
              ("o21ai", "sg13g2_o21ai_1",   2400),
              ("mux2",  "sg13g2_mux2_1",    4800),
              ("tiehi", "sg13g2_tiehi",     1920),
              ("tielo", "sg13g2_tielo",     1920),
              ("diode", "sg13g2_antennanp", 1440)]
FLOP_CELLS = [("0",     "sg13g2_sdfrbp_1",  18240),
              ("1",     "sg13g2_sdfrbp_1",  18240),
              ("tiehi", "sg13g2_tiehi",     1920),
              ("tielo", "sg13g2_tielo",     1920)]

# Four flop sites beside each control unit, in core microns
FLOP_SITES = [(733, 1030), (976, 1076), (675, 1242), (1089, 1242),
              (1092, 1355), (1316, 1333), (1067, 1499), (1308, 1446),
              (817, 857), (951, 913), (830, 989), (944, 1137),
              (570, 1499), (896, 1499), (577, 1662), (890, 1662)]

REGISTER_PITCH = 30000


def boxes_of_macros(kind=None):
    return [(x, y, x + width, y + height) for name, (master, width, height), x, y, _orient in MACROS
            if kind is None or master == kind[0]]


def channels():
    """Bank channels in the order of the check, lowest first, then west first, and the lower bank of each."""
    banks = sorted(boxes_of_macros(BANK), key=lambda box: (box[1], box[0]))
    found = []
    for low in banks:
        for high in banks:
            if low[0] == high[0] and abs(high[1] - low[3] - CHANNEL) <= UNITS:
                found.append((low[0] - HALO, low[3], low[2] + HALO, high[1]))
    found.sort(key=lambda box: (box[1], box[0]))
    lower = [next(re.search(r"bank\D*(\d+)", name).group(1) for name, kind, x, y, _ in MACROS
                  if kind == BANK and x == box[0] + HALO and y + BANK[2] == box[1]) for box in found]
    calibration = sorted(boxes_of_macros(CAL), key=lambda box: box[1])
    cal = (calibration[0][0] - HALO, calibration[0][3], calibration[0][2] + HALO, calibration[1][1])
    return found, cal, lower


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def free(box):
    inside = CORE[0] <= box[0] and box[2] <= CORE[2] and CORE[1] <= box[1] and box[3] <= CORE[3]
    kept = [(x0 - HALO, y0 - HALO, x1 + HALO, y1 + HALO) for x0, y0, x1, y1 in boxes_of_macros()] + [NOTCH]
    return inside and not any(overlaps(box, keep) for keep in kept)


def snap(x, y):
    return (CORE[0] + round((x - CORE[0]) / SITE) * SITE, CORE[1] + round((y - CORE[1]) / ROW) * ROW)


def cluster(prefix, cells, x, y):
    """One row of cells centred on a point, or nothing where it does not fit."""
    width = sum(cell[2] for cell in cells)
    left, bottom = snap(x - width / 2, y - ROW / 2)
    if not free((left, bottom, left + width, bottom + ROW)):
        return []
    placed = []
    for kind, master, cell_width in cells:
        placed.append((f"{prefix}_{kind}", master, left, bottom))
        left += cell_width
    return placed


def gate_sites(pitch, empty_channel):
    bank_channels, cal, _ = channels()
    points = []
    y = CORE[1] + pitch // 2
    while y < CORE[3]:
        x = CORE[0] + pitch // 2
        while x < CORE[2]:
            if not any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in bank_channels + [cal]):
                points.append((x, y, None))
            x += pitch
        y += pitch

    # One line of sites along the middle of each channel
    for number, box in enumerate(bank_channels + [cal]):
        x = box[0] + HALO + pitch // 2
        while x < box[2] - HALO:
            points.append((x, (box[1] + box[3]) // 2, number))
            x += pitch
    sites = []
    for x, y, channel in sorted(points, key=lambda point: (point[1], point[0])):
        if channel is not None and channel == empty_channel:
            continue
        placed = cluster(f"spare_{len(sites)}", GATE_CELLS, x, y)
        if placed:
            sites.append(placed)
    return sites


def registers(sites):
    """A register every 30 um of free rows; M-stage names in the bank channels."""
    bank_channels, _, lower = channels()
    taken = [(min(c[2] for c in site), min(c[3] for c in site), max(c[2] for c in site) + 30000,
              max(c[3] for c in site) + ROW) for site in sites]
    placed = []
    y = CORE[1] + REGISTER_PITCH // 2
    while y < CORE[3]:
        x = CORE[0] + REGISTER_PITCH // 2
        while x < CORE[2]:
            left, bottom = snap(x, y)
            box = (left, bottom, left + 18240, bottom + ROW)
            if free(box) and not any(overlaps(box, site) for site in taken):
                middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                channel = next((number for number, c in enumerate(bank_channels)
                                if c[0] <= middle[0] < c[2] and c[1] <= middle[1] < c[3]), None)
                index = len(placed)
                if channel is not None:
                    name = f"u_core.u_sort.g_bank\\[{lower[channel]}\\].u_bank.m_read_word\\[{index}\\]$_DFF_P_"
                else:
                    name = f"u_core.u_seq.word_buffer\\[{index}\\]$_DFFE_PP_"
                placed.append((name, "sg13g2_sdfrbpq_1", left, bottom))
            x += REGISTER_PITCH
        y += REGISTER_PITCH

    # Other registers of the kit, and a name that looks like a spare
    others = [("u_core.u_sort.spare_slot\\[0\\]$_DFFE_PP_", "sg13g2_sdfrbp_2"),
              ("u_core.u_rx.sync\\[0\\]$_DFF_PN0_", "sg13g2_dfrbp_1"),
              ("u_core.u_clocks.u_gate.latch", "sg13g2_dllrq_1"),
              ("u_core.u_seq.delay_0", "sg13g2_dlygate4sd3_1")]
    for number, (name, master) in enumerate(others):
        _, _, left, bottom = placed[number * 7]
        placed.append((name, master, left + 20160, bottom))
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_def")
    parser.add_argument("--pitch", type=float, default=140.0, help="um between gate sites")
    parser.add_argument("--empty-channel", type=int, help="bank channel left without gate sites")
    parser.add_argument("--drop-cell", help="SITE:KIND, a cell left out of one gate site")
    arguments = parser.parse_args()

    sites = gate_sites(round(arguments.pitch * UNITS), arguments.empty_channel)
    cells = [cell for site in sites for cell in site]
    if arguments.drop_cell:
        site, kind = arguments.drop_cell.split(":")
        cells = [cell for cell in cells if cell[0] != f"spare_{site}_{kind}"]
    for number, (x, y) in enumerate(FLOP_SITES):
        placed = cluster(f"spare_flop_{number}", FLOP_CELLS, CORE[0] + x * UNITS, CORE[1] + y * UNITS)
        if not placed:
            raise SystemExit(f"spare_layout: flop site {number} at {x}, {y} does not fit")
        cells += placed
    for bit in range(8):
        x, y = snap(CORE[0] + 1250000 + bit * 4800, CORE[1] + 1560000)
        level, opposite = ("high", "tielo") if bit == 0 else ("low", "tiehi")
        tie = "tiehi" if bit == 0 else "tielo"
        cells.append((f"u_core.u_regs.u_revision.g_bit\\[{bit}\\].g_{level}.u_tie", f"sg13g2_{tie}", x, y))
        cells.append((f"revision_spare_{bit}", f"sg13g2_{opposite}", x + 1920, y))
    cells += registers(sites)

    with open(arguments.out_def, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN chicory ;\n")
        out.write(f"UNITS DISTANCE MICRONS {UNITS} ;\nDIEAREA ( {DIE[0]} {DIE[1]} ) ( {DIE[2]} {DIE[3]} ) ;\n")
        for number, y in enumerate(range(CORE[1], CORE[3], ROW)):
            right = NOTCH[0] if y + ROW > NOTCH[1] else CORE[2]
            orient = "FS" if number % 2 == 0 else "N"
            out.write(f"ROW ROW_{number} CoreSite {CORE[0]} {y} {orient} DO {(right - CORE[0]) // SITE} BY 1 STEP {SITE} 0 ;\n")
        out.write(f"COMPONENTS {len(MACROS) + len(cells)} ;\n")
        for name, (master, _width, _height), x, y, orient in MACROS:
            out.write(f"    - {name} {master} + FIXED ( {x} {y} ) {orient} ;\n")
        for name, master, x, y in cells:
            out.write(f"    - {name} {master} + PLACED ( {x} {y} ) N ;\n")
        out.write("END COMPONENTS\n")
        out.write(f"BLOCKAGES 1 ;\n    - PLACEMENT RECT ( {NOTCH[0]} {NOTCH[1]} ) ( {NOTCH[2]} {NOTCH[3]} ) ;\nEND BLOCKAGES\n")
        out.write("END DESIGN\n")
    print(f"spare_layout: {arguments.out_def}, {len(sites)} gate sites, {len(FLOP_SITES)} flop sites, {len(cells)} cells")


if __name__ == "__main__":
    main()
