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

DECISION_CHECK = "takes another bank or ramp position from the decision registers"
STEP_CHECK = "tap_list: the map step copy of stream 0 left the sequencer"
DATA_CHECK = "MISMATCH index"

# FAULTS
# Each fault replaces whole lines of one file of rtl/taps, runs one unit suite on the copy and
# names the runs that must stop on the check.
SWAP = "        swap_index      <= tl_index;"
ARM_COPY = "      else            arm_copy <= arm_start;"
DECISION = "  logic        old_list, decision_active;"
SINCE_SWAP = "    since_swap      <= beam_index_ahead - swap_index;"
SINCE_PREV = "    since_prev      <= beam_index_ahead - swap_index_prev;"
MIDDLE = "    (* keep *) logic [25:0] middle_q;"

FAULTS = {
    # The sample that arrives in the cycle after the swap already reaches the new swap index, and
    # the decision registers were formed from the old one. The beams of the slot 1 cases come in
    # that cycle.
    "swap_reached_at_once": {
        "file": "tap_list.sv",
        "edits": [(SWAP, "        swap_index      <= tl_index - 32'd2;")],
        "unit": "taps",
        "runs": ["destinations_9", "reset_build_9"],
        "message": DECISION_CHECK,
    },
    # The list state reaches the subtractions through one more register, so the decision follows
    # the list two cycles late. A swap in a running timeline still gives the same bank and ramp
    # position, because the beams that follow it are older than the new swap index. The swap at
    # the first frame start of arm_guard leaves both swap indices at zero, and the beam of index
    # -2 comes two cycles after it, so it takes the old bank. Its dsum is zero with either bank,
    # so only the check sees it.
    "list_state_two_cycles_late": {
        "file": "tap_engine.sv",
        "edits": [
            (DECISION, DECISION + "\n  logic        active_early;\n  logic [31:0] swap_early, swap_prev_early;"),
            ("    decision_active <= active;",
             "    active_early    <= active;\n    decision_active <= active_early;"),
            (SINCE_SWAP, "    swap_early      <= swap_index;\n    since_swap      <= beam_index_ahead - swap_early;"),
            (SINCE_PREV,
             "    swap_prev_early <= swap_index_prev;\n    since_prev      <= beam_index_ahead - swap_prev_early;"),
        ],
        "unit": "taps",
        "runs": ["arm_guard"],
        "message": DECISION_CHECK,
    },
    # The subtractions take the arrival register instead of its source, so every sample gets the
    # ramp position of the one before it. The first beam of every case stops on the check.
    "since_from_arrival_copy": {
        "file": "tap_engine.sv",
        "edits": [
            (SINCE_SWAP, "    since_swap      <= beam_index_copy - swap_index;"),
            (SINCE_PREV, "    since_prev      <= beam_index_copy - swap_index_prev;"),
        ],
        "unit": "taps",
        "runs": ["full_9"],
        "message": DECISION_CHECK,
    },
    # The middle output copy of every history port takes one more register, so lanes 3 to 5 get
    # the read of the slot before. No assertion covers the copies, and every case fails on its
    # sums.
    "middle_history_late": {
        "file": "tap_history.sv",
        "edits": [
            (MIDDLE, MIDDLE + "\n    logic [25:0] middle_early;"),
            ("      middle_q <= read_data;", "      middle_early <= read_data;\n      middle_q <= middle_early;"),
        ],
        "unit": "taps",
        "runs": ["full_9"],
        "message": DATA_CHECK,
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
    names, folder = arguments("list_copy_faults", "run the tap unit suites on copies of rtl/taps with broken "
                              "list state, bank decision and history copies",
                              FAULTS, ROOT / "build" / "plants")
    run_faults("list_copy_faults", names, folder, check, "every fault stops its runs on the expected check")


if __name__ == "__main__":
    main()
