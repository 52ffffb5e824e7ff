import os
import re
from pathlib import Path

# The site tables and helpers are those of the whole design, up to its own main().
exec(open("constraints/floorplan.py").read().split("\ndef main():")[0])

# The list image RAMs and the logic region are left to the placer in the whole design, so they
# come from its routed release placement, measured by flow/ooc/tap_engine_region.py.
REGION_TABLE = Path("flow/ooc/tap_engine_region.txt")
REGION = "tap_engine"

MULT_PATTERN = re.compile(r"tap_lane\[(\d+)\]\.mult\[(\d)\]\.u_mult\.")
HISTORY_PATTERN = re.compile(r"u_history\.read_port\[(\d+)\]\.")


def engine_sites(cells):
    # cells maps each cell name of the unit, without the u_core.u_taps. prefix, to its type
    for variable in ("HISTORY_FULL_ROWS", "HISTORY_WHOLE_PORTS"):
        if os.environ.get(variable, "1") != "1":
            raise RuntimeError(f"floorplan: the unit follows the default history layout, not {variable}=0")
    mults, history = {}, {}
    for name, kind in cells.items():
        match = MULT_PATTERN.match(name) if kind == "MULT18X18D" else None
        if match:
            mults.setdefault((int(match.group(1)), int(match.group(2))), []).append(name)
        match = HISTORY_PATTERN.match(name) if kind == "DP16KD" else None
        if match:
            history.setdefault(int(match.group(1)), []).append(name)
    if not mults or not history:
        raise RuntimeError("floorplan: no tap multipliers or history RAMs of tap_engine")

    sites = {}
    for (lane, side), names in sorted(mults.items()):
        group = LANE_FIRST_GROUP + lane
        if group >= len(MULT_GROUPS) or len(names) > 4:
            raise RuntimeError(f"floorplan: lane {lane} side {side} has no MULT group for {len(names)} blocks")
        sites.update(zip(sorted(names), mult_sites(group, TAP_ROWS[side])))

    # one EBR row per replica, each read port's RAMs side by side, as main() of the whole design
    for side in range(2):
        row = ebr_sites(FULL_ROWS[side], *FULL_SPAN)
        used = 0
        for port in sorted(port for port in history if port // 16 == side):
            group = sorted(history[port])
            if used + len(group) > len(row):
                raise RuntimeError(f"floorplan: row {FULL_ROWS[side]} has no room for history port {port}")
            sites.update(zip(group, row[used:used + len(group)]))
            used += len(group)
    return sites


def read_region(path):
    rams, rectangles = {}, []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "ram" and len(fields) == 3:
            rams[fields[1]] = fields[2]
        elif fields[0] == "region" and len(fields) == 5 and all(field.isdigit() for field in fields[1:]):
            rectangles.append(tuple(int(field) for field in fields[1:]))
        else:
            raise RuntimeError(f"floorplan: {path}:{number} is not a ram or region line: {line}")
    if not rectangles:
        raise RuntimeError(f"floorplan: {path} has no region")
    return rams, rectangles


def unit_main():
    # The cell map iterates once only, so it is copied in a plain loop.
    cells = {}
    for name, cell in ctx.cells:
        cells[str(name)] = str(cell.type)
    sites = engine_sites(cells)
    rams, rectangles = read_region(REGION_TABLE)

    # HARD BLOCKS
    for name, site in rams.items():
        if cells.get(name) != "DP16KD":
            raise RuntimeError(f"floorplan: {REGION_TABLE} names {name}, which is no DP16KD of the unit")
        sites[name] = site
    loose = [name for name, kind in cells.items() if kind in ("DP16KD", "MULT18X18D") and name not in sites]
    if loose:
        raise RuntimeError(f"floorplan: {len(loose)} block RAMs or multipliers without a site, first {loose[0]}")
    for name, site in sites.items():
        ctx.cells[name].setAttr("BEL", site)

    # LOGIC REGION
    # createRectangularRegion takes one rectangle, so the others join it bel by bel.
    ctx.createRectangularRegion(REGION, *rectangles[0])
    for bel in ctx.getBels():
        where = ctx.getBelLocation(bel)
        if any(x0 <= where.x <= x1 and y0 <= where.y <= y1 for x0, y0, x1, y1 in rectangles[1:]):
            ctx.addBelToRegion(REGION, bel)
    constrained = 0
    for name in cells:
        if name not in sites:
            ctx.constrainCellToRegion(name, REGION)
            constrained += 1
    print(f"floorplan: {len(sites)} cells of tap_engine on fixed sites, {constrained} in "
          f"{len(rectangles)} rectangles")


if "ctx" in globals():
    unit_main()
