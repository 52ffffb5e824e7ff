# Reroutes the nets of a routed design whose crossing hops are over their bound, run by
# nextpnr-ecp5 with --pre-route on a routed netlist loaded with --no-pack --no-place.
import heapq
import json
import os
from pathlib import Path

REQUESTS = Path(os.environ.get("CROSSING_REPAIR", "crossing_violations.json"))
RESULT = Path(os.environ.get("CROSSING_REPAIR_RESULT", "crossing_repair.json"))
MARGINS = (4, 8, 16)   # tiles around the pins of a net, widened in turn


def fail(text, lines=()):
    RESULT.with_suffix(".txt").write_text("\n".join(list(lines) + [f"crossing_repair: FAIL: {text}"]) + "\n")
    raise SystemExit(f"crossing_repair: {text}")


def location(bel):
    where = ctx.getBelLocation(bel)
    return where.x, where.y


def tile(name):
    x, y = name.split("/")[:2]
    return int(x[1:]), int(y[1:])


# The pybind11 containers of nextpnr iterate in a for statement only, not in a comprehension.
def users(net):
    found = []
    for user in net.users:
        found.append(user)
    return found


def route_delays(net):
    delays = {}
    for user in users(net):
        delays[(user.cell.name, user.port)] = ctx.getNetinfoRouteDelay(net, user)
    return delays


def routing(net):
    found = {}
    for wire, entry in net.wires:
        found[wire] = (entry.pip, entry.strength)
    return found


def complete(net, source):
    # every sink wire leads back to the source through the net's own pips
    wires = routing(net)
    for user in users(net):
        wire = ctx.getBelPinWire(user.cell.bel, user.port)
        for _ in range(len(wires) + 1):
            if wire == source or wire not in wires or wires[wire][0] is None:
                break
            wire = ctx.getPipSrcWire(wires[wire][0])
        if wire != source:
            return False
    return True


# SEARCH
# Dijkstra on pip delay from every wire the net already holds. Only free wires are taken, which
# after the rip-up includes the net's own earlier wires. Global clock wires are left out.
def search(tree, target, limit, box):
    best = dict(tree)
    back = {}
    queue = [(delay, wire) for wire, delay in tree.items()]
    heapq.heapify(queue)
    while queue:
        delay, wire = heapq.heappop(queue)
        if wire == target:
            path = []
            while wire not in tree:
                path.append(back[wire])
                wire = ctx.getPipSrcWire(back[wire])
            return list(reversed(path)), delay
        if delay > best.get(wire, limit):
            continue
        for pip in ctx.getPipsDownhill(wire):
            following = ctx.getPipDstWire(pip)
            if following in tree or following.split("/")[2].startswith("G_"):
                continue
            x, y = tile(following)
            if not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
                continue
            reached = delay + ctx.getPipDelay(pip).maxDelay()
            if reached >= limit or reached >= best.get(following, limit):
                continue
            if not ctx.checkPipAvail(pip) or not ctx.checkWireAvail(following):
                continue
            best[following] = reached
            back[following] = pip
            heapq.heappush(queue, (reached, following))
    return None


def reroute(net, order, limits, margin, strength):
    source = ctx.getBelPinWire(net.driver.cell.bel, net.driver.port)
    places = [location(net.driver.cell.bel)] + [location(user.cell.bel) for user in users(net)]
    box = (min(x for x, _ in places) - margin, min(y for _, y in places) - margin,
           max(x for x, _ in places) + margin, max(y for _, y in places) + margin)
    ctx.ripupNet(net.name)
    ctx.bindWire(source, net, strength)
    tree = {source: 0}
    for key in order:
        user = [user for user in users(net) if (user.cell.name, user.port) == key][0]
        found = search(tree, ctx.getBelPinWire(user.cell.bel, user.port), limits[key], box)
        if found is None:
            return key
        path, delay = found
        for pip in path:
            ctx.bindPip(pip, net, strength)
        step = tree[ctx.getPipSrcWire(path[0])]
        for pip in path:
            step += ctx.getPipDelay(pip).maxDelay()
            tree[ctx.getPipDstWire(pip)] = step
    return None


def restore(net, wires):
    ctx.ripupNet(net.name)
    for wire, (pip, strength) in wires.items():
        if pip is None:
            ctx.bindWire(wire, net, strength)
    for wire, (pip, strength) in wires.items():
        if pip is not None:
            ctx.bindPip(pip, net, strength)


# REQUESTS FROM THE CROSSING CHECK
try:
    requests = json.loads(REQUESTS.read_text())["violations"]
    bounds = {}
    for entry in requests:
        bounds[(entry["cell"], entry["port"])] = (float(entry["bound"]), entry["crossing"], float(entry["delay"]))
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"cannot read {REQUESTS}: {error}")
if not bounds:
    fail(f"{REQUESTS} lists no net to repair")

