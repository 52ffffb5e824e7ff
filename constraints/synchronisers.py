# Moves the first flop of every synchroniser in the crossing list next to its second flop, run by
# nextpnr-ecp5 with --pre-route on the placed netlist.
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path("flow").resolve()))
from check_crossings import SYNCHRONISERS, CheckError, Netlist, find_paths, read_list, synchroniser_pairs

CROSSING_LIST = Path(os.environ.get("CROSSING_LIST", "doc/clocks.rst"))
REACH = 1       # tiles between the two flops that need no move
SEARCH = 12     # rings of tiles searched for a free flop site


# PLACED NETLIST
# nextpnr gives a script no handle on the file it loaded, so the netlist is taken from the
# --json argument of the running process.
def placed_netlist():
    arguments = Path("/proc/self/cmdline").read_bytes().decode().split("\0")
    if "--json" not in arguments:
        raise SystemExit("synchronisers: nextpnr was started without --json")
    return Path(arguments[arguments.index("--json") + 1])


def location(bel):
    where = ctx.getBelLocation(bel)
    return where.x, where.y


def distance(one, other):
    return abs(one[0] - other[0]) + abs(one[1] - other[1])


# FLOP SITES
flop_sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        flop_sites.setdefault(location(bel), []).append(bel)


def ring(anchor, radius):
    tiles = []
    for dx in range(-radius, radius + 1):
        for dy in sorted({radius - abs(dx), abs(dx) - radius}):
            tiles.append((anchor[0] + dx, anchor[1] + dy))
    return tiles


def candidates(anchor, beside, limit):
    # the other flop of the slice first, then the tile, then rings around it closer than limit
    tile = sorted(flop_sites.get(anchor, []))
    sites = [bel for bel in tile if beside and bel.rsplit(".", 1)[0] == beside.rsplit(".", 1)[0]]
    sites += [bel for bel in tile if bel not in sites]
    for radius in range(1, limit):
        for place in ring(anchor, radius):
            sites += sorted(flop_sites.get(place, []))
    return sites


def movable(cell):
    for item in cell.ports:
        if item.first == "DI" and item.second.net is not None:
            return False
    return cell.type == "TRELLIS_FF" and cell.belStrength not in (STRENGTH_FIXED, STRENGTH_LOCKED, STRENGTH_USER)


def bind(cell, bel):
    ctx.bindBel(bel, cell, STRENGTH_STRONG)
    if ctx.isBelLocationValid(bel, False):
        return True
    ctx.unbindBel(bel)
    return False


def move(name, anchor, beside=None, reach=SEARCH):
    # to the nearest free site within reach that is closer to the anchor than the flop is now
    cell = ctx.cells[name]
    if not movable(cell):
        return cell.bel, None
    old = cell.bel
    ctx.unbindBel(old)
    limit = min(reach + 1, distance(location(old), anchor))
    for bel in candidates(anchor, beside, limit):
        if ctx.checkBelAvail(bel) and bind(cell, bel):
            return old, bel
    ctx.bindBel(old, cell, STRENGTH_STRONG)
    return old, None


def move_pair(first, second, anchor):
    # both flops into one tile as near the second flop's site as possible, one slice if it can be
    cells = [ctx.cells[first], ctx.cells[second]]
    if not all(movable(cell) for cell in cells):
        return None
    old = [cell.bel for cell in cells]
    for bel in old:
        ctx.unbindBel(bel)
    for radius in range(0, SEARCH + 1):
        for place in ring(anchor, radius):
            free = [bel for bel in sorted(flop_sites.get(place, [])) if ctx.checkBelAvail(bel)]
            options = [(one, two) for one in free for two in free if one != two]
            options.sort(key=lambda pair: pair[0].rsplit(".", 1)[0] != pair[1].rsplit(".", 1)[0])
            for one, two in options:
                if bind(cells[1], one):
                    if bind(cells[0], two):
                        return old, [two, one]
                    ctx.unbindBel(one)
    for cell, bel in zip(cells, old):
        ctx.bindBel(bel, cell, STRENGTH_STRONG)
    return None


# PAIRS FROM THE CROSSING LIST
netlist_path = placed_netlist()
report_path = netlist_path.parent / "synchronisers.txt"
lines, errors = [], []
try:
    domains, pins, crossings = read_list(CROSSING_LIST)
    netlist = Netlist(netlist_path, domains, pins)
    find_paths(netlist, crossings, [])
except CheckError as error:
    report_path.write_text(f"synchronisers: FAIL: {error}\n")
    raise SystemExit(f"synchronisers: {error}")

rows = [crossing for crossing in crossings if crossing["method"] in SYNCHRONISERS]
pairs = {}
for crossing in rows:
    found = synchroniser_pairs(crossing, netlist, errors)
    if not found:
        errors.append(f"{crossing['name']}: no synchroniser pair found in {netlist_path.name}")
    pairs[crossing["name"]] = found
if errors:
    report_path.write_text("".join(f"synchronisers: FAIL: {error}\n" for error in errors))
    raise SystemExit(f"synchronisers: {len(errors)} failures, first: {errors[0]}")

# MOVES
# A first flop joins its second flop, in its slice where the clock, reset and enable allow or else
# within REACH tiles. Where the second flop's neighbourhood is full, both move to the nearest tile
# that takes the two, failing that the first flop takes the nearest free site, and failing that
# the second flop takes the nearest free site by the first. A first flop that cannot move, because
# its input comes through the LUT of its slice, stays and its second flop comes to it. The pair
# search has already stopped the route on a first flop with more than one second flop.
def report(crossing, name, old, new, beside):
    global moved
    if new is None:
        why = "it is fixed or fed through its LUT" if not movable(ctx.cells[name]) else "no free site is closer"
        lines.append(f"{crossing}: {name} stays at {old}, {why}, {beside} is elsewhere")
        return
    span = distance(location(new), location(ctx.cells[beside].bel))
    lines.append(f"{crossing}: {name} {old} -> {new}, {span} tiles from {beside}")
    moved += 1


