import argparse
import json
import sys
from pathlib import Path

PREFIX = "u_core.u_taps."
BLOCK = 8          # tiles per side of a counting block
FILL = 0.10        # share of a block's LUT and flip-flop sites that the engine must take
SITES_PER_TILE = 16
LOGIC_X = (2, 124)
LOGIC_Y = (2, 93)


def fail(message):
    sys.exit(f"tap_engine_region: {message}")


def location(bel):
    x, y = bel.split("/")[:2]
    return int(x[1:]), int(y[1:])


def rectangles(blocks):
    # runs of blocks along each block row, merged down while a run repeats exactly
    spans = {}
    for by in range(max(y for _, y in blocks) + 1):
        runs, bx = [], 0
        while bx <= max(x for x, _ in blocks):
            if (bx, by) in blocks:
                start = bx
                while (bx, by) in blocks:
                    bx += 1
                runs.append((start, bx - 1))
            else:
                bx += 1
        spans[by] = runs
    found, open_runs = [], {}
    for by in sorted(spans):
        still = {run: open_runs.get(run, by) for run in spans[by]}
        found += [(run[0], top, run[1], by - 1) for run, top in open_runs.items() if run not in still]
        open_runs = still
    found += [(run[0], top, run[1], max(spans)) for run, top in open_runs.items()]
    clipped = []
    for x0, y0, x1, y1 in sorted(found, key=lambda item: (item[1], item[0])):
        clipped.append((max(x0 * BLOCK, LOGIC_X[0]), max(y0 * BLOCK, LOGIC_Y[0]),
                        min(x1 * BLOCK + BLOCK - 1, LOGIC_X[1]), min(y1 * BLOCK + BLOCK - 1, LOGIC_Y[1])))
    return clipped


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

    # ENGINE CELLS
    modules = json.loads(routed_path.read_text())["modules"]
    if len(modules) != 1:
        fail(f"{routed_path} holds {len(modules)} modules, not one placed design")
    engine = {}
    for name, cell in next(iter(modules.values()))["cells"].items():
        if name.startswith(PREFIX):
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
            if not bel:
                fail(f"{name} has no placement in {routed_path}")
            engine[name[len(PREFIX):]] = (cell["type"], bel)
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

    # LOGIC REGION
    counts = {}
    for kind, bel in engine.values():
        if kind in ("TRELLIS_COMB", "TRELLIS_FF"):
            x, y = location(bel)
            counts[(x // BLOCK, y // BLOCK)] = counts.get((x // BLOCK, y // BLOCK), 0) + 1
    blocks = {block for block, count in counts.items() if count >= FILL * SITES_PER_TILE * BLOCK * BLOCK}
    if not blocks:
        fail("no block holds the engine's logic")
    region = rectangles(blocks)
    inside = sum(count for block, count in counts.items() if block in blocks)

    lines = [f"# Written by flow/ooc/tap_engine_region.py from {info.get('name', '?')} (netlist "
             f"{info.get('netlist_sha256', '?')}), do not edit.",
             f"# {len(planned)} floorplan sites match the route. {inside} of {sum(counts.values())} "
             f"LUT and flip-flop cells lie in blocks of {BLOCK} x {BLOCK} tiles that are at least "
             f"{FILL:.0%} engine."]
    lines += [f"ram {name} {bel}" for name, bel in rams.items()]
    lines += [f"region {x0} {y0} {x1} {y1}" for x0, y0, x1, y1 in region]
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"tap_engine_region: {len(planned)} sites match, {len(rams)} placer sites, "
          f"{len(region)} rectangles, {inside / sum(counts.values()):.1%} of the logic inside")


main()
