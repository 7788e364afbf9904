#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_maps.py
# Static IR drop maps at 1.25 times virus power
# ------------------------------------------------------------------
"""Usage: ir_maps.py --pnr CMD --db ODB --sources TOML --out DIR [--vcd FILE]"""

import argparse
import csv
import os
import shlex
import struct
import subprocess
import sys
import tomllib
import zlib

SUPPLY_V = 1.2
LIMIT_PCT = 2.0
POWER_SCALE = 1.25
RING_WIDTH_UM = 10.0
PIXEL_UM = 5.0

# Vectorless rate, transitions per core clock period on every net, in
# place of the virus until its simulation gives the activity
VECTORLESS_ACTIVITY = 0.5


# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------

def write_png(path, rows):
    height = len(rows)
    width = len(rows[0]) // 3
    raw = b"".join(b"\0" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


# Blue at no drop through green and yellow to red at the limit; white
# where no pin lies, magenta above the limit
def colour(drop, limit):
    share = drop / limit
    if share > 1.0:
        return (255, 0, 255)
    if share < 0.5:
        t = share / 0.5
        return (0, int(255 * t), int(255 * (1 - t)))
    t = (share - 0.5) / 0.5
    return (int(255 * t), int(255 * (1 - t)), 0)


def draw_map(path, points, limit_v, width_um, height_um):
    columns = int(width_um / PIXEL_UM) + 1
    lines = int(height_um / PIXEL_UM) + 1
    worst = {}
    for x, y, drop in points:
        key = (int(x / PIXEL_UM), int(y / PIXEL_UM))
        worst[key] = max(drop, worst.get(key, 0.0))
    rows = []
    for line in range(lines - 1, -1, -1):
        row = []
        for column in range(columns):
            drop = worst.get((column, line))
            row.extend((255, 255, 255) if drop is None else colour(drop, limit_v))
        rows.append(row)
    write_png(path, rows)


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--vcd", default="")
    parser.add_argument("--scope", default="chicory_tb/u_dut")
    # Node voltages of the sign-off command's own drop analysis at the
    # virus power, in place of an analysis here
    parser.add_argument("--voltages", default="")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Feed points: the ring in front of each core supply pad
    with open(args.sources, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    for net, volts in (("VDD", SUPPLY_V), ("VSS", 0.0)):
        with open(os.path.join(args.out, f"{net}.vsrc"), "w") as vsrc:
            for layer, x, y in sources[net]:
                vsrc.write(f"{x}, {y}, {RING_WIDTH_UM}, {volts}\n")

    if args.voltages:
        voltage_dir = args.voltages
        print(f"ir_maps: node voltages at the virus power from {voltage_dir}")
    else:
        voltage_dir = args.out
        run_analysis(args, sources)
    # ------------------------------------------------------------------
    # Maps and verdict
    # ------------------------------------------------------------------
    limit_v = SUPPLY_V * LIMIT_PCT / 100.0
    failed = False
    for net in ("VDD", "VSS"):
        path = os.path.join(voltage_dir, f"{net}.voltage.csv")
        if not os.path.exists(path):
            sys.exit(f"ir_maps: FAIL, no voltages for {net}")
        # Static drop is linear in the current, so the drop at the virus
        # power is scaled to 1.25 times that power.
        points = [(x, y, POWER_SCALE * (SUPPLY_V - v if net == "VDD" else v)) for x, y, v in read_voltages(path)]
        if not points:
            sys.exit(f"ir_maps: FAIL, no voltages for {net}")
        worst = max(points, key=lambda point: point[2])
        width = max(point[0] for point in points) + PIXEL_UM
        height = max(point[1] for point in points) + PIXEL_UM
        picture = os.path.join(args.out, f"{net}.png")
        draw_map(picture, points, limit_v, width, height)
        percent = 100.0 * worst[2] / SUPPLY_V
        verdict = "PASS" if worst[2] <= limit_v else "FAIL"
        failed |= verdict == "FAIL"
        print(f"ir_maps: {net} worst drop at {POWER_SCALE} times the power {1000 * worst[2]:.1f} mV ({percent:.2f}%) at {worst[0]:.0f}, {worst[1]:.0f} um, "
              f"limit {1000 * limit_v:.0f} mV ({LIMIT_PCT}%), {verdict}, map {picture}")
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
