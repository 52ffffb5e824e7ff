# Moves the first flop of every synchroniser in the crossing list next to its second flop, run by
# nextpnr-ecp5 with --pre-route on the placed netlist.
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path("flow").resolve()))
from check_crossings import SYNCHRONISERS, CheckError, Netlist, find_paths, read_list, synchroniser_pairs

# make release clears CROSSING_LIST, so an empty value means the default list
CROSSING_LIST = Path(os.environ.get("CROSSING_LIST") or "doc/clocks.rst")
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

# SDRAM DQ REGISTERS
# The transfers between sdram_clk and sdram_dq_clk inside cap_pins are not timed by the placer,
# and one write register once landed 33 rows from its pin (4.377 ns, seed 67 of runs/028). Every
# DQ output cell takes its word through a mux from three registers on the DQ clock, and each of
# those has one launch register on sdram_clk. Every input cell feeds one rising-edge and one
# falling-edge capture register. A DQ clock register or capture register more than DQ_REACH
# tiles from its cell moves to the nearest free site closer to it, and each launch register
# then moves to the nearest free site by its DQ clock register. The enable bits are fixed by
# the floorplan.
DQ_REACH = 3
DQ_PADS = 64


# Connections come from the placed netlist that the crossing check reads, because the names
# there are those of ctx.cells.
def driver(name, port):
    bit = netlist.bit(netlist.cells[name], port)
    return netlist.driver.get(bit, (None, None))[0] if bit is not None else None


def data_driver(name):
    for port in ("M", "DI"):
        found = driver(name, port)
        if found is not None:
            return found
    return None


def kind(name):
    return netlist.cells[name]["type"]


def fan_in(name, depth):
    # flops behind the logic cells that feed a cell, up to depth cells back
    found, cells = set(), [name]
    for _ in range(depth):
        logic = []
        for current in cells:
            for port, direction in netlist.cells[current]["port_directions"].items():
                source = driver(current, port) if direction == "input" else None
                if source is None or source == current:
                    continue
                if kind(source) == "TRELLIS_FF":
                    found.add(source)
                elif kind(source) == "TRELLIS_COMB":
                    logic.append(source)
        cells = logic
    return found


def readers(name):
    # flops fed by any output of a cell
    found = set()
    for port, direction in netlist.cells[name]["port_directions"].items():
        bit = netlist.bit(netlist.cells[name], port) if direction == "output" else None
        for sink, _ in netlist.sinks.get(bit, []) if bit is not None else []:
            if kind(sink) == "TRELLIS_FF":
                found.add(sink)
    return found


def fail(text):
    report_path.write_text("\n".join(lines + [f"synchronisers: FAIL: {text}"]) + "\n")
    raise SystemExit(f"synchronisers: {text}")


def bring(name, anchor, what, beside=None):
    global dq_moved
    if distance(location(ctx.cells[name].bel), anchor) <= DQ_REACH:
        return
    old, new = move(name, anchor, beside)
    if new is None:
        lines.append(f"{what}: {name} stays at {old}, no free site is closer")
    else:
        lines.append(f"{what}: {name} {old} -> {new}, {distance(location(new), anchor)} tiles from its anchor")
        dq_moved += 1


dq_pads, dq_moved, dq_worst = 0, 0, 0
dq_flops = set()
for name, cell in ctx.cells:
    if not (name.startswith("u_sdram_pins.g_device[") and name.endswith(".u_pad$IOL")):
        continue
    dq_pads += 1
    pin = location(cell.bel)
    mux = driver(name, "TXDATA0")
    if mux is None or kind(mux) != "TRELLIS_COMB":
        fail(f"{name}: TXDATA0 does not come from the window mux")
    taken = sorted(flop for flop in fan_in(mux, 3) if ".taken_" in flop)
    if len(taken) != 3:
        fail(f"{name}: {len(taken)} DQ clock registers feed the window mux, not 3")
    captures = sorted(flop for flop in readers(name) if ".capture_" in flop)
    if len(captures) != 2:
        fail(f"{name}: {len(captures)} capture registers take the input register, not 2")
    for flop in taken + captures:
        bring(flop, pin, "sdram_dq_read" if flop in captures else "sdram_dq_write")
    dq_flops.update(taken + captures)
    for flop in taken:
        launch = data_driver(flop)
        if launch is None or kind(launch) != "TRELLIS_FF":
            fail(f"{flop}: no launch register on sdram_clk")
        dq_flops.add(launch)
        bring(launch, location(ctx.cells[flop].bel), "sdram_dq_write", ctx.cells[flop].bel)
        dq_worst = max(dq_worst, distance(location(ctx.cells[launch].bel), location(ctx.cells[flop].bel)))
    for flop in taken + captures:
        dq_worst = max(dq_worst, distance(location(ctx.cells[flop].bel), pin))
if dq_pads != DQ_PADS:
    fail(f"{dq_pads} SDRAM DQ cells, not {DQ_PADS}")
