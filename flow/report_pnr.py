#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

# Global clock nets of korat_top and their targets in MHz
CLOCKS = {
    "$glbnet$clk": ("clk", 92.16),
    "$glbnet$phase_ref": ("phase_ref", 92.16),
    "$glbnet$u_rx.groups[0].group_clk": ("group A", 92.16),
    "$glbnet$u_rx.groups[1].group_clk": ("group B", 92.16),
    "$glbnet$sdram_clk": ("sdram_clk", 133.12),
    "$glbnet$sdram_dq_clk": ("sdram_dq_clk", 133.12),
    "$glbnet$bridge_clk": ("bridge_clk", 60.0),
    "$glbnet$usb_clk$TRELLIS_IO_IN": ("usb_clk", 60.0),
    "$glbnet$rx_a_clk$TRELLIS_IO_IN": ("rx_a_clk", 184.32),
    "$glbnet$rx_b_clk$TRELLIS_IO_IN": ("rx_b_clk", 184.32),
}

# nextpnr prints a target from the clock period in whole picoseconds
TARGET_TOLERANCE = 0.02

RUN_KEYS = ["name", "seed", "mode", "netlist", "netlist_sha256", "floorplan", "place_options", "route_options",
            "place_status", "place_seconds", "route_status", "route_seconds", "route_limit",
            "bitstream"]
OPTIONAL_KEYS = ["synchronisers",   # runs before the synchroniser script have no such line
                 "placement",       # "reused" when the route took an earlier run's placement
                 "route_watch", "host_cpu", "nextpnr", "nextpnr_sha256", "nextpnr_version", "route_pass1",
                 "crossing_repair", "repair_seconds"]
REPAIR = re.compile(r"^(off|none|not needed|rerouted (\d+) nets|failed: .+)$")
HASH_KEY = "sha256:"                # one line per script or constraint file of the run

# LOG LINES
PREFIX = r"^(Info|Warning|ERROR): "
ROUTER_PASS = re.compile(r"^Info:\s+iter=(\d+) wires=(\d+) overused=(\d+) overuse=(\d+) archfail=(\S+)$")
CLOCK_FMAX = re.compile(PREFIX + r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)$")
CROSS_FMAX = re.compile(PREFIX + r"Max frequency for\s+((?:pos|neg)edge \S+)\s+-> ((?:pos|neg)edge \S+)\s*: "
                        r"(-?[\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)$")
NO_FMAX = re.compile(r"^Info: No Fmax available; no interior timing paths found in design\.$")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing 10 worst paths\):$")
HOLD_PATH = re.compile(PREFIX + r"Hold/min time violation for (?:clock '([^']+)'|path '([^']+)' -> '([^']+)'):$")
CLOCK_TO_CLOCK = re.compile(r"^Info: Clock to clock delay (.+?) -> (.+?): (-?[\d.]+) ns$")
SUMMARY = re.compile(r"^(\d+) warnings, (\d+) errors$")
DIVERGED = re.compile(r"^diverged at pass \d+: \d+ overused wires, lowest \d+ at pass \d+$")
ROUTED = "Info: Routing complete."
FINISHED = "Info: Program finished normally."


class ReportError(Exception):
    pass


class Run:
    def __init__(self, folder):
        self.folder = folder
        self.info = {}
        self.passes = []
        self.routed = False
        self.fmax = {}
        self.cross = []
        self.hold = None
        self.hold_paths = []
        self.derived = []
        self.slack = {}
        self.failures = []
        self.notes = []
        self.error = None
        self.clocks = {}

    @property
    def name(self):
        return self.info.get("name", self.folder)

    @property
    def passed(self):
        return not self.failures


