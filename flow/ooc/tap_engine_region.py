import argparse
import json
import sys
from pathlib import Path

PREFIX = "u_core.u_taps."
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
SLICES = "ABCD"


def fail(message):
    sys.exit(f"tap_engine_region: {message}")


def slice_of(bel):
    # X12/Y34/SLICEB.FF1 -> (12, 34, "B")
    x, y, site = bel.split("/")
    if not site.startswith("SLICE") or site[5] not in SLICES:
        fail(f"{bel} is not a slice site")
    return int(x[1:]), int(y[1:]), site[5]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="routed whole-design run folder (routed.json, run.info)")
    parser.add_argument("--out", type=Path, default=Path("flow/ooc/tap_engine_region.txt"))
    arguments = parser.parse_args()

    info_path, routed_path = arguments.run / "run.info", arguments.run / "routed.json"
    if not info_path.is_file() or not routed_path.is_file():
        fail(f"{arguments.run} has no run.info and routed.json")
    info = dict(line.split("=", 1) for line in info_path.read_text().splitlines() if "=" in line)
    if info.get("route_status") != "0" or info.get("floorplan") != "constraints/floorplan.py":
        fail(f"{arguments.run} is not a finished route with the default floorplan")

    # PLACED CELLS
    modules = json.loads(routed_path.read_text())["modules"]
    if len(modules) != 1:
        fail(f"{routed_path} holds {len(modules)} modules, not one placed design")
    engine, holders = {}, {}
    for name, cell in next(iter(modules.values()))["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        if not bel:
            fail(f"{name} has no placement in {routed_path}")
        inside = name.startswith(PREFIX)
        if inside:
            engine[name[len(PREFIX):]] = (cell["type"], bel)
        if cell["type"] in LOGIC:
            holders.setdefault(slice_of(bel), set()).add(inside)
    if not engine:
        fail(f"no cell of {PREFIX} in {routed_path}")

    # FLOORPLAN SITES AGAINST THE ROUTE
    scope = {}
    text = Path("flow/ooc/tap_engine_floorplan.py").read_text()
    exec(text, scope)
    planned = scope["engine_sites"]({name: kind for name, (kind, _) in engine.items()})
    wrong = [f"{name} at {engine[name][1]}, floorplan {site}" for name, site in sorted(planned.items())
             if engine[name][1] != site]
    if wrong:
        fail(f"{len(wrong)} floorplan sites differ from the route, first {wrong[0]}")
    rams = {name: bel for name, (kind, bel) in sorted(engine.items())
            if kind in ("DP16KD", "MULT18X18D") and name not in planned}

    # CLOSED SLICES
    # A slice that only other units use in the whole design is closed to the engine. Slices that
    # the engine shares with another unit stay open, and so do empty ones.
    closed = {place for place, owners in holders.items() if owners == {False}}
    own = sum(1 for owners in holders.values() if owners == {True})
    shared = sum(1 for owners in holders.values() if owners == {True, False})
    width = max(x for x, _, _ in holders) + 1
    rows = []
    for y in sorted({y for _, y, _ in closed}):
        digits = "".join(f"{sum(1 << SLICES.index(s) for s in SLICES if (x, y, s) in closed):x}"
                         for x in range(width))
        rows.append(f"closed {y} {digits}")

    lines = [f"# Written by flow/ooc/tap_engine_region.py from {info.get('name', '?')} (netlist "
             f"{info.get('netlist_sha256', '?')}), do not edit.",
             f"# {len(planned)} floorplan sites match the route. The engine holds {own} slices alone "
             f"and {shared} with other units, and {len(closed)} slices of other units are closed.",
             "# A closed row gives one hex digit per column x, bit 0 for SLICEA to bit 3 for SLICED."]
    lines += [f"ram {name} {bel}" for name, bel in rams.items()]
    lines += rows
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"tap_engine_region: {len(planned)} sites match, {len(rams)} placer sites, "
          f"{len(closed)} closed slices in {len(rows)} rows, {own} engine and {shared} shared slices")


main()