lines.append(f"sdram_dq: {dq_pads} DQ cells, {dq_moved} flops moved, "
             f"every register at most {dq_worst} tiles from its cell or DQ clock register")

# CROSSBAR GROUP REGISTERS
# Each bit of a crossbar group comes from an L6MUX21, which leaves its slice pair at OFX, and the
# group register takes it through M from wherever the placer put the register. On the two nine-lane
# routes that converged first (seeds 66 and 71 of runs/035) that hop took 1.60 and 3.34 ns of the
# worst core path, so each register moves into the slice of its select or the nearest free site
# within CROSSBAR_REACH tiles of it. The register then drives the crossbar OR from there, a path
# with a LUT and a multiplier input register behind it.
CROSSBAR_REACH = 6

crossbar_flops, crossbar_moved, crossbar_worst = 0, 0, 0
crossbar_registers = set()
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or ".u_mult.s3_group[" not in name:
        continue
    net = cell.ports["M"].net if "M" in cell.ports else None
    select = net.driver.cell if net is not None else None
    if select is None or select.type != "TRELLIS_COMB" or net.driver.port != "OFX":
        continue
    crossbar_flops += 1
    crossbar_registers.add(name)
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

# EVICTIONS
# A pair still more than REACH tiles apart has no free site near either flop that the slice
# rules allow. An unrelated flop then leaves a slice within REACH of the anchor for the free site
# nearest its own, and the synchroniser flop takes the site it left. Flops that this script
# places, and flops fed through their slice's LUT, are never evicted. A pair that is still apart
# is reported and routed as it is, and the crossing check after the route judges its hop.
placed = set(dq_flops) | crossbar_registers
for found in pairs.values():
    for first, seconds in found.items():
        placed.add(first)
        placed.update(sink for sink, _ in seconds)


def evict(name, anchor, beside, refused):
    cell = ctx.cells[name]
    if not movable(cell):
        refused["the flop is fixed or fed through its LUT"] = 1
        return None
    old = cell.bel
    ctx.unbindBel(old)
    for site in candidates(anchor, beside, REACH + 1):
        victim = ctx.getBoundBelCell(site)
        why = ("free but refused by the slice" if victim is None else
               "held by flops this script places" if victim.name in placed else
               "held by fixed flops or flops fed through their LUT" if not movable(victim) else None)
        if why:
            refused[why] = refused.get(why, 0) + 1
            continue
        strength = victim.belStrength
        ctx.unbindBel(site)
        if not bind(cell, site):
            refused["refused by the slice once evicted"] = refused.get("refused by the slice once evicted", 0) + 1
        else:
            home = location(site)
            for radius in range(0, SEARCH + 1):
                for place in ring(home, radius):
                    for free in sorted(flop_sites.get(place, [])):
                        if free != site and ctx.checkBelAvail(free) and bind(victim, free):
                            return victim.name, site, free, old
            refused["no free site for the evicted flop"] = refused.get("no free site for the evicted flop", 0) + 1
            ctx.unbindBel(site)
        ctx.bindBel(site, victim, strength)
    ctx.bindBel(old, cell, STRENGTH_STRONG)
    return None


evictions, apart = 0, []
for crossing in rows:
    for first, seconds in sorted(pairs[crossing["name"]].items()):
        second = seconds[0][0]
        if distance(location(ctx.cells[first].bel), location(ctx.cells[second].bel)) <= REACH:
            continue
        done, notes = None, []
        for flop, partner in ((first, second), (second, first)):
            refused = {}
            done = evict(flop, location(ctx.cells[partner].bel), ctx.cells[partner].bel, refused)
            if done:
                break
            notes.append(f"to {partner}: " + ", ".join(f"{count} {why}" if why[0] != "t" else why
                                                        for why, count in sorted(refused.items())))
        if done is None:
            span = distance(location(ctx.cells[first].bel), location(ctx.cells[second].bel))
            apart.append(f"{crossing['name']}: {first} and {second} stay {span} tiles apart, no site within "
                         f"{REACH} tiles of either can be freed ({'; '.join(notes)})")
            continue
        victim, site, free, old = done
        lines.append(f"{crossing['name']}: evicted {victim} {site} -> {free}, {distance(location(site), location(free))} "
                     f"tiles from its own site")
        lines.append(f"{crossing['name']}: {flop} {old} -> {site}, {distance(location(old), location(site))} tiles "
                     f"moved, {distance(location(site), location(ctx.cells[partner].bel))} tiles from {partner}")
        evictions += 1
if evictions:
    lines.append(f"evictions: {evictions} flops evicted to bring synchroniser pairs within {REACH} tiles")
lines.extend(apart)

count = sum(len(found) for found in pairs.values())
worst = max(distance(location(ctx.cells[first].bel), location(ctx.cells[sink].bel))
            for found in pairs.values() for first, seconds in found.items() for sink, _ in seconds)
lines.append(f"synchronisers: {count} first flops in {len(rows)} crossings, {moved} flops moved, "
             f"second flops at most {worst} tiles from their first")
report_path.write_text("\n".join(lines) + "\n")
print(lines[-1])
