#!/usr/bin/env python3
import os
import shutil
import subprocess
import time
from pathlib import Path

from planting import arguments, edit_lines, run_faults

ROOT = Path(__file__).resolve().parents[2]
TAPS = ROOT / "rtl" / "taps"
UNIT = ROOT / "tests" / "unit"
TIMEOUT = 900

COPY_CHECK = "takes another bank or ramp position from the list copies"
STEP_CHECK = "tap_list: the map step copy of stream 0 left the sequencer"

# FAULTS
# Each fault replaces whole lines of one file of rtl/taps, runs one unit suite on the copy and
# names the runs that must stop on the check.
SWAP = "        swap_index      <= tl_index;"
COPIES = "  (* keep *) logic [31:0] swap_copy, swap_prev_copy;"
ARM_COPY = "      else            arm_copy <= arm_start;"

FAULTS = {
    # The sample that arrives in the cycle after the swap already reaches the new swap index, and
    # the copies still hold the old one. The beams of the slot 1 cases come in that cycle.
    "swap_reached_at_once": {
        "file": "tap_list.sv",
        "edits": [(SWAP, "        swap_index      <= tl_index - 32'd2;")],
        "unit": "taps",
        "runs": ["destinations_9", "reset_build_9"],
        "message": COPY_CHECK,
    },
    # Copies two cycles late. Only the beam of index -2 after the swap at index 0 of arm_guard
    # comes inside the lag, and its dsum is zero with either bank, so only the check sees it.
    "copies_two_cycles_late": {
        "file": "tap_engine.sv",
        "edits": [
            (COPIES, COPIES + "\n  logic        active_early;\n  logic [31:0] swap_early, swap_prev_early;"),
            ("    active_copy    <= active;", "    active_early   <= active;\n    active_copy    <= active_early;"),
            ("    swap_copy      <= swap_index;", "    swap_early     <= swap_index;\n    swap_copy      <= swap_early;"),
            ("    swap_prev_copy <= swap_index_prev;",
             "    swap_prev_early <= swap_index_prev;\n    swap_prev_copy <= swap_prev_early;"),
        ],
        "unit": "taps",
        "runs": ["arm_guard"],
        "message": COPY_CHECK,
    },
    # The start copies load a cycle early, so they no longer equal arm_late.
    "arm_copy_early": {
        "file": "tap_list.sv",
        "edits": [(ARM_COPY, "      else            arm_copy <= do_arm;")],
        "unit": "list",
        "runs": ["run"],
        "message": STEP_CHECK,
    },
}


def plant(name, folder):
    fault = FAULTS[name]
    copy = folder / name / "rtl"
    shutil.rmtree(folder / name, ignore_errors=True)
    copy.mkdir(parents=True)
    for source in TAPS.glob("*.sv"):
        shutil.copy2(source, copy / source.name)

    edit_lines(copy / fault["file"], fault["edits"], name, f"rtl/taps/{fault['file']}")
    return copy


def check(name, folder):
    fault = FAULTS[name]
    start = time.time()
    try:
        copy = plant(name, folder)
    except RuntimeError as error:
        return name, False, [str(error)], 0

    build = folder / name / "unit"
    env = {**os.environ, "UNIT_BUILD": str(build)}
    if fault["unit"] == "taps":
        env["TAPS_RTL"] = " ".join(str(path) for path in sorted(copy.glob("*.sv")))
    else:
        env["LIST_RTL"] = str(copy / fault["file"])
    log = folder / name / "suite.log"
    try:
        with open(log, "w") as out:
            result = subprocess.run(["bash", str(UNIT / fault["unit"] / "run.sh")], cwd=ROOT, env=env,
                                    stdout=out, stderr=subprocess.STDOUT, timeout=TIMEOUT)
        code = result.returncode
    except subprocess.TimeoutExpired:
        return name, False, [f"{name}: the {fault['unit']} suite ran past {TIMEOUT} s"], time.time() - start

    lines = []
    caught = code != 0
    for run in fault["runs"]:
        run_log = build / fault["unit"] / f"{run}.log"
        found = [line for line in run_log.read_text(errors="replace").splitlines()
                 if fault["message"] in line] if run_log.is_file() else []
        if found:
            lines.append(f"{run}: {found[0].strip()}")
        else:
            caught = False
            lines.append(f"{run}: no line with \"{fault['message']}\" in {run_log}")
    if code == 0:
        lines.append(f"the {fault['unit']} suite passed on the copy, see {log}")
    return name, caught, lines, time.time() - start


def main():
    names, folder = arguments("list_copy_faults", "run the tap unit suites on copies of rtl/taps with broken list copies",
                              FAULTS, ROOT / "build" / "plants")
    run_faults("list_copy_faults", names, folder, check, "every fault stops its runs on the expected check")


if __name__ == "__main__":
    main()
