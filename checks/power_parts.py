#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_parts.py
# Power of instances summed by part and by unit
# ------------------------------------------------------------------

import argparse
import collections
import re
import sys

PARTS = [
    "registers",
    "clock tree",
    "combinational",
    "SRAM macros",
    "pads",
    "spare, fill, antenna",
]

CLOCK_UNIT = "clock tree"
PAD_UNIT = "pads"
SPARE_UNIT = "spare, fill, antenna"
BUFFER_UNIT = "buffers"

REGISTER_CELL = re.compile(r"^sg13g2_(s?dfr|sdfbb|dfrbp|dlh|dll|dlhr|dllr)")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_[a-z]*lgcp")
FILL_CELL = re.compile(r"^sg13g2_(fill|decap|antenna)")
PAD_CELL = re.compile(r"^sg13g2_(IOPad|Filler|Corner)")
SRAM_CELL = re.compile(r"^RM_")
SPARE_NAME = re.compile(r"^(spare_|revision_spare_|FILLER_|ANTENNA_|sram_diode_|IO_FILL_|IO_CORNER_)")
GENERATED_NAME = re.compile(r"^(_\d+_|net\d+|rebuffer\d+|load_slew\d+|fanout\d+|hold\d+|remap\d+|max_cap\d+"
                            r"|sram_read_\d+|scan_enable_tree_\S+|scan_out_mux_\d+|split\d+|wire\d+)$")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|sram_clock_|cts_)")

# Pins that drive a net, by name, for the kit's cells, pads and SRAMs
OUTPUT_PINS = re.compile(r"^(Y|X|Q|Q_N|L_HI|L_LO|GCLK|p2c|[AB]_DOUT)$")

# Pins through which a clock passes backwards from a register
CLOCK_THROUGH = re.compile(r"^(A|A0|A1|CLK)$")
CLOCK_SINK = re.compile(r"^(CLK|GATE|GATE_N|[AB]_CLK)$")


def fail(message):
    print(f"power_parts: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


# ------------------------------------------------------------------
# Per-instance power
# ------------------------------------------------------------------

def read_instances(path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{path}: header {header} is not instance, cell, ..., total_w")
        columns = {name: index for index, name in enumerate(header)}
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number}: {len(fields)} fields, expected {len(header)}")
            try:
                values = {name: float(fields[columns[name]])
                          for name in ("internal_w", "switching_w", "leakage_w", "total_w")}
            except (KeyError, ValueError):
                fail(f"{path} line {number}: not a number in {fields}")
            # Internal power can be negative, as Liberty gives it
            if any(value != value or abs(value) == float("inf") for value in values.values()):
                fail(f"{path} line {number}: bad power value in {fields}")
            name = plain(fields[0])
            if name in rows:
                fail(f"{path} line {number}: instance {name} twice")
            rows[name] = (fields[1], values["total_w"])
    if not rows:
        fail(f"{path}: no instances")
    return rows


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)", re.S)


def nets_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression.strip("{}")
    names = []
    for part in re.findall(r"\\\S+|[^\s,]+", expression):
        if re.match(r"^\d+'[bhd]", part):
            continue
        names.append(plain(part))
    return names


class Netlist:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        start = text.find(");", text.find("module "))
        end = text.rfind("endmodule")
        if start < 0 or end < 0 or text.count("\nmodule ") + text.startswith("module ") != 1:
            fail(f"{path}: not one flat module")
        self.cells = {}
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        self.driver = {}
        for match in STATEMENT.finditer(text, start + 2, end):
            cell, name, body = match.groups()
            if cell in ("wire", "input", "output", "inout", "assign", "supply0", "supply1"):
                continue
            name = plain(name)
            self.cells[name] = cell
            for pin, expression in CONNECTION.findall(body):
                for net in nets_of(expression):
                    if OUTPUT_PINS.match(pin):
                        self.outputs[name].append(net)
                        self.driver[net] = name
                    else:
                        self.inputs[name].append((pin, net))
                        self.sinks[net].append(name)
        if not self.cells:
            fail(f"{path}: no instances found")

    # Every cell on a path back from a clock pin to a pad or register
    def clock_cells(self):
        found = set()
        work = []
        for name, pins in self.inputs.items():
            if is_register(self.cells[name]) or SRAM_CELL.match(self.cells[name]) \
                    or CLOCK_GATE_CELL.match(self.cells[name]):
                work.extend(net for pin, net in pins if CLOCK_SINK.match(pin))
        seen = set()
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            name = self.driver.get(net)
            if name is None or name in found:
                continue
            cell = self.cells[name]
            if is_register(cell) or PAD_CELL.match(cell) or SRAM_CELL.match(cell):
                continue
            found.add(name)
            work.extend(net for pin, net in self.inputs[name] if CLOCK_THROUGH.match(pin))
        return found


def is_register(cell):
    return bool(REGISTER_CELL.match(cell))


# ------------------------------------------------------------------
# Part and unit of an instance
# ------------------------------------------------------------------

def part_of(name, cell, clock_cells):
    if PAD_CELL.match(cell):
        return "pads"
    if SRAM_CELL.match(cell):
        return "SRAM macros"
    if FILL_CELL.match(cell) or SPARE_NAME.match(name):
        return "spare, fill, antenna"
    if is_register(cell):
        return "registers"
    if CLOCK_GATE_CELL.match(cell) or CLOCK_NAME.match(name) or name in clock_cells:
        return "clock tree"
    return "combinational"


def fold(component):
    return re.sub(r"\[\d+\]", "[*]", component)


