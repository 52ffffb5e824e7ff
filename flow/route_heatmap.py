#!/usr/bin/env python3
"""Locate the overused wires of a router2 route at its lowest pass.

router2 writes one congestion map per pass when nextpnr runs with --router2-heatmap PREFIX
(flow/pnr.sh does so with HEATMAP=1): PREFIX_congestion_by_coordinate_N.csv, one line per column
x and one field per row y, each the number of nets above one on the wires driven from that tile.
The script takes the pass with the fewest overused wires from the route log, and prints that
map's total by bands of rows and columns and the share of a window.
"""
import argparse
import csv
import re
import sys
from pathlib import Path

PASS = re.compile(r"iter=(\d+) wires=\d+ overused=(\d+)")


def lowest_pass(log, first):
    best = None
    for line in log.read_text().splitlines():
        match = PASS.search(line)
        if match:
            number, overused = int(match.group(1)), int(match.group(2))
            if number >= first and (best is None or overused < best[1]):
                best = (number, overused)
    return best


def read_map(path):
    grid = []
    for row in csv.reader(path.open()):
        try:
            grid.append([int(field) for field in row if field.strip() != ""])
        except ValueError:
            raise SystemExit(f"route_heatmap: {path} holds a field that is not a count")
    if not grid:
        raise SystemExit(f"route_heatmap: {path} is empty")
    return grid


def spans(text, name):
    try:
        edges = [int(edge) for edge in text.split(",")]
    except ValueError:
        raise SystemExit(f"route_heatmap: bad {name} edges {text}")
    if len(edges) < 2 or edges != sorted(edges):
        raise SystemExit(f"route_heatmap: {name} edges must rise: {text}")
    return list(zip(edges, edges[1:]))


def total(grid, xs, ys):
    return sum(grid[x][y] for x in range(*xs) if x < len(grid) for y in range(*ys) if y < len(grid[x]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=Path, help="route log of the run")
    parser.add_argument("prefix", help="heatmap prefix given to --router2-heatmap")
    parser.add_argument("--rows", default="0,22,34,46,58,70,82,96", help="row band edges")
    parser.add_argument("--columns", default="0,32,64,96,128", help="column band edges")
    parser.add_argument("--window", default="36,26,60,50", help="x0,y0,x1,y1, ends excluded")
    parser.add_argument("--first", type=int, default=5, help="first pass that may count as lowest")
    args = parser.parse_args()

    if not args.log.is_file():
        sys.exit(f"route_heatmap: no route log {args.log}")
    found = lowest_pass(args.log, args.first)
    if found is None:
        sys.exit(f"route_heatmap: {args.log} has no router2 pass from pass {args.first} on")
    number, overused = found
    path = Path(f"{args.prefix}_congestion_by_coordinate_{number}.csv")
    if not path.is_file():
        sys.exit(f"route_heatmap: no heatmap {path} for the lowest pass")
    grid = read_map(path)
    rows = spans(args.rows, "row")
    columns = spans(args.columns, "column")
    try:
        x0, y0, x1, y1 = (int(value) for value in args.window.split(","))
    except ValueError:
        sys.exit(f"route_heatmap: bad window {args.window}")

    whole = sum(map(sum, grid))
    print(f"lowest pass {number}: {overused} overused wires, map total {whole}")
    if whole == 0:
        print("no overuse on the map")
        return
    print("rows      " + "".join(f"{f'x {a}-{b}':>11}" for a, b in columns) + "      all")
    for ys in rows:
        values = [total(grid, xs, ys) for xs in columns]
        share = 100 * sum(values) / whole
        print(f"y {ys[0]:>2}-{ys[1]:<3} " + "".join(f"{v:>11}" for v in values) + f"{sum(values):>9} {share:4.0f}%")
    inside = total(grid, (x0, x1), (y0, y1))
    print(f"window x {x0}-{x1}, y {y0}-{y1}: {inside}, {100 * inside / whole:.0f}% of the map")


if __name__ == "__main__":
    main()
