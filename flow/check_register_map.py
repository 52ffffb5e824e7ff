import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# The bridge answers its own page, which the unit table of the core leaves out (control notes).
BRIDGE_PAGE = (0xF000, 0xFFFF, "usb_bridge")
GROUPS = 2
TAP_POSITIONS = 108          # LANES * 12 at nine lanes


def fail(message):
    print(f"check_register_map: FAIL: {message}")
    sys.exit(1)


# SIMPLE TABLES
def tables(text):
    """Each reST simple table as (first line number, header cells, rows of cells)."""
    lines = text.splitlines()
    found = []
    number = 0
    while number < len(lines):
        line = lines[number]
        if not re.fullmatch(r"=+( +=+)+", line):
            number += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", line)]
        rows = []
        borders = 1
        start = number
        number += 1
        while number < len(lines) and borders < 3:
            current = lines[number]
            if current == line:
                borders += 1
            elif current.strip():
                rows.append((number + 1, cells(current, spans)))
            number += 1
        if borders < 3:
            fail(f"table at line {start + 1} has no closing border")
        found.append((start + 1, rows[0][1], rows[1:]))
    return found


def cells(line, spans):
    values = []
    for index, (begin, _) in enumerate(spans):
        end = spans[index + 1][0] if index + 1 < len(spans) else len(line)
        values.append(line[begin:end].strip())
    return values


# UNIT RANGES
def unit_ranges(units_text):
    ranges = []
    for _, header, rows in tables(units_text):
        if header[:2] != ["Range", "Unit"]:
            continue
        for line, row in rows:
            match = re.fullmatch(r"(0x[0-9A-F]{4}) to (0x[0-9A-F]{4})", row[0])
            unit = re.search(r"``(\w+)``", row[1])
            if not match or not unit:
                fail(f"units line {line}: unparsed range row {row}")
            ranges.append((int(match[1], 16), int(match[2], 16), unit[1]))
    if not ranges:
        fail("no Range and Unit table in the units document")
    return ranges + [BRIDGE_PAGE]


# REGISTER ROWS
def expand(expression, name, where):
    terms = [term.strip() for term in expression.split("+")]
    base = re.fullmatch(r"0x[0-9A-F]{4}", terms[0])
    if not base:
        fail(f"{where}: address '{expression}' does not start with a four-digit hex number")
    index_range = re.search(r"(\d+)\.\.(\d+)", name)
    addresses = [int(terms[0], 16)]
    for term in terms[1:]:
        match = re.fullmatch(r"(\d*)([a-z]+)", term)
        if not match:
            fail(f"{where}: unparsed term '{term}' in '{expression}'")
        scale = int(match[1] or 1)
        if match[2] == "g":
            values = range(GROUPS)
        elif index_range:
            values = range(int(index_range[1]), int(index_range[2]) + 1)
        elif match[2] == "i":
            values = range(TAP_POSITIONS)
        else:
            fail(f"{where}: no range for '{match[2]}' in '{expression}' ({name})")
        addresses = [address + scale * value for address in addresses for value in values]
    return addresses


def registers(text):
    rows = []
    for start, header, body in tables(text):
        if header[:2] != ["Address", "Name"]:
            continue
        for line, row in body:
            address, name = row[0], row[1]
            if address.startswith("+") and rows and not name:
                rows[-1][0] += " " + address
                continue
            if not address:
                continue
            if not re.search(r"``\w+", name):
                fail(f"line {line}: unparsed register row {row}")
            rows.append([address, name, line])
    if not rows:
        fail("no register table (header Address, Name)")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("interface", nargs="?", default=ROOT / "doc" / "interface.rst", type=Path)
    parser.add_argument("--units", default=ROOT / "doc" / "units.rst", type=Path)
    arguments = parser.parse_args()
    for path in (arguments.interface, arguments.units):
        if not path.is_file():
            fail(f"{path} is missing")

    ranges = unit_ranges(arguments.units.read_text())
    owners = {}
    for expression, name, line in registers(arguments.interface.read_text()):
        where = f"line {line}"
        for address in expand(expression, name, where):
            units = [unit for low, high, unit in ranges if low <= address <= high]
            if len(units) != 1:
                fail(f"{where}: {name} at 0x{address:04X} lies in {len(units)} unit ranges")
            if address in owners:
                fail(f"{where}: {name} at 0x{address:04X} collides with {owners[address]}")
            owners[address] = f"{name} (line {line})"

    print(f"check_register_map: {len(owners)} addresses, none shared, each in one unit range")


if __name__ == "__main__":
    main()
