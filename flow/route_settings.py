#!/usr/bin/env python3
import argparse
import json
import sys

# A placed netlist keeps the settings of the run that wrote it, and nextpnr takes them over the
# command line. This script writes the route step's own settings into a copy of the netlist.
parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--no-timing-driven", action="store_true")
parser.add_argument("--allow-fail", action="store_true")
parser.add_argument("--box-margin", type=int, default=8)
parser.add_argument("--router", choices=["router2", "router1"], default="router2")
args = parser.parse_args()

try:
    netlist = json.load(open(args.source))
    modules = list(netlist["modules"].values())
except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
    sys.exit(f"route_settings: cannot read {args.source}: {error}")
if not modules:
    sys.exit(f"route_settings: {args.source} holds no module")


def flag(value):
    return format(int(value), "032b")


for module in modules:
    settings = module.get("settings") or {}
    if settings.get("place", "0").strip("0 ") == "":
        sys.exit(f"route_settings: {args.source} holds no placed design")
    unconstrained = [key for key, value in settings.items()
                     if "unconstrained" in key.lower() and value.strip("0 ") != ""]
    if unconstrained:
        sys.exit(f"route_settings: {args.source} was placed with {', '.join(unconstrained)}")
    settings["router"] = args.router

    # A routed netlist names the heatmap folder of its own route.
    settings.pop("router2/heatmap", None)
    settings["timing_driven"] = flag(not args.no_timing_driven)
    settings["timing/allowFail"] = flag(args.allow_fail)

    # A wider bounding box lets arcs detour around the congested tap engine.
    settings["router2/bbMargin/x"] = str(args.box_margin)
    settings["router2/bbMargin/y"] = str(args.box_margin)
json.dump(netlist, open(args.target, "w"))
