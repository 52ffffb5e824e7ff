#!/usr/bin/env python3
"""Estimate the routing demand of a placed netlist and name the units that make it.

Reads a netlist written by nextpnr-ecp5 (--write after placement or route) and spreads every
net's wire length, half the perimeter of its bounding box, evenly over that box (the RUDY
estimate). Prints the demand and the logic use of the die in 8 x 8 tile blocks, and, for a
window, the demand split by the unit that drives each net and the cells placed in it by unit.
Clock and global nets are left out, since they use the dedicated clock wires.
"""
import argparse
import json
import re
import sys
from collections import defaultdict

BEL = re.compile(r"X(\d+)/Y(\d+)/(\w+)")
BLOCK = 8


def unit(name, depth):
    # the last part names the cell, the parts before it the hierarchy
    parts = [p for p in name.split(".") if p][:-1]
    keep = []
    for part in parts:
        keep.append(re.sub(r"\[\d+\]", "[]", part))
        if len(keep) == depth:
            break
    return ".".join(keep) if keep else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--window", default="44,8,68,36", help="x0,y0,x1,y1 in tiles")
    parser.add_argument("--depth", type=int, default=3, help="hierarchy levels that name a unit")
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()
    try:
        x0, y0, x1, y1 = (int(v) for v in args.window.split(","))
    except ValueError:
        sys.exit(f"route_demand: bad window {args.window}")
    try:
        design = json.load(open(args.netlist))
        top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
    except (OSError, ValueError, StopIteration) as error:
        sys.exit(f"route_demand: cannot read {args.netlist}: {error}")

    where = {}
    cells_in = defaultdict(lambda: defaultdict(int))
    use = defaultdict(lambda: [0, 0])
    for name, cell in top["cells"].items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        where[name] = (x, y)
        kind = cell["type"]
        block = (x // BLOCK, y // BLOCK)
        if kind == "TRELLIS_COMB":
            use[block][0] += 1
        elif kind == "TRELLIS_FF":
            use[block][1] += 1
        if x0 <= x <= x1 and y0 <= y <= y1:
            cells_in[unit(name, args.depth)][kind] += 1
    if not where:
        sys.exit("route_demand: no placed cell in the netlist")

    # bit -> driver and sinks
    drivers, sinks = {}, defaultdict(list)
    for name, cell in top["cells"].items():
        if name not in where:
            continue
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = name
                else:
                    sinks[bit].append(name)
    global_bits = set()
    for net, info in top.get("netnames", {}).items():
        attrs = info.get("attributes", {})
        if "ROUTING" in attrs and re.search(r"G_HPBX|G_VPTX|HPBX", str(attrs.get("ROUTING", ""))):
            global_bits.update(b for b in info["bits"] if isinstance(b, int))

    demand = defaultdict(float)
    window_demand = defaultdict(float)
    nets = 0
    for bit, driver in drivers.items():
        if bit in global_bits or not sinks.get(bit):
            continue
        points = [where[driver]] + [where[s] for s in sinks[bit]]
        if len(points) > 2000:
            continue
        nx0 = min(p[0] for p in points)
        nx1 = max(p[0] for p in points)
        ny0 = min(p[1] for p in points)
        ny1 = max(p[1] for p in points)
        w, h = nx1 - nx0 + 1, ny1 - ny0 + 1
        density = (w + h) / (w * h)
        nets += 1
        ox0, ox1 = max(nx0, x0), min(nx1, x1)
        oy0, oy1 = max(ny0, y0), min(ny1, y1)
        if ox0 <= ox1 and oy0 <= oy1:
            window_demand[unit(driver, args.depth)] += density * (ox1 - ox0 + 1) * (oy1 - oy0 + 1)
        for bx in range(nx0 // BLOCK, nx1 // BLOCK + 1):
            cx0, cx1 = max(nx0, bx * BLOCK), min(nx1, bx * BLOCK + BLOCK - 1)
            for by in range(ny0 // BLOCK, ny1 // BLOCK + 1):
                cy0, cy1 = max(ny0, by * BLOCK), min(ny1, by * BLOCK + BLOCK - 1)
                demand[(bx, by)] += density * (cx1 - cx0 + 1) * (cy1 - cy0 + 1)

    blocks_x = max(b[0] for b in demand) + 1
    blocks_y = max(b[1] for b in demand) + 1
    print(f"route_demand: {args.netlist}, {nets} nets")
    print("wire demand per tile (RUDY, tiles of wire per tile), 8 x 8 blocks, y down")
    print("y\\x  " + "".join(f"{bx * BLOCK:>5}" for bx in range(blocks_x)))
    for by in range(blocks_y):
        print(f"{by * BLOCK:>4} " + "".join(f"{demand[(bx, by)] / BLOCK ** 2:5.1f}" for bx in range(blocks_x)))
    print("LUTs per tile (of 8), 8 x 8 blocks")
    for by in range(blocks_y):
        print(f"{by * BLOCK:>4} " + "".join(f"{use[(bx, by)][0] / BLOCK ** 2:5.1f}" for bx in range(blocks_x)))
    print("FFs per tile (of 8), 8 x 8 blocks")
    for by in range(blocks_y):
        print(f"{by * BLOCK:>4} " + "".join(f"{use[(bx, by)][1] / BLOCK ** 2:5.1f}" for bx in range(blocks_x)))

    total = sum(window_demand.values())
    print(f"window x {x0}-{x1}, y {y0}-{y1}: demand {total:.0f} tiles of wire,"
          f" {total / ((x1 - x0 + 1) * (y1 - y0 + 1)):.1f} per tile")
    print("demand in the window by driving unit")
    for name, value in sorted(window_demand.items(), key=lambda kv: -kv[1])[:args.top]:
        print(f"  {value:8.0f} {100 * value / total:5.1f}%  {name}")
    print("cells in the window by unit (LUT, FF, other)")
    rows = sorted(cells_in.items(), key=lambda kv: -sum(kv[1].values()))[:args.top]
    for name, kinds in rows:
        other = sum(v for k, v in kinds.items() if k not in ("TRELLIS_COMB", "TRELLIS_FF"))
        print(f"  {kinds.get('TRELLIS_COMB', 0):6} {kinds.get('TRELLIS_FF', 0):6} {other:5}  {name}")


main()