# RUN RECORD
def read_info(run):
    path = os.path.join(run.folder, "run.info")
    if not os.path.isfile(path):
        raise ReportError(f"{path}: missing, so the run did not finish")
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        key, equals, value = line.partition("=")
        if not equals or (key not in RUN_KEYS + OPTIONAL_KEYS and not key.startswith(HASH_KEY)):
            raise ReportError(f"{path}:{number}: not understood: {line!r}")
        if key in run.info:
            raise ReportError(f"{path}:{number}: {key} given twice")
        run.info[key] = value
    if run.info.get("placement", "reused") != "reused":
        raise ReportError(f"{path}: placement is not understood: {run.info['placement']!r}")
    missing = [key for key in RUN_KEYS if key not in run.info]
    if missing:
        raise ReportError(f"{path}: no {', '.join(missing)}")
    if run.info["mode"] not in ("release", "explore"):
        raise ReportError(f"{path}: unknown mode {run.info['mode']!r}")
    for key in ("place_seconds", "route_seconds", "route_limit", "place_status"):
        if not run.info[key].isdigit():
            raise ReportError(f"{path}: {key} is not a number: {run.info[key]!r}")
    if run.info["route_status"] not in ("skipped", "diverged") and not run.info["route_status"].isdigit():
        raise ReportError(f"{path}: route_status is not understood: {run.info['route_status']!r}")
    if "crossing_repair" in run.info and not REPAIR.match(run.info["crossing_repair"]):
        raise ReportError(f"{path}: crossing_repair is not understood: {run.info['crossing_repair']!r}")
    if run.info["mode"] == "release" and re.search(r"allow-fail|no-tmdriv|no-timing-driven|unconstrained",
                                                   run.info["route_options"] + run.info["place_options"]):
        raise ReportError(f"{path}: a release run with exploration options: {run.info['route_options']}")


