#!/usr/bin/env python3
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

from planting import arguments, edit_lines, run_faults

ROOT = Path(__file__).resolve().parents[2]
RTL = ROOT / "rtl"
SUITE = ROOT / "tests" / "unit" / "dft" / "run.sh"
TIMEOUT = 600

ENABLE_CHECK = "dft16: an enable copy differs from its stage"

# FAULTS
# Each fault replaces whole lines of one file of rtl/dsp, runs the dft16 unit suite on a copy of
# the package and rtl/dsp, and names the check that must stop it.
TAKE = "      else        take <= stage[DONE-2];"

FAULTS = {
    # The take copies load from stage DONE - 1, so the result loads a cycle late and out_data
    # still holds the previous sample in the cycle of out_valid. The vector compare fails on
    # every output as well, but the check stops the run first.
    "take_from_done": {
        "file": "dsp/dft16.sv",
        "edits": [(TAKE, "      else        take <= stage[DONE-1];")],
        "message": ENABLE_CHECK,
    },
}


def plant(name, folder):
    fault = FAULTS[name]
    copy = folder / name / "rtl"
    shutil.rmtree(folder / name, ignore_errors=True)
    (copy / "dsp").mkdir(parents=True)
    shutil.copy2(RTL / "korat_pkg.sv", copy / "korat_pkg.sv")
    for source in (RTL / "dsp").glob("*.sv"):
        shutil.copy2(source, copy / "dsp" / source.name)

    edit_lines(copy / fault["file"], fault["edits"], name, f"rtl/{fault['file']}")
    return copy


def check(name, folder):
    fault = FAULTS[name]
    start = time.time()
    try:
        copy = plant(name, folder)
    except RuntimeError as error:
        return name, False, [str(error)], 0

    build = folder / name / "unit"
    env = {**os.environ, "RTL": str(copy), "BUILD": str(build), "PYTHON": sys.executable}
    log = folder / name / "suite.log"
    try:
        with open(log, "w") as out:
            result = subprocess.run(["bash", str(SUITE)], cwd=ROOT, env=env,
                                    stdout=out, stderr=subprocess.STDOUT, timeout=TIMEOUT)
        code = result.returncode
    except subprocess.TimeoutExpired:
        return name, False, [f"{name}: the dft suite ran past {TIMEOUT} s"], time.time() - start

    run_log = build / "run.log"
    found = [line.strip() for line in run_log.read_text(errors="replace").splitlines()
             if fault["message"] in line] if run_log.is_file() else []
    caught = code != 0 and bool(found)
    if found:
        lines = [f"dft16: {found[0]}"]
    else:
        lines = [f"dft16: no line with \"{fault['message']}\" in {run_log}, see {log}"]
    if code == 0:
        lines.append(f"the dft suite passed on the copy, see {log}")
    return name, caught, lines, time.time() - start


def main():
    names, folder = arguments("dsp_faults", "run the dft16 unit suite on copies of rtl/dsp with broken enable copies",
                              FAULTS, ROOT / "build" / "plants")
    run_faults("dsp_faults", names, folder, check, "every fault stops the dft suite on the expected check")


if __name__ == "__main__":
    main()