nets = {}
for (cell, port), (bound, crossing, _) in sorted(bounds.items()):
    if cell not in ctx.cells or port not in ctx.cells[cell].ports or ctx.cells[cell].ports[port].net is None:
        fail(f"{cell}.{port} of {crossing} has no net")
    net = ctx.cells[cell].ports[port].net
    if net.driver.cell is None:
        fail(f"net {net.name} into {cell}.{port} has no driver")
    nets.setdefault(net.name, []).append((cell, port))

# REROUTE
# The sinks over their bound go first, each to be routed below it. Every other sink of the net
# follows and may be no slower than it was, so no timed path of the net loses slack.
# The crossing check reads the arrival at the sink, which is the route delay plus what comes
# before the net (clock to output of the launch flop at least), so each bound is moved by that
# offset, taken from the reported arrival, with 1 ps to spare for its rounding.
lines, results, failures = [], [], []
for name in sorted(nets):
    net = ctx.nets[name]
    before = route_delays(net)
    wires = routing(net)
    source = ctx.getBelPinWire(net.driver.cell.bel, net.driver.port)
    if source not in wires or not complete(net, source):
        fail(f"net {name} is not fully routed", lines)
    strength = wires[source][1]
    limits = {key: before[key] + 1 for key in before}
    offsets = {}
    for key in nets[name]:
        offsets[key] = bounds[key][2] * 1000.0 - before[key]
        limits[key] = bounds[key][0] * 1000.0 - offsets[key] - 1
    bounded = sorted(nets[name], key=lambda key: limits[key] - before[key])
    order = bounded + sorted((key for key in before if key not in bounded), key=lambda key: -before[key])
    missed = None
    for margin in MARGINS:
        missed = reroute(net, order, limits, margin, strength)
        if missed is None:
            break
    if missed is not None:
        # the fastest free route without the limit, for the record
        relaxed = dict(limits)
        relaxed[missed] = float("inf")
        best = None
        if reroute(net, order, relaxed, MARGINS[-1], strength) is None:
            best = route_delays(net)[missed] + offsets.get(missed, 0.0)
        restore(net, wires)
        what = (f"below {bounds[missed][0]:.3f} ns of arrival" if missed in bounds
                else f"in {before[missed] / 1000:.3f} ns of route or less")
        fastest = f", the fastest takes {best / 1000:.3f} ns" if best is not None else ""
        failures.append(f"net {name}: no free route to {missed[0]}.{missed[1]} {what} within {MARGINS[-1]} "
                        f"tiles of its pins{fastest}")
        continue
    if not complete(net, source):
        fail(f"net {name} is not fully routed after the repair", lines)
    after = route_delays(net)
    late = [key for key in after if after[key] >= limits[key]]
    if late:
        fail(f"net {name}: {late[0][0]}.{late[0][1]} takes {after[late[0]] / 1000:.3f} ns of route after the "
             f"repair, {limits[late[0]] / 1000:.3f} ns allowed", lines)
    sinks = []
    for key in sorted(before):
        offset = offsets.get(key, 0.0)
        sinks.append({"cell": key[0], "port": key[1], "route_before": round(before[key] / 1000, 3),
                      "route_after": round(after[key] / 1000, 3),
                      "arrival_before": round((before[key] + offset) / 1000, 3) if key in bounds else None,
                      "arrival_after": round((after[key] + offset) / 1000, 3) if key in bounds else None,
                      "bound": bounds[key][0] if key in bounds else None,
                      "crossing": bounds[key][1] if key in bounds else None})
    results.append({"net": name, "margin": margin, "pips_before": len(wires), "pips_after": len(routing(net)),
                    "sinks": sinks})
    for sink in sinks:
        if sink["bound"] is not None:
            lines.append(f"{sink['crossing']}: {name} -> {sink['cell']}.{sink['port']} arrival "
                         f"{sink['arrival_before']:.3f} -> {sink['arrival_after']:.3f} ns, bound {sink['bound']:.3f} ns")
    others = [sink for sink in sinks if sink["bound"] is None]
    if others:
        lines.append(f"    {len(others)} other sinks, slowest route {max(s['route_before'] for s in others):.3f} -> "
                     f"{max(s['route_after'] for s in others):.3f} ns")

if failures:
    more = f" ({len(failures)} of {len(nets)} nets failed)" if len(failures) > 1 else ""
    fail(failures[0] + more, lines + [f"crossing_repair: FAIL: {text}" for text in failures[1:]])
lines.append(f"crossing_repair: {len(results)} nets rerouted, every sink over its bound now below it")
RESULT.write_text(json.dumps({"nets": results}, indent=1) + "\n")
RESULT.with_suffix(".txt").write_text("\n".join(lines) + "\n")
print(lines[-1])
