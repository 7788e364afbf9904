#!/usr/bin/env python3
# ------------------------------------------------------------------
# supply_points.py
# Sign-off's supply points against the grid stage's
# ------------------------------------------------------------------

import argparse
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True, help="the sign-off configuration with [power] sources")
parser.add_argument("--built", required=True, help="power_sources.toml of the grid stage")
args = parser.parse_args()

try:
    with open(args.config, "rb") as handle:
        committed = tomllib.load(handle).get("power", {}).get("sources", {})
    with open(args.built, "rb") as handle:
        built = tomllib.load(handle).get("sources", {})
except (OSError, tomllib.TOMLDecodeError) as error:
    print(f"supply_points: FAIL cannot read: {error}")
    sys.exit(1)

failed = False
for net in ("VDD", "VSS", "IOVDD", "IOVSS"):
    if net not in built or net not in committed:
        print(f"supply_points: FAIL {net} missing from {args.built if net not in built else args.config}")
        failed = True
    elif committed[net] != built[net]:
        print(f"supply_points: FAIL {net} differs: {args.config} gives {committed[net]}, the grid stage {built[net]}")
        failed = True
    else:
        print(f"supply_points: {net} {len(built[net])} points match")
if failed:
    sys.exit(1)
print("supply_points: PASS")