def named_unit(name, depth, split=()):
    if name.startswith("u_pad_"):
        return PAD_UNIT
    if SPARE_NAME.match(name):
        return SPARE_UNIT
    parts = [fold(part) for part in name.split(".")]
    if parts[0] != "u_core" or len(parts) < 2:
        return None
    if len(parts) == 2:
        return "u_core"
    unit = ".".join(parts[:min(depth, len(parts) - 1)])
    if unit in split and len(parts) - 1 > depth:
        unit = ".".join(parts[:depth + 1])
    return unit


class Units:
    def __init__(self, netlist, clock_cells, depth, split):
        self.netlist = netlist
        self.clock_cells = clock_cells
        self.depth = depth
        self.split = split
        self.memo = {}

    # A buffer or gate without a hierarchical name goes to the unit
    # that most of the cells it drives belong to, through further
    # such cells where needed.
    def of(self, name):
        if name in self.clock_cells or CLOCK_NAME.match(name):
            return CLOCK_UNIT
        unit = named_unit(name, self.depth, self.split)
        if unit is not None:
            return unit
        if self.netlist is None:
            return BUFFER_UNIT
        return self.driven(name)

    def driven(self, start):
        if start in self.memo:
            return self.memo[start]
        votes = collections.Counter()
        seen = {start}
        frontier = [start]
        while frontier and not votes:
            following = []
            for name in frontier:
                for net in self.netlist.outputs.get(name, []):
                    for sink in self.netlist.sinks.get(net, []):
                        if sink in seen:
                            continue
                        seen.add(sink)
                        unit = named_unit(sink, self.depth, self.split)
                        if sink in self.clock_cells:
                            unit = CLOCK_UNIT
                        if unit is None:
                            following.append(sink)
                        elif unit != SPARE_UNIT:
                            votes[unit] += 1
            frontier = following
        unit = votes.most_common(1)[0][0] if votes else BUFFER_UNIT
        self.memo[start] = unit
        return unit


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

def table(title, keys, runs, totals, style):
    labels = [label for label, _ in runs]
    width = max([len(title)] + [len(key) for key in keys]) + 2
    if style == "rst":
        columns = [width] + [max(12, len(label) + 3) for label in labels]
        rule = "  ".join("=" * column for column in columns)
        print(rule)
        print("  ".join([title.ljust(columns[0])] + [f"{label} mW".rjust(columns[i + 1])
                                                        for i, label in enumerate(labels)]).rstrip())
        print(rule)
        for key in keys + ["total"]:
            cells = [key.ljust(columns[0])]
            for index, (_, sums) in enumerate(runs):
                value = totals[index] if key == "total" else sums.get(key, 0.0)
                cells.append(f"{value * 1e3:.2f}".rjust(columns[index + 1]))
            print("  ".join(cells).rstrip())
        print(rule)
        print()
        return
    columns = [max(16, len(label) + 5) for label in labels]
    header = title.ljust(width) + "".join(f"{label + ' mW':>{column}}{'share':>8}"
                                          for label, column in zip(labels, columns))
    print(header)
    print("-" * len(header))
    for key in keys + ["total"]:
        line = key.ljust(width)
        for index, (_, sums) in enumerate(runs):
            value = totals[index] if key == "total" else sums.get(key, 0.0)
            line += f"{value * 1e3:{columns[index]}.3f}{100.0 * value / totals[index]:7.1f}%"
        print(line)
    print()


def main():
    parser = argparse.ArgumentParser(description="Power by part and by unit")
    parser.add_argument("runs", nargs="+", metavar="[LABEL=]INSTANCES.TSV")
    parser.add_argument("--netlist", help="the netlist the power was computed on")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels of a unit name")
    parser.add_argument("--split", action="append", default=[], metavar="UNIT",
                        help="a unit shown one level deeper, as u_core.u_sort")
    parser.add_argument("--format", choices=("text", "rst"), default="text")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist) if arguments.netlist else None
    clock_cells = netlist.clock_cells() if netlist else set()
    units = Units(netlist, clock_cells, arguments.depth, set(arguments.split))

    runs_parts, runs_units, totals = [], [], []
    unit_names = set()
    for argument in arguments.runs:
        label, _, path = argument.rpartition("=")
        label = label or path
        rows = read_instances(path)
        if netlist is not None:
            missing = [name for name in rows if name not in netlist.cells]
            if missing:
                fail(f"{path}: {len(missing)} instances not in {arguments.netlist}, first {missing[0]}")
            mismatched = [name for name, (cell, _) in rows.items() if netlist.cells[name] != cell]
            if mismatched:
                name = mismatched[0]
                fail(f"{path}: {len(mismatched)} instances of another cell than in the netlist, "
                     f"first {name} ({rows[name][0]}, netlist {netlist.cells[name]})")
        parts = collections.Counter()
        by_unit = collections.Counter()
        for name, (cell, total) in rows.items():
            parts[part_of(name, cell, clock_cells)] += total
            by_unit[units.of(name)] += total
        total = sum(total for _, total in rows.values())
        if total <= 0.0:
            fail(f"{path}: total power is zero")
        print(f"power_parts: {label}: {path}, {len(rows)} instances, total {total * 1e3:.3f} mW")
        runs_parts.append((label, parts))
        runs_units.append((label, by_unit))
        totals.append(total)
        unit_names.update(by_unit)
    print()

    table("part", PARTS, runs_parts, totals, arguments.format)
    first = runs_units[0][1]
    tail = [CLOCK_UNIT, BUFFER_UNIT, PAD_UNIT, SPARE_UNIT]
    ordered = sorted((name for name in unit_names if name not in tail), key=lambda name: -first.get(name, 0.0))
    ordered += [name for name in tail if name in unit_names]
    table("unit", ordered, runs_units, totals, arguments.format)


if __name__ == "__main__":
    main()
