# Reroutes each net named in DETOUR_NETS (comma separated) through a tile DETOUR_TILES to the east
# or west of its driver, run by nextpnr-ecp5 with --pre-route on a routed netlist. It plants a
# slow route, to show that the timing report and the crossing check follow the routing.
import heapq
import os

NETS = [name for name in os.environ.get("DETOUR_NETS", "").split(",") if name]
TILES = int(os.environ.get("DETOUR_TILES", "10"))
if not NETS:
    raise SystemExit("detour_net: DETOUR_NETS names no net")


def tile(wire):
    x, y = wire.split("/")[:2]
    return int(x[1:]), int(y[1:])


def search(tree, reached_goal):
    best = dict(tree)
    back = {}
    queue = [(delay, wire) for wire, delay in tree.items()]
    heapq.heapify(queue)
    while queue:
        delay, wire = heapq.heappop(queue)
        if reached_goal(wire) and wire not in tree:
            path = []
            while wire not in tree:
                path.append(back[wire])
                wire = ctx.getPipSrcWire(back[wire])
            return list(reversed(path))
        if delay > best.get(wire, float("inf")):
            continue
        for pip in ctx.getPipsDownhill(wire):
            following = ctx.getPipDstWire(pip)
            if following in tree or following.split("/")[2].startswith("G_"):
                continue
            reached = delay + ctx.getPipDelay(pip).maxDelay()
            if reached >= best.get(following, float("inf")) or reached > 20000:
                continue
            if not ctx.checkPipAvail(pip) or not ctx.checkWireAvail(following):
                continue
            best[following] = reached
            back[following] = pip
            heapq.heappush(queue, (reached, following))
    return None


def bind(net, path, tree):
    delay = tree[ctx.getPipSrcWire(path[0])]
    for pip in path:
        ctx.bindPip(pip, net, STRENGTH_WEAK)
        delay += ctx.getPipDelay(pip).maxDelay()
        tree[ctx.getPipDstWire(pip)] = delay


for name in NETS:
    net = ctx.nets[name]
    users = []
    for user in net.users:
        users.append(user)
    source = ctx.getBelPinWire(net.driver.cell.bel, net.driver.port)
    x, y = tile(source)
    away = x + TILES if x + TILES < 120 else x - TILES
    ctx.ripupNet(name)
    ctx.bindWire(source, net, STRENGTH_WEAK)
    tree = {source: 0}
    path = search(tree, lambda wire: tile(wire) == (away, y) and "_SLICE" not in wire)
    if path is None:
        raise SystemExit(f"detour_net: no free route from {name} to tile {away},{y}")
    bind(net, path, tree)
    branch = {ctx.getPipDstWire(path[-1]): tree[ctx.getPipDstWire(path[-1])]}
    for user in users:
        target = ctx.getBelPinWire(user.cell.bel, user.port)
        found = search(branch, lambda wire: wire == target)
        if found is None:
            raise SystemExit(f"detour_net: no free route from the detour of {name} to {user.cell.name}.{user.port}")
        bind(net, found, branch)
    print(f"detour_net: {name} through tile {away},{y}, {len(users)} sinks")