moved = 0
for crossing in rows:
    for first, seconds in sorted(pairs[crossing["name"]].items()):
        second = seconds[0][0]
        here, there = location(ctx.cells[first].bel), location(ctx.cells[second].bel)
        if distance(here, there) <= REACH:
            continue
        if not movable(ctx.cells[first]):
            old, new = move(second, here, ctx.cells[first].bel)
            report(crossing["name"], second, old, new, first)
            continue
        old, new = move(first, there, ctx.cells[second].bel, REACH)
        if new is None:
            pair = move_pair(first, second, there)
            if pair:
                report(crossing["name"], second, pair[0][1], pair[1][1], first)
                report(crossing["name"], first, pair[0][0], pair[1][0], second)
                continue
            old, new = move(first, there, ctx.cells[second].bel)
            if new is None and movable(ctx.cells[second]):
                # the second flop's neighbourhood is full: it comes to the first instead
                old, new = move(second, here, ctx.cells[first].bel)
                report(crossing["name"], second, old, new, first)
                continue
        report(crossing["name"], first, old, new, second)

# SDRAM WRITE DATA
# The falling-edge write data flops feed the DQ output cells on the DQ clock, a path that the
# placer does not time, and one landed 33 rows from its pin (4.377 ns against the bound of 4.100
# ns, seed 67 of runs/028). A flop more than WRITE_REACH tiles from its output cell moves to the
# nearest free site closer to it, and its rising-edge copy, which has half a period to reach it,
# follows to the nearest free site by it.
WRITE_REACH = 3


def driver(cell, port):
    net = cell.ports[port].net if port in cell.ports else None
    if net is None or net.driver.cell is None:
        return None
    return net.driver.cell


write_flops, write_moved, write_worst = 0, 0, 0
for name, cell in ctx.cells:
    if not (name.startswith("u_sdram_pins.g_device[") and name.endswith(".u_pad$IOL")):
        continue
    fall = driver(cell, "TXDATA0")
    if fall is None or fall.type != "TRELLIS_FF":
        continue
    write_flops += 1
    pin = location(cell.bel)
    if distance(location(fall.bel), pin) > WRITE_REACH:
        old, new = move(fall.name, pin)
        if new is None:
            lines.append(f"sdram_dq_write: {fall.name} stays at {old}, no free site is closer to {name}")
        else:
            lines.append(f"sdram_dq_write: {fall.name} {old} -> {new}, {distance(location(new), pin)} tiles from {name}")
            write_moved += 1
    copy = driver(fall, "M")
    if copy is not None and copy.type == "TRELLIS_FF" and distance(location(copy.bel), location(fall.bel)) > WRITE_REACH:
        old, new = move(copy.name, location(fall.bel), fall.bel)
        if new is not None:
            lines.append(f"sdram_dq_write: {copy.name} {old} -> {new}, beside {fall.name}")
            write_moved += 1
    write_worst = max(write_worst, distance(location(fall.bel), pin))
if write_flops == 0:
    report_path.write_text("synchronisers: FAIL: no SDRAM write data flop drives a DQ output cell\n")
    raise SystemExit("synchronisers: no SDRAM write data flop drives a DQ output cell")
lines.append(f"sdram_dq_write: {write_flops} write data flops, {write_moved} flops moved, "
             f"at most {write_worst} tiles from their output cell")

# CROSSBAR GROUP REGISTERS
# Each bit of a crossbar group comes from an L6MUX21, which leaves its slice pair at OFX, and the
# group register takes it through M from wherever the placer put the register. On the two nine-lane
# routes that converged first (seeds 66 and 71 of runs/035) that hop took 1.60 and 3.34 ns of the
# worst core path, so each register moves into the slice of its select or the nearest free site
# within CROSSBAR_REACH tiles of it. The register then drives the crossbar OR from there, a path
# with a LUT and a multiplier input register behind it.
CROSSBAR_REACH = 6

crossbar_flops, crossbar_moved, crossbar_worst = 0, 0, 0
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or ".u_mult.s3_group[" not in name:
        continue
    net = cell.ports["M"].net if "M" in cell.ports else None
    select = net.driver.cell if net is not None else None
    if select is None or select.type != "TRELLIS_COMB" or net.driver.port != "OFX":
        continue
    crossbar_flops += 1
    anchor = location(select.bel)
    if distance(location(cell.bel), anchor) > 0:
        old, new = move(name, anchor, select.bel, CROSSBAR_REACH)
        if new is not None:
            crossbar_moved += 1
    crossbar_worst = max(crossbar_worst, distance(location(cell.bel), anchor))
if crossbar_flops == 0:
    report_path.write_text("synchronisers: FAIL: no crossbar group register takes a select output\n")
    raise SystemExit("synchronisers: no crossbar group register takes a select output")
lines.append(f"crossbar: {crossbar_flops} group registers, {crossbar_moved} moved, "
             f"at most {crossbar_worst} tiles from their select")

count = sum(len(found) for found in pairs.values())
worst = max(distance(location(ctx.cells[first].bel), location(ctx.cells[sink].bel))
            for found in pairs.values() for first, seconds in found.items() for sink, _ in seconds)
lines.append(f"synchronisers: {count} first flops in {len(rows)} crossings, {moved} flops moved, "
             f"second flops at most {worst} tiles from their first")
report_path.write_text("\n".join(lines) + "\n")
print(lines[-1])
