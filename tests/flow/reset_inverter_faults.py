#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "reset_inverters.py"
TESTS = "tests/flow/test_reset_inverters.py"
PYTEST = [sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider"]

# FAULTS
# Each fault replaces whole lines of flow/reset_inverters.py
LOADS = '    if any(cells[user]["type"] != "TRELLIS_FF" or user_pin != "LSR" for user, user_pin in users):'
PORTS = '    if not isinstance(source, int) or output in port_bits or not users:'
FLIP = '        ff["parameters"]["LSRMUX"] = "INV" if mux == "LSR" else "LSR"'
FUNCTION = '        if init == sum(value << index for index, value in enumerate(table)):'
WRITE = 'json.dump(netlist, open(args.netlist, "w"))'
PRINT = 'print(f"reset_inverters: {folded} inverters folded into the LSRMUX of {flipped} flip-flops")'

FAULTS = {
    "fold_other_load": [
        (LOADS, '    if not any(user_pin == "LSR" for user, user_pin in users):'),
        ('    for user, _ in users:', '    for user, _ in [load for load in users if load[1] == "LSR"]:'),
    ],
    "no_flip": [(FLIP, '        ff["parameters"]["LSRMUX"] = mux')],
    "flip_twice": [(FLIP, FLIP + '\n' + FLIP.replace("mux ==", 'ff["parameters"]["LSRMUX"] =='))],
    "accept_keep": [('    if pin is None or cell.get("attributes", {}).get("keep"):', '    if pin is None:')],
    "fold_port_output": [(PORTS, '    if not isinstance(source, int) or not users:')],
    "fold_unloaded": [(PORTS, '    if not isinstance(source, int) or output in port_bits:')],
    "fold_data_pins": [(LOADS, '    if any(cells[user]["type"] != "TRELLIS_FF" for user, user_pin in users):')],
    "accept_bad_lsrmux": [('        if mux not in ("LSR", "INV"):', '        if mux is None:')],
    "swap_pins": [('        table = [1 - ((index >> bit) & 1) for index in range(16)]',
                   '        table = [1 - ((index >> (3 - bit)) & 1) for index in range(16)]')],
    "loose_function": [(FUNCTION, '        if init & 1 and not init >> (1 << bit) & 1:')],
    "any_lut_function": [(FUNCTION, '        if True:')],
    "flip_every_flop": [(WRITE, 'for ff in (cell for cell in cells.values() if cell["type"] == "TRELLIS_FF"):\n'
                                '    ff["parameters"]["LSRMUX"] = "INV" if ff["parameters"].get("LSRMUX", "LSR") == "LSR" else "LSR"\n'
                                + WRITE)],
    "swap_counts": [(PRINT, PRINT.replace("{folded}", "{swap}").replace("{flipped}", "{folded}").replace("{swap}", "{flipped}"))],
}


def plant(name, folder):
    lines = SCRIPT.read_text().split("\n")
    for anchor, replacement in FAULTS[name]:
        hits = [index for index, line in enumerate(lines) if line == anchor]
        if len(hits) != 1:
            sys.exit(f"reset_inverter_faults: {name}: anchor found {len(hits)} times in {SCRIPT}")
        lines[hits[0]] = replacement
    copy = folder / name / "reset_inverters.py"
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text("\n".join(lines))
    return copy


# Test ids by outcome, from the short summary of one pytest run
def outcomes(script):
    result = subprocess.run(PYTEST + ["-rfEx", TESTS], cwd=ROOT, capture_output=True, text=True, timeout=600,
                            env={**os.environ, "RESET_INVERTERS": str(script)})
    if result.returncode not in (0, 1):
        sys.exit(f"reset_inverter_faults: pytest could not run:\n{result.stdout}\n{result.stderr}")
    found = {"FAILED": set(), "ERROR": set(), "XFAIL": set()}
    for match in re.finditer(r"^(FAILED|ERROR|XFAIL) \S+?::(\S+)", result.stdout, re.MULTILINE):
        found[match.group(1)].add(match.group(2))
    return found


def main():
    parser = argparse.ArgumentParser(description="run the reset inverter tests on broken copies of the script")
    parser.add_argument("--out", default=str(ROOT / "build" / "reset_inverter_faults"))
    parser.add_argument("--only", help="comma-separated fault names")
    args = parser.parse_args()
    names = args.only.split(",") if args.only else list(FAULTS)

    collected = subprocess.run(PYTEST + ["--collect-only", TESTS], cwd=ROOT, capture_output=True, text=True,
                               check=True).stdout
    tests = re.findall(r"^\S+?::(\S+)$", collected, re.MULTILINE)

    # Unchanged script
    baseline = outcomes(SCRIPT)
    failing = sorted(baseline["FAILED"] | baseline["ERROR"])
    if failing:
        sys.exit(f"reset_inverter_faults: the unchanged script fails {', '.join(failing)}")
    caught = {test: ["unchanged script (strict xfail)"] for test in baseline["XFAIL"]}

    # Broken copies
    missed = []
    for name in names:
        found = outcomes(plant(name, Path(args.out)))
        failed = sorted(found["FAILED"] | found["ERROR"])
        print(f"{name}: {len(failed)} tests fail")
        for test in failed:
            print(f"    {test}")
            caught.setdefault(test, []).append(name)
        if not failed:
            missed.append(name)

    print()
    for test in tests:
        print(f"{test}: {', '.join(caught.get(test, ['NOT CAUGHT']))}")
    never = [test for test in tests if test not in caught]
    if missed:
        sys.exit(f"reset_inverter_faults: no test fails on {', '.join(missed)}")
    if never and not args.only:
        sys.exit(f"reset_inverter_faults: {len(never)} tests fail on no fault")
    print("reset_inverter_faults: every fault is caught and every test fails on at least one fault")


if __name__ == "__main__":
    main()
