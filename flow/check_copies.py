#!/usr/bin/env python3
import json
import sys

# Registers declared with keep are copies that split a fanout. A copy whose flip-flops drive
# nothing has been bypassed in synthesis, and its loads sit on another copy.
def is_set(value):
    return str(value).strip("0 ") != ""


path = sys.argv[1]
try:
    netlist = json.load(open(path))
    tops = [m for m in netlist["modules"].values() if is_set(m.get("attributes", {}).get("top", "0"))]
except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
    sys.exit(f"check_copies: cannot read {path}: {error}")
if len(tops) != 1:
    sys.exit(f"check_copies: {path} has no single top module")
module = tops[0]

# a top-level output counts as a load
drivers, loads = {}, {}
for port in module.get("ports", {}).values():
    if port.get("direction") in ("output", "inout"):
        for bit in port.get("bits", []):
            loads[bit] = loads.get(bit, 0) + 1
for name, cell in module.get("cells", {}).items():
    for port, bits in cell["connections"].items():
        direction = cell.get("port_directions", {}).get(port)
        if direction is None:
            sys.exit(f"check_copies: cell {name} has no direction for port {port}")
        for bit in bits:
            if not isinstance(bit, int):
                continue
            if direction == "output":
                drivers[bit] = cell["type"]
            else:
                loads[bit] = loads.get(bit, 0) + 1

# A bit that belongs to two kept registers, or twice to one, is a copy folded into another.
copies = 0
unused = []
owner = {}
for name, wire in module.get("netnames", {}).items():
    if not is_set(wire.get("attributes", {}).get("keep", "0")):
        continue
    bits = [b for b in wire["bits"] if isinstance(b, int) and drivers.get(b) == "TRELLIS_FF"]
    if not bits:
        continue
    copies += 1
    idle = [i for i, b in enumerate(wire["bits"]) if b in bits and not loads.get(b)]
    if idle:
        unused.append(f"{name} bits {idle}")
    for index, bit in enumerate(wire["bits"]):
        if bit not in bits:
            continue
        if bit in owner:
            unused.append(f"{name} bit {index} is the same flip-flop as {owner[bit]}")
        else:
            owner[bit] = f"{name} bit {index}"

if copies == 0:
    sys.exit(f"check_copies: {path} holds no kept register, so there is nothing to check")
for line in unused:
    print(f"check_copies: {line}")
if unused:
    sys.exit(f"check_copies: {len(unused)} faults in {copies} kept registers")
print(f"check_copies: {copies} kept registers, every one drives its own loads")