# ROUTE LOG
def read_log(run, path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: missing")
    lines = open(path, errors="replace").read().splitlines()
    complete = [index for index, line in enumerate(lines) if line == ROUTED]
    run.routed = bool(complete)
    after = complete[-1] if complete else len(lines)
    finished = no_fmax = False
    errors = []
    for number, line in enumerate(lines, 1):
        def refuse(reason):
            raise ReportError(f"{path}:{number}: {reason}: {line!r}")

        if "iter=" in line and "overused=" in line:
            match = ROUTER_PASS.match(line) or refuse("router pass not understood")
            run.passes.append((int(match.group(1)), int(match.group(3))))
            continue
        if "Max frequency" in line or "Hold/min" in line or "Clock to clock" in line or "Fmax" in line:
            if number - 1 < after:
                refuse("timing result before the route completed")
        if "Max frequency" in line:
            match = CLOCK_FMAX.match(line)
            if match:
                level, clock, achieved, verdict, target = match.groups()
                if clock in run.fmax:
                    refuse("clock reported twice")
                run.fmax[clock] = (float(achieved), float(target), verdict, level)
                continue
            match = CROSS_FMAX.match(line) or refuse("frequency line not understood")
            level, launch, capture, achieved, verdict, target = match.groups()
            run.cross.append((launch, capture, float(achieved), float(target), verdict, level))
            continue
        if "Hold/min" in line:
            match = HOLD_COUNT.match(line)
            if match:
                if run.hold is not None:
                    refuse("hold count given twice")
                run.hold = int(match.group(1))
                continue
            match = HOLD_PATH.match(line) or refuse("hold line not understood")
            if run.hold is None:
                refuse("hold violation without a count")
            level, clock, launch, capture = match.groups()
            run.hold_paths.append((clock or f"{launch} -> {capture}", level))
            continue
        if "Clock to clock" in line:
            match = CLOCK_TO_CLOCK.match(line) or refuse("clock to clock line not understood")
            launch, capture = (" ".join(group.split()) for group in match.group(1, 2))
            run.derived.append(f"{launch} -> {capture} ({match.group(3)} ns)")
            continue
        if "Fmax" in line:
            no_fmax = bool(NO_FMAX.match(line)) or refuse("Fmax line not understood")
            continue
        if SUMMARY.match(line):
            continue
        if line == FINISHED:
            finished = True
            continue
        if line.startswith("ERROR:"):
            errors.append(line)
    return errors, finished and (bool(run.fmax) or no_fmax)


def check_route(run):
    status = run.info["route_status"]
    log = os.path.join(run.folder, "route.log")
    if run.info["place_status"] != "0":
        run.failures.append(f"placement failed with exit code {run.info['place_status']}")
        if status != "skipped":
            raise ReportError(f"{run.folder}: route ran after a failed placement")
        return
    if status == "skipped":
        raise ReportError(f"{run.folder}: placement passed but no route ran")
    errors, summary = read_log(run, log)
    if run.routed and run.info.get("crossing_repair", "").startswith("rerouted"):
        # The timing of record is that of the repaired routing, timed again in repair.log.
        run.fmax, run.cross, run.hold, run.hold_paths, run.derived = {}, [], None, [], []
        errors, summary = read_log(run, os.path.join(run.folder, "repair.log"))
        if not run.routed:
            raise ReportError(f"{run.folder}/repair.log: the repaired design was not timed")
    if not run.routed:
        if not run.passes:
            raise ReportError(f"{log}: no router pass and no completed route")
        if status == "124":
            run.failures.append(f"not routed, stopped after {run.info['route_limit']} s")
        elif status == "diverged":
            note = os.path.join(run.folder, "route.log.diverged")
            if not os.path.isfile(note):
                raise ReportError(f"{note}: missing, so the divergence is not recorded")
            verdict = open(note).read().strip()
            if not DIVERGED.match(verdict):
                raise ReportError(f"{note}: not understood: {verdict!r}")
            run.failures.append(f"not routed, stopped: {verdict}")
        elif errors:
            run.failures.append(f"not routed: {errors[-1]}")
        else:
            raise ReportError(f"{log}: the route stopped with exit code {status} and no error")
        return
    if not summary:
        raise ReportError(f"{log}: no final timing summary")
    if run.hold is None:
        # nextpnr prints the hold count only when it is above zero
        run.hold = 0
    if len(run.hold_paths) != min(run.hold, 10):
        raise ReportError(f"{log}: {run.hold} hold violations counted but {len(run.hold_paths)} listed")
    unknown = [line for line in errors if "Max frequency" not in line and "Hold/min" not in line]
    if unknown:
        raise ReportError(f"{log}: error not understood: {unknown[0]!r}")
    if run.info["mode"] == "release":
        allowed = [clock for clock, figures in run.fmax.items() if figures[2] == "FAIL" and figures[3] == "Warning"]
        allowed += [path for path, level in run.hold_paths if level == "Warning"]
        if allowed:
            raise ReportError(f"{log}: a release run that let timing fail ({allowed[0]})")
    if status not in ("0", "1"):
        raise ReportError(f"{log}: routed but nextpnr ended with exit code {status}")
    if status == "1" and not any(figures[2] == "FAIL" for figures in run.fmax.values()) \
            and not run.hold and not any(path[4] == "FAIL" for path in run.cross):
        raise ReportError(f"{log}: nextpnr failed without a timing failure in its log")


# TIMING REPORT
def check_timing(run, clocks):
    path = os.path.join(run.folder, "report.json")
    if not os.path.isfile(path):
        raise ReportError(f"{path}: missing")
    try:
        report = json.load(open(path))
        fmax = report["fmax"]
        critical = report["critical_paths"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ReportError(f"{path}: no fmax or critical path section ({error})")
    if not isinstance(fmax, dict) or not isinstance(critical, list):
        raise ReportError(f"{path}: fmax or critical path section not understood")

    for clock in sorted(set(fmax) | set(run.fmax)):
        if clock not in clocks:
            raise ReportError(f"{run.folder}: unknown clock {clock!r}")
    for clock, (label, target) in clocks.items():
        if clock not in fmax:
            raise ReportError(f"{path}: no fmax entry for {label} ({clock})")
        if clock not in run.fmax:
            raise ReportError(f"{run.folder}/route.log: no Max frequency line for {label} ({clock})")
        try:
            achieved = float(fmax[clock]["achieved"])
            constraint = float(fmax[clock]["constraint"])
        except (KeyError, TypeError, ValueError):
            raise ReportError(f"{path}: fmax entry for {clock} not understood")
        logged, logged_target, verdict, _ = run.fmax[clock]
        if abs(achieved - logged) > 0.01 or abs(constraint - logged_target) > 0.01:
            raise ReportError(f"{run.folder}: {clock} is {achieved:.2f} at {constraint:.2f} MHz in "
                              f"report.json but {logged:.2f} at {logged_target:.2f} MHz in route.log")
        if abs(constraint - target) > TARGET_TOLERANCE:
            raise ReportError(f"{run.folder}: {label} was timed at {constraint:.2f} MHz, not {target:g} MHz")
        if (verdict == "PASS") != (achieved >= constraint):
            raise ReportError(f"{run.folder}: {label} reported {verdict} at {achieved:.2f} MHz")
        if verdict == "FAIL":
            run.failures.append(f"{label} at {achieved:.2f} MHz, target {target:g} MHz")

    for entry in critical:
        try:
            launch, capture = entry["from"], entry["to"]
            delay = sum(float(segment["delay"]) for segment in entry["path"])
        except (KeyError, TypeError, ValueError):
            raise ReportError(f"{path}: critical path entry not understood")
        edges = re.match(r"^(posedge|negedge) (\S+)$", launch), re.match(r"^(posedge|negedge) (\S+)$", capture)
        if not all(edges) or edges[0].group(2) != edges[1].group(2):
            continue
        clock = edges[0].group(2)
        if clock not in clocks:
            raise ReportError(f"{path}: critical path of unknown clock {clock!r}")
        period = 1000.0 / float(fmax[clock]["constraint"])
        budget = period if edges[0].group(1) == edges[1].group(1) else period / 2
        run.slack[clock] = min(run.slack.get(clock, budget - delay), budget - delay)
    missing = [clocks[clock][0] for clock in clocks if clock not in run.slack]
    if missing:
        raise ReportError(f"{path}: no critical path for {', '.join(missing)}")

    for launch, capture, achieved, target, verdict, _ in run.cross:
        if verdict == "FAIL":
            run.failures.append(f"{launch} -> {capture} at {achieved:.2f} MHz, target {target:g} MHz")
    if run.hold:
        run.failures.append(f"{run.hold} hold violations, first {run.hold_paths[0][0]}")
    if run.derived:
        # nextpnr 0.11.1 applies the clock-to-clock delay of a clock derived through logic with
        # the sign reversed, so neither setup nor hold of such a pair can be taken from it.
        run.failures.append(f"clock derived through logic: {run.derived[0]}")


def check_run(folder, clocks):
    run = Run(folder)
    run.clocks = clocks
    try:
        # An out-of-context run keeps its own targets in its folder.
        path = os.path.join(folder, "clocks")
        if os.path.isfile(path):
            try:
                run.clocks = parse_clocks(open(path).read())
            except ValueError as error:
                raise ReportError(f"{path}: {error}")
            if not run.clocks:
                raise ReportError(f"{path}: no clock")
        read_info(run)
        check_route(run)
        if run.routed:
            check_timing(run, run.clocks)
            bitstream = run.info["bitstream"]
            if bitstream == "failed":
                run.failures.append("ecppack failed")
            elif bitstream != "none" and not os.path.isfile(bitstream):
                raise ReportError(f"{folder}: bitstream {bitstream} missing")
    except ReportError as error:
        run.error = str(error)
        return run
    if run.info["mode"] == "explore":
        run.notes.append("exploration run, not a release result")
    if run.info.get("placement") == "reused":
        run.notes.append("routed again on the placement of an earlier run")
    repair = run.info.get("crossing_repair", "")
    if repair.startswith("failed"):
        run.failures.append(f"crossing repair {repair}")
    elif repair.startswith("rerouted"):
        run.notes.append(f"crossing repair {repair} after router2, timed again in repair.log")
    return run


# TABLES
def table(runs):
    def cell(run, text):
        return "report error" if run.error else text

    lines = ["| Run | Mode | Routed | Router passes | Overused wires | Worst setup slack (ns) | "
             "Hold violations | Place, route (s) | Bitstream | Result |",
             "|---|---|---|---|---|---|---|---|---|---|"]
    for run in runs:
        routed = "yes" if run.routed else "no"
        last = run.passes[-1][1] if run.passes else None
        overuse = "" if run.routed or last is None else f"{last:,} at pass {run.passes[-1][0]}"
        slack = f"{min(run.slack.values()):.2f}" if run.slack else ""
        hold = "" if run.hold is None else str(run.hold)
        times = f"{run.info.get('place_seconds', '?')}, {run.info.get('route_seconds', '?')}"
        bitstream = run.info.get("bitstream", "?")
        bitstream = "yes" if os.path.isfile(bitstream) else bitstream
        result = "error" if run.error else ("met" if run.passed else "missed")
        lines.append(f"| {run.name} | {run.info.get('mode', '?')} | {cell(run, routed)} | "
                     f"{len(run.passes)} | {cell(run, overuse)} | {cell(run, slack)} | {cell(run, hold)} | "
                     f"{times} | {bitstream} | {result} |")
    lines += ["", "| Clock | Target (MHz) | " + " | ".join(run.name for run in runs) + " |",
              "|---|---|" + "---|" * len(runs)]
    rows = {}
    for run in runs:
        for clock, (label, target) in run.clocks.items():
            rows.setdefault((clock, target), label)
    for (clock, target), label in rows.items():
        row = []
        for run in runs:
            if run.error or run.clocks.get(clock, (None, None))[1] != target or clock not in run.fmax \
                    or clock not in run.slack:
                row.append("")
                continue
            achieved = run.fmax[clock][0]
            verdict = "met" if achieved >= target - TARGET_TOLERANCE and run.fmax[clock][2] == "PASS" else "MISSED"
            row.append(f"{achieved:.1f} ({run.slack[clock]:+.2f} ns) {verdict}")
        lines.append(f"| {label} | {target:g} | " + " | ".join(row) + " |")
    lines.append("")
    for run in runs:
        for text in ([run.error] if run.error else run.failures) + run.notes:
            lines.append(f"* {run.name}: {text}")
    lines.append("")
    for run in runs:
        if run.info:
            settings = f"{run.info.get('place_options')}, {run.info.get('route_options')}"
            floorplan = run.info.get("floorplan") or "no floorplan"
            if run.info.get("synchronisers"):
                floorplan += f" and {run.info['synchronisers']}"
            lines.append(f"* {run.name}: netlist {run.info.get('netlist_sha256')}, {floorplan}, {settings}")
    return "\n".join(lines) + "\n"


def parse_clocks(text):
    clocks = {}
    for item in text.split():
        name, equals, target = item.partition("=")
        try:
            if not equals or not name or name in clocks:
                raise ValueError
            clocks[name] = (name, float(target))
        except ValueError:
            raise ValueError(f"clock {item!r} is not NAME=MHZ or is given twice")
    return clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--clocks", help="expected clocks as NET=MHZ, space separated")
    parser.add_argument("--release", action="store_true")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        clocks = parse_clocks(args.clocks) if args.clocks else CLOCKS
    except ValueError as error:
        sys.exit(f"report_pnr: {error}")

    runs = [check_run(folder, clocks) for folder in args.runs]
    text = table(runs)
    print(text, end="")
    if args.out:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out, "w") as f:
            f.write(text)

    broken = [run for run in runs if run.error]
    if broken:
        sys.exit(f"report_pnr: {len(broken)} report(s) could not be read")
    if args.release:
        if len(runs) < 4:
            sys.exit("report_pnr: a release needs the committed seed and three others")
        explore = [run.name for run in runs if run.info["mode"] != "release"]
        if explore:
            sys.exit(f"report_pnr: exploration runs in a release: {', '.join(explore)}")
        if len({run.info["netlist_sha256"] for run in runs}) != 1:
            sys.exit("report_pnr: the release runs placed different netlists")
        if not runs[0].passed:
            sys.exit(f"report_pnr: the committed seed ({runs[0].name}) does not meet every clock and hold")
        if not any(run.passed for run in runs[1:]):
            sys.exit("report_pnr: no other seed meets every clock and hold")
        print("report_pnr: release met on the committed seed and on at least one other")
        return
    failed = [run.name for run in runs if not run.passed]
    if failed:
        sys.exit(f"report_pnr: timing not met in {', '.join(failed)}")
    print("report_pnr: every clock and hold met")


if __name__ == "__main__":
    main()
