#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path


class GuardError(Exception):
    pass


def read_design(path):
    """Return ({net: frozenset of (wire, pip)}, {cell: (type, bel, connections)}) of a routed netlist."""
    try:
        modules = json.loads(Path(path).read_text())["modules"]
    except FileNotFoundError:
        raise GuardError(f"{path}: file missing")
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise GuardError(f"{path}: not a netlist ({error})")
    if len(modules) != 1:
        raise GuardError(f"{path}: {len(modules)} modules, not one")
    module = next(iter(modules.values()))
    nets, cells, names = {}, {}, {}
    for name, net in module.get("netnames", {}).items():
        for bit in net.get("bits", []):
            names.setdefault(bit, []).append(name)
        text = net.get("attributes", {}).get("ROUTING", "").strip()
        fields = text.split(";") if text else []
        if len(fields) % 3:
            raise GuardError(f"{path}: routing of net {name} not understood")
        nets[name] = frozenset((fields[index], fields[index + 1]) for index in range(0, len(fields), 3))
    for name, cell in module.get("cells", {}).items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            raise GuardError(f"{path}: cell {name} is not placed")
        # bit numbers change when nextpnr writes a netlist again, so connections go by net name
        connections = {port: [min(names.get(bit, [str(bit)])) for bit in bits]
                       for port, bits in cell.get("connections", {}).items()}
        cells[name] = (cell.get("type"), bel, json.dumps(connections, sort_keys=True))
    if not nets or not cells:
        raise GuardError(f"{path}: no nets or no cells")
    return nets, cells


def guard(before_path, after_path, repaired):
    before, before_cells = read_design(before_path)
    after, after_cells = read_design(after_path)
    problems = []
    for name in sorted(set(before) | set(after)):
        if name not in before or name not in after:
            problems.append(f"net {name} is in one netlist only")
        elif name in repaired:
            if not after[name]:
                problems.append(f"repaired net {name} has no routing")
        elif before[name] != after[name]:
            lost, gained = len(before[name] - after[name]), len(after[name] - before[name])
            problems.append(f"net {name} changed: {lost} wires left it and {gained} joined it")
    missing = sorted(name for name in repaired if name not in before)
    problems += [f"repaired net {name} is not in {before_path}" for name in missing]
    for name in sorted(set(before_cells) | set(after_cells)):
        if before_cells.get(name) != after_cells.get(name):
            problems.append(f"cell {name} moved or changed")
    kept = len([name for name in before if name not in repaired])
    return problems, kept, len(before_cells)


def repaired_nets(path):
    try:
        return {entry["net"] for entry in json.loads(Path(path).read_text())["nets"]}
    except FileNotFoundError:
        raise GuardError(f"{path}: file missing")
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise GuardError(f"{path}: repair result not understood ({error})")


def main():
    parser = argparse.ArgumentParser(description="fail unless a post-route repair left every other net as it was")
    parser.add_argument("before", help="routed netlist before the repair")
    parser.add_argument("after", help="routed netlist after the repair")
    parser.add_argument("--repaired", help="crossing_repair.json naming the nets that may change")
    parser.add_argument("--log", help="nextpnr log of the repair run, whose router must have had nothing to route")
    args = parser.parse_args()
    try:
        repaired = repaired_nets(args.repaired) if args.repaired else set()
        problems, kept, cells = guard(args.before, args.after, repaired)
        if args.log:
            try:
                text = Path(args.log).read_text(errors="replace")
            except OSError as error:
                raise GuardError(f"{args.log}: {error}")
            if "Info: Routing 0 arcs." not in text.splitlines():
                problems.append(f"{args.log}: the router of the repair run routed arcs of its own")
    except GuardError as error:
        print(f"route_guard: FAIL: {error}")
        return 1
    for problem in problems[:20]:
        print(f"route_guard: FAIL: {problem}")
    if problems:
        print(f"route_guard: {len(problems)} failures")
        return 1
    print(f"route_guard: {kept} nets other than the {len(repaired)} repaired ones keep every wire and pip, "
          f"{cells} cells in place")
    return 0


if __name__ == "__main__":
    sys.exit(main())
