#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

TYPES = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]
HEADINGS = ["LUT4", "CCU2C", "DPR16X4", "FF", "DP16KD", "MULT"]

parser = argparse.ArgumentParser(description="cells of a flattened korat_top netlist by unit")
parser.add_argument("netlist", help="yosys JSON netlist after synth_ecp5")
parser.add_argument("--depth", type=int, default=3, help="hierarchy levels that name a unit")
parser.add_argument("--units", help="file of 'prefix  unit name' lines, longest prefix wins")
parser.add_argument("--registers", metavar="UNIT", help="flip-flops of one unit by register")
parser.add_argument("--keep-indices", action="store_true", help="do not fold generate indices")
args = parser.parse_args()
if args.depth < 1:
    sys.exit(f"fill_by_unit: depth must be 1 or more, not {args.depth}")

# READ
try:
    with open(args.netlist) as f:
        design = json.load(f)
except (OSError, ValueError) as error:
    sys.exit(f"fill_by_unit: cannot read {args.netlist}: {error}")
modules = design.get("modules", {}) if isinstance(design, dict) else {}
if "korat_top" not in modules:
    sys.exit(f"fill_by_unit: {args.netlist} has no module korat_top")
cells = modules["korat_top"].get("cells", {})

# A cell of a module that the netlist defines, rather than of a black-box primitive, means the
# hierarchy was kept and the cells below it would be missed.
hierarchical = sorted({cell["type"] for cell in cells.values() if cell["type"] in modules
                       and not modules[cell["type"]].get("attributes", {}).get("blackbox")})
if hierarchical:
    sys.exit(f"fill_by_unit: korat_top is not flattened, it instantiates {', '.join(hierarchical[:5])}")

counted = Counter(cell["type"] for cell in cells.values() if cell["type"] in TYPES)
if not counted:
    sys.exit(f"fill_by_unit: korat_top in {args.netlist} has no cell of type {', '.join(TYPES)}")


def fold(text):
    return text if args.keep_indices else re.sub(r"\[\d+\]", "[*]", re.sub(r"\.\d+(?=[._]|$)", ".*", text))


# HIERARCHY FROM NAMES
# autoname names a cell after a net it drives, with the hierarchy as dotted prefix. Mapped memories
# add their tile indices with dots (replica.0.2, and a LUT named after such a cell), so the
# hierarchy ends before the memory name that precedes the first part starting with a digit. A
# name that starts with $ was never given a public name and carries no hierarchy.
def split_name(name):
    if name.startswith("$"):
        return None
    parts = name.split(".")
    for index in range(1, len(parts)):
        if parts[index][:1].isdigit():
            return parts[:index - 1], ".".join(parts[index - 1:])
    return parts[:-1], parts[-1]


# UNIT MAP
units = []
if args.units:
    try:
        with open(args.units) as f:
            lines = [line.split("#")[0].strip() for line in f]
    except OSError as error:
        sys.exit(f"fill_by_unit: cannot read {args.units}: {error}")
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        fields = line.split(None, 1)
        if len(fields) != 2:
            sys.exit(f"fill_by_unit: {args.units} line {number}: expected a prefix and a unit name")
        units.append((fields[0], fields[1]))
order = [unit for _, unit in units]
units.sort(key=lambda unit: -len(unit[0]))


def unit_of(path):
    if args.units:
        for prefix, unit in units:
            if path == prefix or path.startswith(prefix + "."):
                return unit
        return "(top level)" if not path else "(no unit)"
    return ".".join(path.split(".")[:args.depth]) if path else "(top level)"


# FLOP DRIVERS
flop_outputs = set()
if args.registers:
    for cell in cells.values():
        if cell["type"] == "TRELLIS_FF":
            flop_outputs.update(bit for bit in cell.get("connections", {}).get("Q", []) if isinstance(bit, int))

# COUNT
table = defaultdict(Counter)
nameless = []
registers = Counter()
from_flop = Counter()
instances = defaultdict(set)
for name, cell in cells.items():
    kind = cell["type"]
    if kind not in TYPES:
        continue
    split = split_name(name)
    if split is None:
        nameless.append(name)
        continue
    hierarchy, leaf = split
    path = fold(".".join(hierarchy))
    table[unit_of(path)][kind] += 1

    if args.registers and kind == "TRELLIS_FF" and (path == args.registers or path.startswith(args.registers + ".")):
        below = path[len(args.registers) + 1:]
        register = fold(leaf.split("_TRELLIS_FF_Q")[0])
        register = f"{below}.{register}" if below else register
        registers[register] += 1
        if any(bit in flop_outputs for bit in cell.get("connections", {}).get("DI", [])):
            from_flop[register] += 1
        depth = args.registers.count(".") + 1
        instances[register].add(".".join(hierarchy[:depth]))

# TOTALS
# Every cell of the six types must land in exactly one row, or the table hides part of the fill.
totals = Counter()
for counts in table.values():
    totals.update(counts)
missing = {kind: counted[kind] - totals[kind] for kind in TYPES if counted[kind] != totals[kind]}
if missing:
    detail = ", ".join(f"{kind} {count}" for kind, count in missing.items())
    example = f" (first: {nameless[0]})" if nameless else ""
    sys.exit(f"fill_by_unit: the table misses cells that the netlist counts by type: {detail}{example}")

# TABLE
rows = [unit for unit in dict.fromkeys(order) if unit in table]
rows += sorted(unit for unit in table if unit not in rows)
width = max(len(unit) for unit in rows + ["total"])
print(f"fill_by_unit: {args.netlist}, " + (f"units of {args.units}" if args.units else f"depth {args.depth}"))
print(f"{'unit':{width}}" + "".join(f"{heading:>9}" for heading in HEADINGS))
for unit in rows:
    print(f"{unit:{width}}" + "".join(f"{table[unit][kind]:9d}" for kind in TYPES))
print(f"{'total':{width}}" + "".join(f"{totals[kind]:9d}" for kind in TYPES))

# REGISTERS
if args.registers:
    if not registers:
        sys.exit(f"fill_by_unit: no flip-flop in unit {args.registers}")
    print(f"flip-flops of {args.registers} by register ({sum(registers.values())} in all)")
    print(f"{'flops':>7} {'from FF':>8} {'copies':>7}  register")
    for register, count in sorted(registers.items(), key=lambda item: (-item[1], item[0])):
        print(f"{count:7d} {from_flop[register]:8d} {len(instances[register]):7d}  {register}")
