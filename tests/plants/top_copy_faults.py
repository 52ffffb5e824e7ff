#!/usr/bin/env python3
import shutil
import subprocess
import sys
import time
from pathlib import Path

from planting import arguments, edit_lines, run_faults

ROOT = Path(__file__).resolve().parents[2]
RTL = ROOT / "rtl"
MODELS = ROOT / "sim" / "ecp5"
RUNNER = ROOT / "tb" / "run.py"
CASES = ROOT / "tests" / "cases"
SCENARIO = CASES / "latency_min.yaml"
TIMEOUT = 1800

TIMELINE_CHECK = "timeline: the transmit copies differ from the timeline"
RESET_CHECK = "FAIL reset copy"
AHEAD_CHECK = "was not on beam_index_ahead a cycle before"
TRC_CHECK = "cycles after activate (tRC)"

# FAULTS
# Each fault replaces whole lines of one file in a copy of rtl/, runs a scenario on the copy
# through tb/run.py --design (latency_min unless the fault names another) and names the strings
# that one line of its log must hold.
INDEX_LOAD = "      if (period_end) copy_index <= tl_index[7:0] + 8'd1;"
START_LOAD = "      copy_sample_start <= period_end;"
COPY_OUT = "    assign rst_n[copy] = released;"
CORE_RESETS = "    .clk, .rst_n({core_rst_n[13:10], core_rst_n[5:3]}), .frame_sync,"
AHEAD = "    .beam_index_ahead(beam_index_copy),"
RC_TOP = "  localparam int RC_TOP    = T_RC - 2;"

FAULTS = {
    "copy_index_not_advanced": {
        "file": "ctrl/timeline.sv",
        "edits": [(INDEX_LOAD, "      if (period_end) copy_index <= tl_index[7:0];")],
        "expect": [TIMELINE_CHECK],
    },
    "copy_sample_start_held": {
        "file": "ctrl/timeline.sv",
        "edits": [(START_LOAD, "      copy_sample_start <= copy_sample_start;")],
        "expect": [TIMELINE_CHECK],
    },
    # The last copy of the tree (core_rst_n[13], the stream maps of lanes 5 to 8) gets a third
    # stage, so it is asserted with the others and released one edge after them.
    "map_reset_late": {
        "file": "io/tx_clocking.sv",
        "edits": [(COPY_OUT, "\n".join([
            "    logic later;",
            "",
            "    always_ff @(posedge clk or negedge core_go)",
            "      if (!core_go) later <= 1'b0;",
            "      else          later <= released;",
            "",
            "    assign rst_n[copy] = copy == RESET_COPIES - 1 ? later : released;",
        ]))],
        "expect": [RESET_CHECK, "dut.u_core.rst_n[6] released at"],
    },
    # The core's own port name stands in for the copy, so the stream maps of lanes 5 to 8 take
    # the unsynchronised reset pin.
    "map_reset_from_pin": {
        "file": "korat_top.sv",
        "edits": [(CORE_RESETS, "    .clk, .rst_n({rst_n, core_rst_n[12:10], core_rst_n[5:3]}), .frame_sync,")],
        "expect": [RESET_CHECK, "dut.u_core.rst_n[6]"],
    },
    # The tap engine takes its ahead index from the arrival register itself, so the subtractions
    # see the index of the sample before. The first beam after the timeline start stops the run.
    "ahead_from_arrival": {
        "file": "core/korat_core.sv",
        "edits": [(AHEAD, "    .beam_index_ahead(taps_beam_index_copy),")],
        "expect": [AHEAD_CHECK],
    },
    # The SDRAM controller's ACTIVE timer is a cycle short, so a row that closes at tRAS is
    # followed by an ACTIVE of the same bank after 7 cycles, which the devices refuse.
    "sdram_rc_short": {
        "file": "capture/cap_sdram.sv",
        "edits": [(RC_TOP, "  localparam int RC_TOP    = T_RC - 3;")],
        "scenario": "mem_row_edges",
        "expect": [TRC_CHECK, "7 cycles"],
    },
}


def plant(name, folder):
    fault = FAULTS[name]
    copy = folder / name / "rtl"
    shutil.rmtree(folder / name, ignore_errors=True)
    for source in sorted(RTL.glob("*.sv")) + sorted(RTL.glob("*/*.sv")):
        target = copy / source.relative_to(RTL)
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)

    edit_lines(copy / fault["file"], fault["edits"], name, f"rtl/{fault['file']}")

    # Same order as the runner's own sources, package first.
    package = copy / "korat_pkg.sv"
    rtl = sorted(set(copy.glob("*.sv")) | set(copy.glob("*/*.sv")))
    sources = [package] + [path for path in rtl if path != package] + sorted(MODELS.glob("*.v"))
    design = folder / name / "design.txt"
    design.write_text("".join(f"{path}\n" for path in sources))
    return design


def check(name, folder):
    fault = FAULTS[name]
    scenario = CASES / f"{fault['scenario']}.yaml" if "scenario" in fault else SCENARIO
    start = time.time()
    try:
        design = plant(name, folder)
    except RuntimeError as error:
        return name, False, [str(error)], 0

    build = folder / name / "tb"
    log = folder / name / "run.log"
    command = [sys.executable, str(RUNNER), "--design", str(design), "--build", str(build), str(scenario)]
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=TIMEOUT)
        code = result.returncode
    except subprocess.TimeoutExpired:
        return name, False, [f"{name}: {scenario.stem} ran past {TIMEOUT} s"], time.time() - start

    sim_log = build / scenario.stem / "sim.log"
    text = sim_log.read_text(errors="replace").splitlines() if sim_log.is_file() else []
    found = [line.strip() for line in text if all(part in line for part in fault["expect"])]
    caught = code != 0 and bool(found)
    if found:
        lines = [f"{scenario.stem}: {found[0]}"]
    else:
        lines = [f"{scenario.stem}: no line with {' and '.join(repr(part) for part in fault['expect'])} "
                 f"in {sim_log}, see {log}"]
    if code == 0:
        lines.append(f"{scenario.stem} passed on the copy, see {log}")
    return name, caught, lines, time.time() - start


def main():
    names, folder = arguments("top_copy_faults", "run a top-level scenario on copies of rtl/ with broken copies "
                              "of the timeline, the core reset and the beam index, and a short SDRAM "
                              "ACTIVE timer", FAULTS, ROOT / "build" / "plants")
    missing = sorted({str(CASES / f"{FAULTS[name].get('scenario', SCENARIO.stem)}.yaml") for name in names}
                     - {str(path) for path in CASES.glob("*.yaml")})
    if missing:
        sys.exit(f"top_copy_faults: no scenario {', '.join(missing)}")
    run_faults("top_copy_faults", names, folder, check, "every fault stops its scenario on the expected check")


if __name__ == "__main__":
    main()
