#!/usr/bin/env python3
import argparse
import json
import sys

# synth_ecp5 legalises every flip-flop to an active-high reset, so an active-low reset reaches
# the LSR pins through a LUT4 inverter. The inverter takes the fan-out of the reset register, so
# every reset copy becomes a register, one LUT and a net from the LUT to hundreds of LSR pins,
# wherever the placer puts the LUT (runs/021). The slice inverts LSR itself (LSRMUX = INV), so
# this script connects every LSR pin of such an inverter to the inverter's input, flips LSRMUX
# and removes the inverter. An inverter with any other load is left as it is.
parser = argparse.ArgumentParser(description="fold LUT4 inverters on flip-flop resets into LSRMUX")
parser.add_argument("netlist", help="yosys JSON netlist, rewritten in place")
parser.add_argument("--top", default="korat_top")
args = parser.parse_args()

try:
    netlist = json.load(open(args.netlist))
    module = netlist["modules"][args.top]
    cells = module["cells"]
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"reset_inverters: cannot read {args.netlist}: {error}")


def lut_input_of_inverter(cell):
    """Return the input pin of a LUT4 that inverts one input and ignores the others, or None."""
    if cell["type"] != "LUT4":
        return None
    try:
        init = int(str(cell["parameters"].get("INIT", "0")), 2)
    except ValueError:
        sys.exit(f"reset_inverters: LUT4 INIT {cell['parameters'].get('INIT')!r} is not binary")
    pins = {"A": 0, "B": 1, "C": 2, "D": 3}
    for pin, bit in pins.items():
        table = [1 - ((index >> bit) & 1) for index in range(16)]
        if init == sum(value << index for index, value in enumerate(table)):
            return pin
    return None


# LOADS
loads = {}
port_bits = set()
for port in module.get("ports", {}).values():
    port_bits.update(bit for bit in port["bits"] if isinstance(bit, int))
for name, cell in cells.items():
    directions = cell.get("port_directions", {})
    for pin, bits in cell["connections"].items():
        if directions.get(pin) == "output":
            continue
        for bit in bits:
            if isinstance(bit, int):
                loads.setdefault(bit, []).append((name, pin))

# FOLD
# The inverters are chosen on the netlist as synthesised and folded afterwards, so the result does
# not depend on the order of the cells.
chosen = []
for name, cell in cells.items():
    pin = lut_input_of_inverter(cell)
    if pin is None or cell.get("attributes", {}).get("keep"):
        continue
    source = cell["connections"][pin][0]
    output = cell["connections"]["Z"][0]
    users = loads.get(output, [])
    if not isinstance(source, int) or output in port_bits or not users:
        continue
    if any(cells[user]["type"] != "TRELLIS_FF" or user_pin != "LSR" for user, user_pin in users):
        continue
    chosen.append((name, source, users))

flipped = 0
for name, source, users in chosen:
    for user, _ in users:
        ff = cells[user]
        mux = ff["parameters"].get("LSRMUX", "LSR")
        if mux not in ("LSR", "INV"):
            sys.exit(f"reset_inverters: {user} has LSRMUX {mux!r}")
        ff["connections"]["LSR"] = [source]
        ff["parameters"]["LSRMUX"] = "INV" if mux == "LSR" else "LSR"
        flipped += 1
    del cells[name]
folded = len(chosen)

with open(args.netlist, "w") as handle:
    json.dump(netlist, handle)
print(f"reset_inverters: {folded} inverters folded into the LSRMUX of {flipped} flip-flops")
