#!/usr/bin/env python3
import json
import sys

# A placed netlist keeps the settings of the run that wrote it, and nextpnr takes them over the
# command line. The route step runs router2 without timing weights, because on this design
# critical arcs then ignore congestion and router2 does not converge. A wider bounding box lets
# arcs detour around the congested tap engine instead of piling up inside it.
source, target = sys.argv[1], sys.argv[2]
try:
    netlist = json.load(open(source))
    modules = list(netlist["modules"].values())
except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
    sys.exit(f"route_settings: cannot read {source}: {error}")
if not modules:
    sys.exit(f"route_settings: {source} holds no module")
for module in modules:
    settings = module.get("settings") or {}
    if settings.get("place", "0").strip("0 ") == "":
        sys.exit(f"route_settings: {source} holds no placed design")
    settings["router"] = "router2"
    settings["timing_driven"] = format(0, "032b")
    settings["router2/bbMargin/x"] = "8"
    settings["router2/bbMargin/y"] = "8"
json.dump(netlist, open(target, "w"))
