#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

SETTLE_FRACTION = 0.25     # of the receiving period, first to second synchroniser flop
CONSTANT_NETS = {"$PACKER_GND_NET", "$PACKER_VCC_NET"}
MANGLED = re.compile(r"_TRELLIS_|_LUT4_|_CCU2C_|_DPRAM|_MULT18|\$")
METHODS = [
    ("two-flop bus", "bus"), ("two-flop", "two_flop"), ("Gray", "gray"),
    ("reset synchroniser", "reset"), ("handshake fields", "fields"), ("RAM read", "ram_read"),
    ("FIFO memory", "memory"), ("quasi-static", "quasi"), ("sequenced", "sequenced"),
    ("pin sampled", "pin_sampled"), ("clock sampled", "clock_sampled"), ("fixed phase", "fixed_phase"),
]
SYNCHRONISERS = {"two_flop", "bus", "gray", "reset"}
SKEWED = {"bus", "gray", "fields"}
OWN_BOUND = {"pin_sampled", "clock_sampled", "fixed_phase"}


class CheckError(Exception):
    pass


# DOCUMENT TABLES
def read_tables(path):
    if not path.is_file():
        raise CheckError(f"{path}: file missing")
    lines = path.read_text().splitlines()
    tables = {}
    index = 0
    while index < len(lines):
        match = re.match(r"^\.\. list-table::\s*(.*?)\s*$", lines[index])
        index += 1
        if not match:
            continue
        while index < len(lines) and re.match(r"^\s+:[\w-]+:", lines[index]):
            index += 1
        rows = []
        while index < len(lines) and (not lines[index].strip() or lines[index][0] == " "):
            text = lines[index].strip()
            index += 1
            if not text:
                continue
            if text.startswith("* - "):
                rows.append([text[4:]])
            elif text.startswith("- ") and rows:
                rows[-1].append(text[2:])
            elif rows:
                rows[-1][-1] += " " + text
            else:
                raise CheckError(f"{path}: unparsed line in table {match.group(1)!r}: {text}")
        tables[match.group(1)] = rows
    return tables


def table(tables, title, columns, path):
    if title not in tables:
        raise CheckError(f"{path}: table {title!r} missing")
    header, *rows = tables[title]
    header = [clean(cell) for cell in header]
    missing = [column for column in columns if column not in header]
    if missing:
        raise CheckError(f"{path}: table {title!r} lacks columns {missing}")
    result = []
    for row in rows:
        if len(row) != len(header):
            raise CheckError(f"{path}: table {title!r} row {row[0]!r} has {len(row)} cells, not {len(header)}")
        result.append({column: clean(cell) for column, cell in zip(header, row)})
    return result


def clean(text):
    return text.replace("``", "").strip()


def names(text):
    return [part.strip() for part in text.split(",") if part.strip()]


def pattern(text):
    # [*] stands for an instance index and keys the skew groups, * for any text
    parts = [".*".join(re.escape(piece) for piece in part.split("*")) for part in text.split("[*]")]
    return re.compile(r"\[(\d+)\]".join(parts))


def read_list(path):
    tables = read_tables(path)
    domains = {}
    for row in table(tables, "Clock domains", ["Name", "Frequency", "Clock net"], path):
        match = re.match(r"^([\d.]+) MHz$", row["Frequency"])
        if not match:
            raise CheckError(f"{path}: frequency {row['Frequency']!r} of {row['Name']} unparsed")
        domains[row["Name"]] = {"period": 1000.0 / float(match.group(1)), "nets": names(row["Clock net"])}

    pins = {}
    for row in table(tables, "Input pins", ["Pin", "Launched by"], path):
        if row["Launched by"] != "asynchronous" and row["Launched by"] not in domains:
            raise CheckError(f"{path}: pin row {row['Pin']} names unknown domain {row['Launched by']}")
        for pin in names(row["Pin"]):
            pins[pin] = row["Launched by"]

    crossings = []
    columns = ["Crossing", "From", "To", "Launch", "Capture", "Synchroniser", "Bound"]
    for row in table(tables, "Clock crossings", columns, path):
        method = next((key for prefix, key in METHODS if row["Synchroniser"].startswith(prefix)), None)
        if method is None:
            raise CheckError(f"{path}: crossing {row['Crossing']}: synchroniser {row['Synchroniser']!r} unknown")
        for side in ("From", "To"):
            for domain in names(row[side]):
                if domain != "asynchronous" and domain not in domains:
                    raise CheckError(f"{path}: crossing {row['Crossing']} names unknown domain {domain}")
        qualifier = None
        if method == "fixed_phase":
            qualifier = fixed_phase_bound(row["Crossing"], row["Bound"], path)
        if method == "fields":
            match = re.search(r"under (\S+)$", row["Synchroniser"])
            qualifier = match.group(1) if match else None
        crossings.append({
            "name": row["Crossing"], "from": set(names(row["From"])), "to": set(names(row["To"])),
            "launch": [pattern(text) for text in names(row["Launch"])],
            "capture": [pattern(text) for text in names(row["Capture"])],
            "method": method, "qualifier": qualifier, "bound": row["Bound"], "paths": [], "memories": [],
        })
    known = {crossing["name"] for crossing in crossings}
    if len(known) != len(crossings):
        raise CheckError(f"{path}: crossing names repeat")
    for crossing in crossings:
        if crossing["method"] == "fields" and crossing["qualifier"] not in known:
            raise CheckError(f"{path}: crossing {crossing['name']}: handshake qualifier missing or unknown")
    return domains, pins, crossings


