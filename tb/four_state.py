#!/usr/bin/env python3

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import run  # noqa: E402

ROOT = run.ROOT
OUT = ROOT / "build" / "four_state"
BENCH = ROOT / "tb" / "four_state_tb.sv"

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
JUDGED = re.compile(r"^four-state: (\d+) pin changes judged from ([\d.]+) us to ([\d.]+) us, (\d+) with an unknown value$")

# Icarus refuses a nested conditional of enum constants without a cast, and the
# assignment of a whole unpacked array, so the copy for Icarus gets the cast and
# an element loop. The expressions and their values are unchanged.
ICARUS_EDITS = [
    ("rtl/taps/tap_list.sv",
     "state  <= do_read ? READ_WAIT : do_commit ? COMMIT_CHECK : RESPOND;",
     "state  <= state_t'(do_read ? READ_WAIT : do_commit ? COMMIT_CHECK : RESPOND);", 1),
    ("rtl/capture/cap_rows.sv",
     "    out_settings  <= select;\n",
     "    for (int k = 0; k < 12; k++) out_settings[k] <= select[k];\n", 1),
]

# Planted fault: the SDRAM clock enable register loses its reset and holds its value.
PLANT = ("rtl/capture/cap_sdram.sv", "sd_cke    <= 1'b1;", "sd_cke    <= sd_cke;", 2)
PLANT_PIN = "sd_cke"


class FourStateError(Exception):
    pass


def edit(path, old, new, count):
    text = path.read_text(encoding="utf-8")
    found = text.count(old)
    if found != count:
        raise FourStateError(f"{path}: expected {count} copies of '{old}', found {found}")
    path.write_text(text.replace(old, new), encoding="utf-8")


def design_copy(folder, plant):
    """Copy of rtl/ with the Icarus edits, and the planted fault if asked for."""
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    for name, old, new, count in ICARUS_EDITS + ([PLANT] if plant else []):
        edit(folder / name, old, new, count)
    sources = []
    for path in run.design_sources():
        path = Path(path)
        sources.append(folder / path.relative_to(ROOT) if path.is_relative_to(ROOT / "rtl") else path)
    return sources


def compile_bench(folder, sources):
    binary = folder / "four_state_tb.vvp"
    log = folder / "build.log"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "four_state_tb", "-I", str(folder / "rtl"),
               *map(str, sources), str(BENCH)]
    result = subprocess.run(command, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr, encoding="utf-8")
    if result.returncode != 0 or not binary.exists():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "sorry" not in line]
        raise FourStateError("iverilog failed, see {}\n{}".format(log, "\n".join(errors[-20:])))
    return binary


def simulate(binary, folder, limit_us, wall):
    log = folder / "sim.log"
    with open(log, "w", encoding="utf-8") as handle:
        try:
            result = subprocess.run(["vvp", "-n", str(binary), f"+limit_us={limit_us}"], cwd=folder,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=wall)
            code = result.returncode
        except subprocess.TimeoutExpired:
            raise FourStateError(f"time-out after {wall} s of wall time, see {log}")
    lines = log.read_text(encoding="utf-8", errors="replace").splitlines()
    for line in lines:
        if line.startswith(("FAIL", "host:", "four-state:")) or SUMMARY.match(line):
            print(f"  {line}")
    summary = [match for match in map(SUMMARY.match, lines) if match]
    judged = [match for match in map(JUDGED.match, lines) if match]
    if len(summary) != 1 or len(judged) != 1:
        raise FourStateError(f"no closing lines in {log} (exit code {code})")
    passed, failed = int(summary[0].group(1)), int(summary[0].group(2))
    changes, unknown = int(judged[0].group(1)), int(judged[0].group(4))
    return code, passed, failed, changes, unknown, lines


def main():
    parser = argparse.ArgumentParser(description="Four-state top-level run in Icarus.")
    parser.add_argument("--plant", action="store_true", help="run a copy of the design with an unreset sd_cke register")
    parser.add_argument("--check-plant", action="store_true",
                        help="run the planted copy and pass only if the unknown on sd_cke is caught")
    parser.add_argument("--limit-us", type=float, default=1500.0, help="simulated time limit in us")
    parser.add_argument("--wall", type=float, default=1800.0, help="wall-time limit in seconds")
    args = parser.parse_args()

    start = time.time()
    plant = args.plant or args.check_plant
    folder = OUT / ("planted" if plant else "design")
    try:
        binary = compile_bench(folder, design_copy(folder, plant))
        code, passed, failed, changes, unknown, lines = simulate(binary, folder, args.limit_us, args.wall)
    except (FourStateError, OSError) as error:
        print(f"FAIL four-state: {error}")
        return 1

    elapsed = time.time() - start
    ok = code == 0 and failed == 0 and unknown == 0 and passed > 0 and changes > 0
    print(f"four-state: {'pass' if ok else 'FAIL'}, {changes} pin changes, {unknown} unknown, "
          f"{passed} passed, {failed} failed, {elapsed:.0f} s")
    if args.check_plant:
        caught = not ok and any(line.startswith("FAIL") and f" {PLANT_PIN}=" in line for line in lines)
        print(f"four-state: planted unknown on {PLANT_PIN} {'caught' if caught else 'MISSED'}")
        return 0 if caught else 1
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
