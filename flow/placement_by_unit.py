#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
BEL = re.compile(r"X(\d+)/Y(\d+)/")

parser = argparse.ArgumentParser(description="placed cells, extent, window share and wire length by unit")
parser.add_argument("placements", nargs="+", metavar="LABEL=PLACED_JSON", help="placed netlists of nextpnr-ecp5")
parser.add_argument("--units", required=True, help="file of 'prefix  unit name' lines, longest prefix wins")
parser.add_argument("--window", default="43,53,70,80", help="x0,y0,x1,y1 of the block to count, inclusive")
parser.add_argument("--bands", action="append", default=[], metavar="UNIT",
                    help="also count the cells of this unit in bands of ten rows")
args = parser.parse_args()

try:
    x0, y0, x1, y1 = (int(value) for value in args.window.split(","))
except ValueError:
    sys.exit(f"placement_by_unit: --window takes x0,y0,x1,y1, not {args.window}")

# UNIT MAP
units = []
try:
    with open(args.units) as f:
        lines = [line.split("#")[0].strip() for line in f]
except OSError as error:
    sys.exit(f"placement_by_unit: cannot read {args.units}: {error}")
for number, line in enumerate(lines, 1):
    if not line:
        continue
    fields = line.split(None, 1)
    if len(fields) != 2:
        sys.exit(f"placement_by_unit: {args.units} line {number}: expected a prefix and a unit name")
    units.append((fields[0], fields[1]))
order = list(dict.fromkeys(unit for _, unit in units))
patterns = sorted(((re.compile(re.escape(prefix).replace(r"\*", r"\d+") + r"(?=[.\[_$]|$)"), len(prefix), unit)
                   for prefix, unit in units), key=lambda entry: -entry[1])


def unit_of(name):
    # Packed cells keep the dotted path of the LUT or flop they came from. A name that starts
    # with $ carries no hierarchy, and the placer's own cells have none either.
    for pattern, _, unit in patterns:
        if pattern.match(name):
            return unit
    return "(no unit)"


# MEASURE
def measure(path):
    try:
        with open(path) as f:
            design = json.load(f)
    except (OSError, ValueError) as error:
        sys.exit(f"placement_by_unit: cannot read {path}: {error}")
    modules = design.get("modules", {})
    if len(modules) != 1:
        sys.exit(f"placement_by_unit: {path} holds {len(modules)} modules, not one placed top")
    module = next(iter(modules.values()))
    cells = module.get("cells", {})

    where, owner = {}, {}
    counts, inside, bands = Counter(), Counter(), defaultdict(Counter)
    spans = defaultdict(lambda: [10**6, 10**6, -1, -1])
    unplaced = 0
    for name, cell in cells.items():
        site = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = BEL.match(site or "")
        if match is None:
            unplaced += 1
            continue
        x, y = int(match.group(1)), int(match.group(2))
        unit = unit_of(name)
        where[name], owner[name] = (x, y), unit
        if cell["type"] not in LOGIC:
            continue
        counts[unit] += 1
        bands[unit][y // 10] += 1
        if x0 <= x <= x1 and y0 <= y <= y1:
            inside[unit] += 1
        span = spans[unit]
        span[:] = [min(span[0], x), min(span[1], y), max(span[2], x), max(span[3], y)]
    if unplaced:
        sys.exit(f"placement_by_unit: {path} has {unplaced} cells without a site, it is not placed")

    # Half-perimeter of every net but the global clocks, charged to the unit of its driver.
    drivers, sinks = {}, defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = name
                else:
                    sinks[bit].append(name)
    if not drivers:
        sys.exit(f"placement_by_unit: {path} gives no port directions, so no net has a driver")
    global_bits = {bit for net in module.get("netnames", {}).values()
                   if net.get("attributes", {}).get("ECP5_IS_GLOBAL") for bit in net["bits"] if isinstance(bit, int)}
    wire = Counter()
    for bit, driver in drivers.items():
        if bit in global_bits or not sinks.get(bit):
            continue
        points = [where[driver]] + [where[sink] for sink in sinks[bit]]
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        wire[owner[driver]] += (max(xs) - min(xs)) + (max(ys) - min(ys))
    return counts, inside, spans, wire, bands


results = []
for entry in args.placements:
    label, _, path = entry.rpartition("=")
    if not label:
        sys.exit(f"placement_by_unit: give each placement as LABEL=PATH, not {entry}")
    results.append((label, measure(path)))

# TABLE
seen = set().union(*(set(result[0]) | set(result[3]) for _, result in results))
rows = [unit for unit in order if unit in seen] + sorted(unit for unit in seen if unit not in order)
print(f"placement_by_unit: logic cells (LUT, flop and RAM write cells), window x {x0}-{x1}, y {y0}-{y1}")
print("| Unit | " + " | ".join(f"{label} cells | {label} box | {label} in window | {label} wire"
                                 for label, _ in results) + " |")
print("|---|" + "---|---|---|---|" * len(results))
for unit in rows + ["total"]:
    fields = []
    for _, (counts, inside, spans, wire, _) in results:
        if unit == "total":
            fields += [f"{sum(counts.values()):,}", "", f"{sum(inside.values()):,}", f"{sum(wire.values()):,}"]
            continue
        span = spans.get(unit)
        box = f"x {span[0]}-{span[2]}, y {span[1]}-{span[3]}" if span and span[2] >= 0 else ""
        fields += [f"{counts[unit]:,}", box, f"{inside[unit]:,}", f"{wire[unit]:,}"]
    print(f"| {unit} | " + " | ".join(fields) + " |")

# ROW BANDS
missing = [unit for unit in args.bands if unit not in rows]
if missing:
    sys.exit(f"placement_by_unit: no cell belongs to {', '.join(missing)}")
if args.bands:
    print()
    print("| Unit | Placement | " + " | ".join(f"y {10 * band}-{10 * band + 9}" for band in range(10)) + " |")
    print("|---|---|" + "---|" * 10)
    for unit in args.bands:
        for label, result in results:
            print(f"| {unit} | {label} | " + " | ".join(f"{result[4][unit][band]:,}" for band in range(10)) + " |")