def fixed_phase_bound(name, text, path):
    limit = re.search(r"below ([\d.]+) ns", text)
    window = re.search(r"window ([\d.]+) ns", text)
    if not limit or not window:
        raise CheckError(f"{path}: crossing {name}: fixed phase bound {text!r} lacks 'below X ns' or 'window W ns'")
    limit, window = float(limit.group(1)), float(window.group(1))
    if limit > window:
        raise CheckError(f"{path}: crossing {name}: routed bound {limit} ns exceeds the {window} ns window")
    return limit, window


# NETLIST
class Netlist:
    def __init__(self, path, domains, pins):
        if not path.is_file():
            raise CheckError(f"{path}: file missing")
        module = json.loads(path.read_text())["modules"]["top"]
        self.cells = module["cells"]
        self.net_name = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.net_name[bit] = name
        self.driver = {}
        self.sinks = defaultdict(list)
        for cell_name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if cell["port_directions"][port] == "output":
                        self.driver[bit] = (cell_name, port)
                    else:
                        self.sinks[bit].append((cell_name, port))
        self.clock_nets = {net: domain for domain, entry in domains.items() for net in entry["nets"]}
        self.pins = pins
        self.launch = {}                  # bit -> (domain, launching cell, kind)
        self.arcs = defaultdict(list)     # output bit -> input bits
        self.captures = []                # (cell, port, bit, domain)
        self.memories = []                # (cell, write domain, read domain)
        for cell_name, cell in self.cells.items():
            self.classify(cell_name, cell)
        self.memo = {}

    def bit(self, cell, port):
        bits = cell["connections"].get(port) or [None]
        return bits[0] if isinstance(bits[0], int) else None

    def constant(self, bit):
        return bit is None or self.net_name.get(bit) in CONSTANT_NETS

    def clock_domain(self, bit):
        for _ in range(16):
            name = self.net_name.get(bit, "")
            base = re.sub(r"\$TRELLIS_IO_IN$|\$eclk\d+_\d+$", "", re.sub(r"^\$glbnet\$", "", name))
            if base in self.clock_nets:
                return self.clock_nets[base]
            cell_name, _ = self.driver.get(bit, (None, None))
            if cell_name is None:
                break
            cell = self.cells[cell_name]
            if cell["type"] == "TRELLIS_IO":
                pin = self.pin_name(cell_name)
                if pin in self.clock_nets:
                    return self.clock_nets[pin]
                break
            source = {"DCCA": "CLKI", "ECLKBRIDGECS": "CLK0", "TRELLIS_ECLKBUF": "ECLKI",
                      "ECLKSYNCB": "ECLKI"}.get(cell["type"])
            if source is None:
                break
            bit = self.bit(cell, source)
        raise CheckError(f"clock net {self.net_name.get(bit, bit)} cannot be attributed to a listed domain")

    def pin_name(self, cell_name):
        # an instantiated pad buffer is named by its instance, so the pad net names the pin
        pad = self.bit(self.cells[cell_name], "B")
        return self.net_name.get(pad) or cell_name.split("$")[0]

    def pll(self, cell_name):
        # PLL behind the clock of a register, or None
        bit = self.bit(self.cells[cell_name], "CLK")
        for _ in range(16):
            cell_name, port = self.driver.get(bit, (None, None))
            if cell_name is None:
                return None
            cell = self.cells[cell_name]
            if cell["type"] == "EHXPLLL":
                return cell_name
            source = {"DCCA": "CLKI", "ECLKBRIDGECS": "CLK0", "TRELLIS_ECLKBUF": "ECLKI",
                      "ECLKSYNCB": "ECLKI", "CLKDIVF": "CLKI"}.get(cell["type"])
            if source is None:
                return None
            bit = self.bit(cell, source)
        return None

    def classify(self, name, cell):
        kind = cell["type"]
        parameters = cell["parameters"]
        directions = cell["port_directions"]
        inputs = [self.bit(cell, port) for port in directions if directions[port] == "input"]
        inputs = [bit for bit in inputs if bit is not None]
        outputs = [self.bit(cell, port) for port in directions if directions[port] == "output"]
        outputs = [bit for bit in outputs if bit is not None]

        if kind == "TRELLIS_FF":
            domain = self.clock_domain(self.bit(cell, "CLK"))
            self.launch[self.bit(cell, "Q")] = (domain, name, "register")
            for port in ("DI", "M", "CE", "LSR"):
                if self.bit(cell, port) is not None:
                    self.captures.append((name, port, self.bit(cell, port), domain))
        elif kind == "TRELLIS_COMB":
            mode = parameters.get("MODE", "LOGIC")
            reads = [self.bit(cell, port) for port in ("A", "B", "C", "D", "FCI")]
            reads = [bit for bit in reads if bit is not None]
            if mode == "DPRAM":
                domain = self.clock_domain(self.bit(cell, "WCK"))
                self.launch[self.bit(cell, "F")] = (domain, name, "ram")
                self.arcs[self.bit(cell, "F")] = reads
                for port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
                    if self.bit(cell, port) is not None:
                        self.captures.append((name, port, self.bit(cell, port), domain))
            elif mode in ("LOGIC", "CCU2"):
                for port in ("F", "FCO"):
                    if self.bit(cell, port) is not None:
                        self.arcs[self.bit(cell, port)] = reads
                # OFX is the PFUMX or L6MUX21 of the slice, selected by M from the F of the pair
                # (F1) or from the OFX of two slices (FXA, FXB).
                if self.bit(cell, "OFX") is not None:
                    wide = [self.bit(cell, port) for port in ("M", "F1", "FXA", "FXB")]
                    self.arcs[self.bit(cell, "OFX")] = reads + [bit for bit in wide if bit is not None]
            elif mode != "RAMW_BLOCK":
                raise CheckError(f"cell {name}: TRELLIS_COMB mode {mode} not modelled")
        elif kind == "TRELLIS_RAMW":
            for bit in outputs:
                self.arcs[bit] = inputs
        elif kind == "MULT18X18D":
            clocks = [self.constant(self.bit(cell, f"CLK{index}")) for index in range(4)]
            registers = [str(parameters.get(f"REG_{stage}_CLK", "NONE")).strip()
                         for stage in ("INPUTA", "INPUTB", "PIPELINE", "OUTPUT")]
            if all(clocks):
                for bit in outputs:
                    self.arcs[bit] = inputs
            elif clocks[1:] == [True] * 3 and registers in (["CLK0", "CLK0", "NONE", "CLK0"],
                                                            ["CLK0", "CLK0", "CLK0", "CLK0"]):
                # registered at the inputs and the output, so every pin is a register of CLK0
                domain = self.clock_domain(self.bit(cell, "CLK0"))
                for port, direction in directions.items():
                    bit = self.bit(cell, port)
                    if bit is None or port == "CLK0":
                        continue
                    if direction == "output":
                        self.launch[bit] = (domain, name, "register")
                    elif not self.constant(bit):
                        self.captures.append((name, port, bit, domain))
            else:
                raise CheckError(f"cell {name}: multiplier registers {registers} not modelled")
        elif kind == "DP16KD":
            self.classify_block_ram(name, cell)
        elif kind in ("IOLOGIC", "SIOLOGIC"):
            domain = self.clock_domain(self.bit(cell, "CLK"))
            for port, direction in directions.items():
                bit = self.bit(cell, port)
                if bit is None or port in ("CLK", "ECLK", "IOLDO", "IOLTO"):
                    continue
                if direction == "output":
                    self.launch[bit] = (domain, name, "register")
                elif not self.constant(bit):
                    self.captures.append((name, port, bit, domain))
        elif kind == "TRELLIS_IO":
            bit = self.bit(cell, "O")
            if bit is not None:
                pin = self.pin_name(name)
                base = re.sub(r"\[\d+\]$", "", pin)
                if pin in self.clock_nets:
                    return
                if base not in self.pins and pin not in self.pins:
                    raise CheckError(f"input pin {pin} is not in the input pin table")
                self.launch[bit] = (self.pins.get(pin, self.pins.get(base)), pin, "pin")
        elif kind == "EHXPLLL":
            if self.bit(cell, "LOCK") is not None:
                self.launch[self.bit(cell, "LOCK")] = ("asynchronous", name, "lock")
        elif kind == "ECLKSYNCB":
            self.captures.append((name, "STOP", self.bit(cell, "STOP"), self.clock_domain(self.bit(cell, "ECLKI"))))
        elif kind == "CLKDIVF":
            for port in ("RST", "ALIGNWD"):
                if not self.constant(self.bit(cell, port)):
                    self.captures.append((name, port, self.bit(cell, port), self.clock_domain(self.bit(cell, "CLKI"))))
        elif kind in ("ECLKBRIDGECS", "DCCA"):
            port = "SEL" if kind == "ECLKBRIDGECS" else "CE"
            if not self.constant(self.bit(cell, port)):
                raise CheckError(f"cell {name}: dynamic {port} not modelled")
        elif kind != "TRELLIS_ECLKBUF":
            raise CheckError(f"cell {name}: type {kind} not modelled")

    def classify_block_ram(self, name, cell):
        # A 36-bit DP16KD is the pseudo dual-port form: port A writes, port B reads.
        clocks = {side: self.bit(cell, f"CLK{side}") for side in "AB"}
        domains = {side: self.clock_domain(bit) for side, bit in clocks.items() if bit is not None}
        wide = int(cell["parameters"].get("DATA_WIDTH_A", "0"), 2) == 36
        for port, direction in cell["port_directions"].items():
            bit = self.bit(cell, port)
            match = re.match(r"^(DI|AD|DO|CE|OCE|WE|CS|RST|CLK)([AB])\d*$", port)
            if bit is None or not match:
                if bit is not None:
                    raise CheckError(f"cell {name}: port {port} not modelled")
                continue
            group, side = match.groups()
            if wide and group in ("DI", "DO"):
                side = "A" if group == "DI" else "B"
            if group == "CLK":
                continue
            if side not in domains:
                raise CheckError(f"cell {name}: port {port} used without CLK{side}")
            if direction == "output":
                self.launch[bit] = (domains[side], name, "ram")
            elif not self.constant(bit):
                self.captures.append((name, port, bit, domains[side]))
        writes = [side for side in "AB" if not self.constant(self.bit(cell, f"WE{side}"))] or (["A"] if wide else [])
        if len(domains) == 2 and domains["A"] != domains["B"]:
            write = writes[0] if writes else "A"
            read = "B" if write == "A" else "A"
            self.memories.append((name, domains[write], domains[read]))

    def sources(self, bit):
        # set of (domain, kind) that reach a net through combinational cells
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            inputs = self.arcs.get(current, [])
            if not expanded:
                stack.append((current, True))
                stack.extend((item, False) for item in inputs if item not in self.memo)
                continue
            found = set()
            if current in self.launch:
                found.add(self.launch[current][0])
            elif current not in self.arcs:
                found |= self.undriven(current)
            for item in inputs:
                found |= self.memo.get(item, frozenset())
            self.memo[current] = frozenset(found)
        return self.memo[bit]

    def undriven(self, bit):
        name = self.net_name.get(bit, str(bit))
        if name in CONSTANT_NETS:
            return set()
        if bit not in self.driver:
            raise CheckError(f"net {name} has no driver")
        cell_name, port = self.driver[bit]
        cell = self.cells[cell_name]
        if cell["type"] in ("DCCA", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF", "ECLKBRIDGECS", "TRELLIS_IO"):
            domain = self.clock_domain(bit)
            self.launch[bit] = (domain, name, "clock")
            return {domain}
        raise CheckError(f"net {name} driven by {cell_name}.{port} cannot be attributed")

    def launches(self, bit, domain):
        found, seen, stack = [], set(), [(bit, 0)]
        while stack:
            current, depth = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.launch and self.launch[current][0] == domain:
                found.append((self.launch[current][1], self.launch[current][2], depth))
            for item in self.arcs.get(current, []):
                if domain in self.sources(item):
                    stack.append((item, depth + 1))
        return found

    def register(self, cell_name):
        cell = self.cells.get(cell_name)
        if cell is None:
            return cell_name
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            net = self.net_name.get(self.bit(cell, "Q"), "")
            if net and not MANGLED.search(net):
                return strip_index(net)
            match = re.match(r"^(.*)_TRELLIS_FF_Q(_\d+)?$", cell_name)
            if match and not MANGLED.search(match.group(1)):
                return strip_index(match.group(1))
            return source_line(cell, cell_name)
        if kind == "TRELLIS_COMB":
            return re.sub(r"(\.\d+)*\$DPRAM_COMB\d+$", "", cell_name)
        if kind == "DP16KD":
            return re.sub(r"(\.\d+)+$", "", cell_name)
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return strip_index(cell_name.split("$")[0])
        return cell_name

    def location(self, cell_name):
        match = re.match(r"^X(\d+)/Y(\d+)/", self.cells[cell_name]["attributes"].get("NEXTPNR_BEL", ""))
        if not match:
            raise CheckError(f"cell {cell_name} is not placed")
        return int(match.group(1)), int(match.group(2))


def strip_index(name):
    return re.sub(r"(\[\d+\])+$", "", name)


def source_line(cell, cell_name):
    for item in cell["attributes"].get("src", "").split("|"):
        match = re.match(r"^(?:.*/)?([\w.]+\.s?v):(\d+)", item)
        if match and "share/yosys" not in item:
            return f"{match.group(1)}:{match.group(2)}"
    return cell_name


# ROUTED DELAYS
def read_report(path):
    if not path.is_file():
        raise CheckError(f"{path}: file missing")
    report = json.loads(path.read_text())
    if "detailed_net_timings" not in report:
        raise CheckError(f"{path}: no detailed_net_timings section (route with --detailed-timing-report)")
    arrival = defaultdict(list)
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            delay = endpoint["delay"]
            low, high = (delay, delay) if isinstance(delay, (int, float)) else (min(delay), max(delay))
            arrival[(endpoint["cell"], endpoint["port"])].append((low, high))
    return arrival


def read_clock_arcs(path):
    if not path.is_file():
        raise CheckError(f"{path}: file missing")
    arcs = {}
    for users in json.loads(path.read_text()).values():
        for cell, port, delay in users:
            arcs[(cell, port)] = delay
    return arcs


# CROSSING PATHS
def find_paths(netlist, crossings, errors):
    # every path between two domains, matched to exactly one row, delays left open
    for cell, port, bit, capture_domain in netlist.captures:
        for launch_domain in sorted(netlist.sources(bit)):
            if launch_domain == capture_domain:
                continue
            capture_name = netlist.register(cell)
            for launch_cell, kind, depth in netlist.launches(bit, launch_domain):
                launch_name = netlist.register(launch_cell)
                matches = []
                for crossing in crossings:
                    if launch_domain not in crossing["from"] or capture_domain not in crossing["to"]:
                        continue
                    keys = [match.groups() for match in (p.fullmatch(launch_name) for p in crossing["launch"]) if match]
                    if not keys:
                        continue
                    if not any(p.fullmatch(capture_name) for p in crossing["capture"]):
                        continue
                    matches.append((crossing, keys[0]))
                text = f"{launch_domain} -> {capture_domain}: {launch_name} ({launch_cell}) -> {capture_name} ({cell}.{port})"
                if not matches:
                    errors.append(f"unlisted crossing {text}")
                    continue
                if len(matches) > 1:
                    errors.append(f"crossing {text} matches {[m[0]['name'] for m in matches]}")
                    continue
                crossing, key = matches[0]
                crossing["paths"].append({
                    "launch_domain": launch_domain, "capture_domain": capture_domain, "launch": launch_name,
                    "launch_cell": launch_cell, "kind": kind, "capture": capture_name, "cell": cell, "port": port,
                    "direct": depth == 0, "low": None, "high": None, "key": key})


def match_memories(netlist, crossings, errors):
    for cell, write_domain, read_domain in netlist.memories:
        name = netlist.register(cell)
        listed = [c for c in crossings if c["method"] == "memory" and write_domain in c["from"]
                  and read_domain in c["to"] and any(p.fullmatch(name) for p in c["launch"])]
        if len(listed) != 1:
            errors.append(f"unlisted memory crossing {write_domain} -> {read_domain}: {name} ({cell})")
        else:
            listed[0]["memories"].append(cell)


# FOREIGN CLEARS USED AS DATA
# A flop that another clock's reset clears asynchronously changes at any point of its own
# clock's period. Two flops that take its output on one edge can then see different values, so
# it may feed one register only, and the decisions hang behind that register.
def foreign_clear_uses(netlist, errors):
    readers = defaultdict(list)
    for output, inputs in netlist.arcs.items():
        for bit in inputs:
            readers[bit].append(output)
    takers = defaultdict(list)
    for cell_name, port, bit, _ in netlist.captures:
        takers[bit].append((cell_name, port))

    clearing = {}

    def clears(bit, domains):
        key = (bit, tuple(domains))
        if key not in clearing:
            clearing[key] = {launch for domain in domains for launch, _, _ in netlist.launches(bit, domain)}
        return clearing[key]

    def asynchronous_clear(cell):
        return cell["type"] in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC") and cell["parameters"].get("SRMODE") == "ASYNC" \
            and not netlist.constant(netlist.bit(cell, "LSR"))

    checked, most = 0, 0
    for cell_name, cell in sorted(netlist.cells.items()):
        if cell["type"] != "TRELLIS_FF" or not asynchronous_clear(cell):
            continue
        clear = netlist.bit(cell, "LSR")
        domain = netlist.clock_domain(netlist.bit(cell, "CLK"))
        foreign = sorted(source for source in netlist.sources(clear) if source != domain)
        if not foreign:
            continue
        checked += 1
        resets = clears(clear, foreign)

        # through logic to the next register or RAM write port
        users, seen, stack = set(), set(), [netlist.bit(cell, "Q")]
        while stack:
            bit = stack.pop()
            if bit is None or bit in seen:
                continue
            seen.add(bit)
            stack.extend(readers.get(bit, []))
            for user, port in takers.get(bit, []):
                other = netlist.cells[user]
                if port == "LSR" and asynchronous_clear(other):
                    continue
                # the same reset clears it too and overrides what it took
                if asynchronous_clear(other) and resets <= clears(netlist.bit(other, "LSR"), foreign):
                    continue
                users.add(user)
        most = max(most, len(users))
        if len(users) > 1:
            shown = ", ".join(sorted({netlist.register(user) for user in users}))
            errors.append(f"{second_stage(netlist, cell_name)} ({cell_name}) on {domain} is cleared asynchronously "
                          f"from {'/'.join(foreign)} and is data to {len(users)} registers ({shown}), not one")
    return f"{'foreign clears':28} {'':13} {checked} flops cleared from another clock, at most {most} registers each"


def second_stage(netlist, cell_name):
    # Synthesis drops the name of a second stage that shares its always_ff block with the
    # first, so such a flop is named by its block and the named flop that feeds it.
    name = netlist.register(cell_name)
    if not re.search(r"\.s?v:\d+$", name):
        return name
    cell = netlist.cells[cell_name]
    for port in ("M", "DI"):
        driver = netlist.driver.get(netlist.bit(cell, port), (None, None))[0]
        if driver and netlist.cells[driver]["type"] == "TRELLIS_FF":
            before = netlist.register(driver)
            if not re.search(r"\.s?v:\d+$", before):
                return f"{name} after {before}"
    return name


# STRUCTURE BEFORE PLACEMENT
# The list and the synchroniser structure rules on a packed netlist (nextpnr --pack-only
# --write), without routed delays.
def check_structure(netlist_path, list_path):
    domains, pins, crossings = read_list(list_path)
    netlist = Netlist(netlist_path, domains, pins)
    errors, lines = [], []
    find_paths(netlist, crossings, errors)
    match_memories(netlist, crossings, errors)
    for crossing in crossings:
        name, method = crossing["name"], crossing["method"]
        found = crossing["memories"] if method == "memory" else crossing["paths"]
        if not found:
            errors.append(f"{name}: listed crossing not found in the netlist")
            continue
        if method not in SYNCHRONISERS:
            continue
        pairs = synchroniser_pairs(crossing, netlist, errors)
        if not pairs:
            errors.append(f"{name}: no synchroniser pair found in {netlist_path.name}")
            continue
        most = max(len({sink for sink, _ in seconds}) for seconds in pairs.values())
        lines.append(f"{name:28} {method:13} {len(pairs)} first flops, at most {most} second flops each")
    lines.append(foreign_clear_uses(netlist, errors))
    return lines, errors


# CHECK
def check(run, list_path, arcs_path, violations=None):
    domains, pins, crossings = read_list(list_path)
    netlist = Netlist(run / "routed.json", domains, pins)
    arrival = read_report(run / "report.json")
    clock_arcs = None
    errors = []
    by_name = {crossing["name"]: crossing for crossing in crossings}

    def period(domain):
        return domains[domain]["period"]

    def faster(launch, capture):
        periods = [period(domain) for domain in (launch, capture) if domain != "asynchronous"]
        return min(periods)

    def endpoint_delay(cell, port, kind):
        nonlocal clock_arcs
        if kind == "clock":
            if clock_arcs is None:
                clock_arcs = read_clock_arcs(arcs_path)
            if (cell, port) not in clock_arcs:
                raise CheckError(f"{arcs_path}: no routed delay for {cell}.{port}")
            return clock_arcs[(cell, port)], clock_arcs[(cell, port)]
        entries = arrival.get((cell, port))
        if not entries:
            raise CheckError(f"report has no routed delay for {cell}.{port}")
        return min(low for low, _ in entries), max(high for _, high in entries)

    # crossing paths and their routed delays
    find_paths(netlist, crossings, errors)
    for crossing in crossings:
        timed = []
        for path in crossing["paths"]:
            try:
                path["low"], path["high"] = endpoint_delay(path["cell"], path["port"], path["kind"])
            except CheckError as error:
                # The assertion of a reset synchroniser has no timing requirement, and nextpnr
                # leaves a reset from a PLL lock untimed, so such a path is listed without a delay.
                if crossing["method"] != "reset" or path["port"] != "LSR":
                    if str(error) not in errors:
                        errors.append(str(error))
                    continue
            timed.append(path)
        crossing["paths"] = timed

    match_memories(netlist, crossings, errors)

    # per crossing
    lines = []
    for crossing in crossings:
        lines.append(check_crossing(crossing, netlist, by_name, period, faster, endpoint_delay, errors,
                                    violations))
    lines.append(foreign_clear_uses(netlist, errors))
    return lines, errors


def check_crossing(crossing, netlist, by_name, period, faster, endpoint_delay, errors, violations=None):
    name, method, paths = crossing["name"], crossing["method"], crossing["paths"]
    if violations is None:
        violations = []

    def late(path, limit):
        # a net into a flop or cell input that a post-route repair can take on
        if path["kind"] != "clock":
            violations.append({"crossing": name, "cell": path["cell"], "port": path["port"],
                               "delay": round(path["high"], 3), "bound": limit})
    if method == "memory":
        if not crossing["memories"]:
            errors.append(f"{name}: listed memory crossing not found in the netlist")
        return f"{name:28} {method:13} {len(crossing['memories'])} block RAMs, covered by the pointer crossings"
    if not paths:
        errors.append(f"{name}: listed crossing not found in the netlist")
        return f"{name:28} {method:13} not found"

    timed = [path for path in paths if path["high"] is not None]
    launch_domains = sorted({path["launch_domain"] for path in paths})
    capture_domains = sorted({path["capture_domain"] for path in paths})
    receive = min(period(domain) for domain in capture_domains)
    text = [f"{name:28} {method:13} {'/'.join(launch_domains)} -> {'/'.join(capture_domains)}, "
            f"{len(paths)} paths, {len({p['launch'] for p in paths})} launch and "
            f"{len({p['cell'] for p in paths})} capture cells"]
    if timed:
        worst = max(timed, key=lambda path: path["high"])
        text[0] += f", routed {min(p['low'] for p in timed):.3f} to {worst['high']:.3f} ns"
    if len(timed) < len(paths):
        text[0] += f", {len(paths) - len(timed)} reset paths untimed by nextpnr"

    # every crossing path below the faster period, or below the figure the list gives
    stated = re.search(r"below ([\d.]+) ns", crossing["bound"])
    if method not in OWN_BOUND:
        for path in timed:
            limit = float(stated.group(1)) if stated else faster(path["launch_domain"], path["capture_domain"])
            if path["high"] >= limit:
                errors.append(f"{name}: routed delay {path['high']:.3f} ns from {path['launch']} to "
                              f"{path['capture']} ({path['cell']}.{path['port']}) is not below {limit:.3f} ns")
                late(path, limit)

    # fixed phase between two outputs of one PLL
    if method == "fixed_phase":
        limit, window = crossing["qualifier"]
        for path in paths:
            plls = {netlist.pll(path["launch_cell"]) if path["kind"] == "register" else None, netlist.pll(path["cell"])}
            if None in plls or len(plls) != 1:
                errors.append(f"{name}: {path['launch']} -> {path['capture']} ({path['cell']}.{path['port']}) "
                              f"is not between two outputs of one PLL")
        for path in timed:
            if path["high"] >= limit:
                errors.append(f"{name}: routed delay {path['high']:.3f} ns from {path['launch']} to "
                              f"{path['capture']} ({path['cell']}.{path['port']}) is not below {limit:.3f} ns "
                              f"of the {window:.3f} ns window")
                late(path, limit)
        if timed:
            text.append(f"    latest arrival {worst['high']:.3f} ns, bound {limit:.3f} ns, window {window:.3f} ns, "
                        f"{window - worst['high']:.3f} ns left: {worst['launch']} -> {worst['capture']}")

    # synchroniser structure and settling
    if method in SYNCHRONISERS:
        bound = SETTLE_FRACTION * receive
        settle = settle_check(crossing, netlist, endpoint_delay, errors, bound, violations)
        if settle:
            first, second, delay, distance, count = settle
            text.append(f"    {count} synchronisers, worst first to second flop {delay:.3f} ns "
                        f"(bound {bound:.3f} ns), {distance} tiles apart: {first} -> {second}")
            if delay > bound:
                errors.append(f"{name}: first to second flop {first} -> {second} takes {delay:.3f} ns, "
                              f"above {bound:.3f} ns")

    # bus skew
    if method in SKEWED:
        groups = defaultdict(list)
        for path in paths:
            groups[path["key"]].append(path)
        if method == "fields":
            for path in by_name[crossing["qualifier"]]["paths"]:
                for key in list(groups) or [()]:
                    if not path["key"] or not key or path["key"] == key:
                        groups[key].append(path)
        for key, members in sorted(groups.items()):
            skew = max(p["high"] for p in members) - min(p["low"] for p in members)
            bound = min(faster(p["launch_domain"], p["capture_domain"]) for p in members)
            label = f"[{','.join(key)}]" if key else ""
            text.append(f"    bus{label}: {len({(p['cell'], p['port']) for p in members})} bits, "
                        f"skew {skew:.3f} ns (bound {bound:.3f} ns)")
            if skew >= bound:
                errors.append(f"{name}{label}: skew {skew:.3f} ns is not below {bound:.3f} ns")

    # sampled inputs
    if method in ("pin_sampled", "clock_sampled"):
        numbers = [float(value) for value in re.findall(r"\d+(?:\.\d+)?", crossing["bound"])]
        if method == "pin_sampled":
            if len(numbers) != 2:
                raise CheckError(f"{name}: bound {crossing['bound']!r} does not give a range in ns")
            low, high = min(p["low"] for p in paths), worst["high"]
            text.append(f"    pin to first flop {low:.3f} to {high:.3f} ns, budget range "
                        f"{numbers[0]:.3f} to {numbers[1]:.3f} ns")
            if low < numbers[0] or high > numbers[1]:
                errors.append(f"{name}: pin to first flop {low:.3f} to {high:.3f} ns leaves the budget range")
        else:
            if len(numbers) != 1:
                raise CheckError(f"{name}: bound {crossing['bound']!r} does not give one figure in ns")
            text.append(f"    clock route to the sampling flop {worst['high']:.3f} ns, bound {numbers[0]:.3f} ns")
            if worst["high"] > numbers[0]:
                errors.append(f"{name}: clock route {worst['high']:.3f} ns above {numbers[0]:.3f} ns")
    return "\n".join(text)


def synchroniser_pairs(crossing, netlist, errors):
    # first flop -> second flops of the same domain fed straight from it
    name = crossing["name"]
    firsts = {}
    for path in crossing["paths"]:
        cell = netlist.cells[path["cell"]]
        if cell["type"] != "TRELLIS_FF":
            errors.append(f"{name}: capture {path['cell']} is a {cell['type']}, not a flop")
            continue
        if crossing["method"] == "reset":
            if path["port"] != "LSR" or cell["parameters"].get("SRMODE") != "ASYNC":
                errors.append(f"{name}: {path['cell']}.{path['port']} is not an asynchronous reset")
                continue
        elif path["port"] not in ("DI", "M") or not path["direct"]:
            errors.append(f"{name}: {path['capture']} ({path['cell']}.{path['port']}) is not fed straight "
                          f"from {path['launch']}")
            continue
        firsts[path["cell"]] = path["capture_domain"]

    if crossing["method"] == "reset":
        # a flop fed straight from another captured flop is a later stage
        later = set()
        for cell_name in firsts:
            data = [netlist.bit(netlist.cells[cell_name], port) for port in ("DI", "M")]
            for bit in data:
                driver = netlist.driver.get(bit, (None, None))[0]
                if driver in firsts:
                    later.add(cell_name)
        firsts = {cell: domain for cell, domain in firsts.items() if cell not in later}

    pairs = {}
    for cell_name, domain in firsts.items():
        q = netlist.bit(netlist.cells[cell_name], "Q")
        seconds = [(sink, port) for sink, port in netlist.sinks.get(q, [])
                   if netlist.cells[sink]["type"] == "TRELLIS_FF" and port in ("DI", "M")
                   and netlist.clock_domain(netlist.bit(netlist.cells[sink], "CLK")) == domain]
        if not seconds:
            errors.append(f"{name}: first flop {netlist.register(cell_name)} ({cell_name}) has no second flop")
            continue
        # A first flop with several second flops cannot sit beside all of them, and each is a
        # separate settling path, so the list allows exactly one.
        sinks = sorted({sink for sink, _ in seconds})
        if len(sinks) > 1:
            shown = ", ".join(netlist.register(sink) for sink in sinks[:3]) + (", ..." if len(sinks) > 3 else "")
            errors.append(f"{name}: first flop {netlist.register(cell_name)} ({cell_name}) feeds {len(sinks)} "
                          f"flops of its clock ({shown}), not one second flop")
        pairs[cell_name] = seconds
    return pairs


def settle_check(crossing, netlist, endpoint_delay, errors, bound=None, violations=None):
    pairs = synchroniser_pairs(crossing, netlist, errors)
    worst = None
    for cell_name, seconds in pairs.items():
        for sink, port in seconds:
            _, high = endpoint_delay(sink, port, "register")
            if bound is not None and violations is not None and high > bound:
                violations.append({"crossing": crossing["name"], "cell": sink, "port": port,
                                   "delay": round(high, 3), "bound": round(bound, 3)})
            here, there = netlist.location(cell_name), netlist.location(sink)
            distance = abs(here[0] - there[0]) + abs(here[1] - there[1])
            if worst is None or high > worst[2]:
                worst = (netlist.register(cell_name), netlist.register(sink), high, distance)
    if worst is None:
        return None
    return worst + (len(pairs),)


def write_violations(path, violations, errors):
    # one entry per cell input, under the tightest bound that it misses
    tightest = {}
    for entry in violations:
        key = (entry["cell"], entry["port"])
        if key not in tightest or entry["bound"] < tightest[key]["bound"]:
            tightest[key] = entry
    entries = [tightest[key] for key in sorted(tightest)]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps({"violations": entries, "failures": len(errors)},
                               indent=1) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Clock-crossing check of a routed run against the crossing list.")
    parser.add_argument("run", type=Path, help="routed run folder with routed.json and report.json, or a packed netlist")
    parser.add_argument("--list", type=Path, default=Path("doc/clocks.rst"), help="document with the crossing tables")
    parser.add_argument("--arcs", type=Path, help="routed delays of clocks used as data (default RUN/clock_arcs.json)")
    parser.add_argument("--packed", action="store_true",
                        help="RUN is a packed netlist: check the list and the synchroniser structure only")
    parser.add_argument("--out", type=Path, help="copy of the report")
    parser.add_argument("--violations", type=Path,
                        help="JSON list of the cell inputs whose routed delay is over its bound, written only "
                             "when the check ran to its end")
    arguments = parser.parse_args()
    arcs = arguments.arcs or arguments.run / "clock_arcs.json"
    if arguments.violations:
        arguments.violations.unlink(missing_ok=True)
    violations = []
    try:
        if arguments.packed:
            lines, errors = check_structure(arguments.run, arguments.list)
        else:
            lines, errors = check(arguments.run, arguments.list, arcs, violations)
            if arguments.violations:
                write_violations(arguments.violations, violations, errors)
    except CheckError as error:
        lines, errors = [], [str(error)]
    except (KeyError, IndexError, TypeError, ValueError) as error:
        lines, errors = [], [f"unparsed input: {type(error).__name__} {error}"]
    lines += [f"crossings: FAIL: {error}" for error in errors]
    if errors:
        lines.append(f"crossings: {len(errors)} failures")
    elif arguments.packed:
        lines.append("crossings: every crossing is listed, every synchroniser has one second flop and every "
                     "flop cleared from another clock feeds at most one register")
    else:
        lines.append("crossings: every crossing is listed, synchronised and bounded, and every flop cleared "
                     "from another clock feeds at most one register")
    print("\n".join(lines))
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text("\n".join(lines) + "\n")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
