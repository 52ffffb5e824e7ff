#!/usr/bin/env python3

import argparse
import builtins
import hashlib
import io
import os
import re
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy as np
import yaml

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from korat_model import cli as model_cli, engine, hexio, patterns  # noqa: E402
from korat_model.compiler import ListError, compile_list  # noqa: E402
from korat_model.taps import Tap  # noqa: E402

BUILD = ROOT / "build" / "tb"
CASES = ROOT / "tests" / "cases"

TB_SOURCES = ["tb/korat_tb_pkg.sv", "tb/converter_board.sv", "tb/output_receiver.sv",
              "tb/usb_fifo_host.sv", "tb/sdram_device.sv", "tb/reset_check.sv", "tb/korat_tb.sv"]

# VERILATOR SETTINGS
VERILATOR_FLAGS = [
    "--binary", "--timing", "-j", os.environ.get("KORAT_TB_JOBS", "0"),
    "--top-module", "korat_tb", "--timescale", "1ps/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--sched-zero-delay",
    "-O3", "-CFLAGS", "-O2",
]

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
BIT_PS = 1e12 / 15.36e6 / 24
LINK_WORDS = [patterns.link_words(lane) for lane in range(patterns.LINK_LANES)]
LATENCY = re.compile(r"^latency: (\d+) core cycles")


class RunError(Exception):
    pass


# OUTPUT OF SCENARIOS RUN SIDE BY SIDE
# Each scenario's lines go to a buffer of its own thread and are printed in case order.
output = threading.local()


def print(*args, **kwargs):
    buffer = getattr(output, "buffer", None)
    if buffer is None:
        builtins.print(*args, **kwargs)
    else:
        kwargs.pop("flush", None)
        builtins.print(*args, file=buffer, **kwargs)


def design_sources():
    package = ROOT / "rtl" / "korat_pkg.sv"
    rtl = sorted(set((ROOT / "rtl").glob("*.sv")) | set((ROOT / "rtl").glob("*/*.sv")))
    models = sorted((ROOT / "sim" / "ecp5").glob("*.v"))
    return [package] + [path for path in rtl if path != package] + models


# SCENARIO FILES
def load_case(path):
    with open(path, encoding="utf-8") as handle:
        case = yaml.safe_load(handle)
    if not isinstance(case, dict):
        raise RunError(f"{path}: not a scenario mapping")
    return case


def model_scenario(case, name):
    """The model's scenario, built, with the taps of each list named under the bench
    key taps replaced by the rows given there (source, destination, delay, gain I, gain Q)."""
    model_case = {key: value for key, value in case.items() if key != "bench"}
    try:
        scenario = model_cli.Scenario(yaml.safe_dump(model_case)).build()
    except (model_cli.ScenarioError, ListError, ValueError) as error:
        raise RunError(f"{name}: {error}") from None
    for number, rows in ((case.get("bench") or {}).get("taps") or {}).items():
        if number not in range(len(scenario.schedule)) or not isinstance(rows, list) or not rows \
                or any(not isinstance(row, list) or len(row) != 5 for row in rows):
            raise RunError(f"{name}: taps of list {number} must be rows of source, destination, delay, "
                           f"gain I and gain Q for a list of the scenario")
        try:
            taps = [Tap(source, destination, delay, (gain_i, gain_q))
                    for source, destination, delay, gain_i, gain_q in rows]
            compiled = compile_list(taps, scenario.params)
        except (ListError, ValueError) as error:
            raise RunError(f"{name}: taps of list {number}: {error}") from None
        scenario.schedule[number] = (scenario.schedule[number][0], compiled)
    return scenario


def build_model_files(case, name, outdir):
    """Strip the testbench's own keys and let the model write the scenario files."""
    model_case = {key: value for key, value in case.items() if key != "bench"}
    outdir.mkdir(parents=True, exist_ok=True)
    if (case.get("bench") or {}).get("taps"):
        scenario = model_scenario(case, name)
        hexio.write_hex(outdir / "ports.hex", scenario.ports)
        hexio.write_hex(outdir / "expected.hex", scenario.outputs(scenario.live()))
        hexio.write_hex(outdir / "expected_a0.hex", scenario.outputs(scenario.live("a")))
        hexio.write_hex(outdir / "expected_b0.hex", scenario.outputs(scenario.live("b")))
        (outdir / "host.txt").write_text(scenario.host_script(), encoding="ascii")
        (outdir / "scenario.txt").write_text(scenario.settings(), encoding="ascii")
        return
    stripped = outdir.parent / "scenario.yaml"
    stripped.write_text(yaml.safe_dump(model_case, sort_keys=False), encoding="utf-8")
    environment = dict(os.environ, PYTHONPATH=str(ROOT / "model"))
    command = [sys.executable, "-m", "korat_model.cli", "build", str(stripped), str(outdir)]
    result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True)
    if result.returncode != 0:
        raise RunError(f"{name}: model build failed\n{result.stdout}{result.stderr}")


def read_scenario_txt(path):
    values = {}
    if not path.exists():
        raise RunError(f"missing {path}")
    for line in path.read_text(encoding="ascii").splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        values[fields[0]] = fields[1:]
    for key in ("samples", "frame", "first_check"):
        if key not in values or len(values[key]) != 1 or not values[key][0].isdigit():
            raise RunError(f"{path}: no usable '{key}' line")
    return {key: int(values[key][0]) for key in ("samples", "frame", "first_check")}


def write_bench(case, name, files, rundir):
    """Settings for the simulation, from the model's scenario.txt and the YAML."""
    scenario = read_scenario_txt(files / "scenario.txt")
    for key in ("samples", "frame"):
        if key in case and case[key] != scenario[key]:
            raise RunError(f"{name}: {key} is {case[key]} in the YAML and {scenario[key]} in scenario.txt")
    for required in ("ports.hex", "expected.hex", "expected_a0.hex", "expected_b0.hex", "host.txt"):
        if not (files / required).exists():
            raise RunError(f"{name}: the model wrote no {required}")

    bench = case.get("bench") or {}
    known = {"ci", "preroll", "tail", "usb_stall", "window", "skew_ps", "wander_period", "host_before",
             "host_after", "host_insert", "wall_s", "reset_us", "core_reset", "narrow_ps", "cable",
             "sdram_window_ps", "sdram_stuck", "taps", "defines"}
    unknown = set(bench) - known
    if unknown:
        raise RunError(f"{name}: unknown bench keys {sorted(unknown)}")

    lines = [f"samples {scenario['samples']}", f"frame {scenario['frame']}",
             f"first_check {scenario['first_check']}", f"preroll {bench.get('preroll', 2048)}",
             f"tail {bench.get('tail', 64)}", f"reset_ps {float(bench.get('reset_us', 2.0)) * 1e6:.0f}",
             f"usb_stall {bench.get('usb_stall', 0.05)}", f"seed {case.get('seed', 1)}",
             f"window {bench.get('window', 16)}", f"files {files}"]

    converter = case.get("converter") or {}
    for group in ("a", "b"):
        settings = converter.get(group) or {}
        lines.append(f"delay_ps {group} {settings.get('delay_ps', 0)}")
        lines.append(f"wander_ps {group} {settings.get('wander_ps', 0)}")
        period = (bench.get("wander_period") or {}).get(group)
        if period is not None:
            lines.append(f"wander_period {group} {period}")
        for lane, skew in ((bench.get("skew_ps") or {}).get(group) or {}).items():
            lines.append(f"skew_ps {group} {lane} {skew}")
        for lane, width in ((bench.get("narrow_ps") or {}).get(group) or {}).items():
            if lane not in range(9) or not 0 < float(width) < BIT_PS:
                raise RunError(f"{name}: narrow_ps {group} lane {lane} of {width} ps, lanes 0 to 8 and "
                               f"widths below a bit ({BIT_PS:.0f} ps) only")
            lines.append(f"narrow_ps {group} {lane} {width}")

    cable = bench.get("cable")
    if cable is not None:
        if set(cable) != {"from", "to", "delay_ps"} or cable["from"] not in ("a", "b") \
                or cable["to"] not in ("a", "b") or float(cable["delay_ps"]) < 0:
            raise RunError(f"{name}: cable needs from and to (a or b) and delay_ps")
        lines.append(f"cable {cable['from']} {cable['to']} {cable['delay_ps']}")

    link = rundir / "link_words.txt"
    link.write_text("".join(" ".join(f"{words[index]:06x}" for words in LINK_WORDS) + "\n"
                            for index in range(patterns.MARKER_PERIOD)), encoding="ascii")
    lines.append(f"link_words {link}")

    for item in case.get("events") or []:
        kind = item.get("kind")
        if kind not in ("clock_stop", "swallowed_edge", "divider_slip") or item.get("group") not in ("a", "b"):
            raise RunError(f"{name}: unsupported event {item}")
        lines.append(f"event {item['group']} {kind} {item['at_index']} {item.get('samples', 0)}")

    lines.extend(sdram_options(bench, name))

    reset = bench.get("core_reset")
    if reset is not None:
        anchor = restart_anchor(reset, scenario, name)
        lines.append(f"core_reset {reset['kind']} {reset['at_index']}")
        if reset["kind"] in HOLD_US:
            lines.append(f"core_reset_hold_ps {reset_hold_us(reset) * 1e6:.0f}")
        lines.append(f"restart {anchor}")

    host = rundir / "host.txt"
    script = host_lines(bench, files, name)
    cable_group = (bench.get("cable") or {}).get("to")
    if any(line.split()[:1] == ["REALIGN"] and line.split()[1:] != [cable_group] for line in script):
        check_delay_zero(case, name)
    host.write_text("".join(line + "\n" for line in script), encoding="ascii")
    lines.append(f"host {host}")

    path = rundir / "bench.txt"
    path.write_text("\n".join(lines) + "\n", encoding="ascii")
    return path, scenario


def host_lines(bench, files, name):
    """The model's host script with the scenario's own lines before, inside and after it."""
    script = (files / "host.txt").read_text(encoding="ascii").splitlines()
    for insert in bench.get("host_insert") or []:
        place = "before" if "before" in insert else "after"
        anchor = str(insert.get(place, ""))
        if anchor not in script:
            raise RunError(f"{name}: host_insert {place} '{anchor}', but the host script has no such line")
        at = script.index(anchor) + (place == "after")
        script[at:at] = [str(line) for line in insert.get("lines") or []]
    before = [str(line) for line in bench.get("host_before") or []]
    after = [str(line) for line in bench.get("host_after") or []]
    lines = []
    for line in before + script + after:
        lines.extend(memory_expect(line, bench, name) if line.startswith("MEM_EXPECT") else [line])
    return lines


# SDRAM DEVICE OPTIONS
def sdram_options(bench, name):
    """A read window of the devices' own, valid from and to picoseconds after the edge
    before the one that takes the data, and a DQ line of one device stuck at a level."""
    lines = []
    window = bench.get("sdram_window_ps")
    if window is not None:
        if not (isinstance(window, list) and len(window) == 2 and 1800 <= window[0] < window[1] <= 9312):
            raise RunError(f"{name}: sdram_window_ps must be [from, to] with 1800 <= from < to <= 9312")
        lines.append(f"sdram_window {float(window[0])} {float(window[1])}")
    stuck = bench.get("sdram_stuck")
    if stuck is not None:
        if not (isinstance(stuck, dict) and set(stuck) == {"device", "bit", "level"}
                and stuck["device"] in range(4) and stuck["bit"] in range(16) and stuck["level"] in (0, 1)):
            raise RunError(f"{name}: sdram_stuck needs device (0 to 3), bit (0 to 15) and level (0 or 1)")
        lines.append(f"sdram_stuck {stuck['device']} {stuck['bit']} {stuck['level']}")
    return lines


# MEMORY TEST RESULTS
MEM_RESULTS = {"words": 0x3046, "first": 0x3047, "low": 0x3048, "high": 0x3049, "devices": 0x3050, "lines": 0x3060}
SATURATE_32 = 0xFFFFFFFF


def memory_expect(line, bench, name):
    """MEM_EXPECT base length seed [WRITE | INVERTED] becomes reads of every result register,
    the failing-line masks among them, with the values that the memory test must give
    against the pattern of patterns.py.
    The words read are the pattern with a stuck line applied, or their inverse with
    INVERTED (a read at a step outside the window), and a write pass alone gives zeros."""
    fields = line.split()
    try:
        base, length, seed = (int(field, 16) for field in fields[1:4])
    except ValueError:
        raise RunError(f"{name}: '{line}' does not parse") from None
    mode = fields[4] if len(fields) == 5 else "READ"
    if len(fields) not in (4, 5) or any(len(field) != 8 for field in fields[1:4]) \
            or mode not in ("READ", "WRITE", "INVERTED"):
        raise RunError(f"{name}: '{line}' does not parse")
    if not (0 < length and base + length <= patterns.RANK_WORDS and 0 < seed < 1 << 31):
        raise RunError(f"{name}: '{line}' names no legal memory test")

    if mode == "WRITE":
        words = first = low = high = 0
        devices = lines = [0] * patterns.DEVICES
    else:
        stuck = bench.get("sdram_stuck")
        expected = patterns.memory_words(seed, length)
        received = []
        for word in expected:
            if mode == "INVERTED":
                word ^= (1 << patterns.MEMORY_WORD_BITS) - 1
            if stuck is not None:
                place = patterns.DEVICE_BITS * stuck["device"] + stuck["bit"]
                word = word & ~(1 << place) | stuck["level"] << place
            received.append(word)
        errors = patterns.memory_errors(received, seed)
        words = min(length, SATURATE_32)
        devices = [min(count, SATURATE_32) for count in errors["devices"]]
        lines = errors["lines"]
        if errors["first"] is None:
            first = low = high = 0
        else:
            offset, value = errors["first"]
            first = 1 << 31 | base + offset
            low, high = value & 0xFFFFFFFF, value >> 32

    reads = [(MEM_RESULTS["words"], words), (MEM_RESULTS["first"], first), (MEM_RESULTS["low"], low),
             (MEM_RESULTS["high"], high)]
    reads += [(MEM_RESULTS["devices"] + device, count) for device, count in enumerate(devices)]
    reads += [(MEM_RESULTS["lines"] + device, mask) for device, mask in enumerate(lines)]
    return [f"# {line}"] + [f"R {address:04x} {value:08x} ffffffff" for address, value in reads]


def check_delay_zero(case, name):
    """A realigned group reads zeros for a while, and the expected files with a group at zero
    hold for those samples only when every tap has delay 0."""
    scenario = model_scenario(case, name)
    if any(tap.delay for _, compiled in scenario.schedule for tap in compiled.taps):
        raise RunError(f"{name}: a REALIGN line needs lists whose taps all have delay 0")


# CORE RESET
def restart_anchor(reset, scenario, name):
    """The timeline restarts at the first frame sync after the reset. The reset must end
    well before that sync, so it has to start at least 256 samples ahead of it, and a
    pin held low or a reference stopped (hold_us) must end 256 samples before it too."""
    if not {"kind", "at_index"} <= set(reset) <= {"kind", "at_index", "hold_us"} \
            or reset["kind"] not in ("pin", "pll", "core_pll", "ref_stop") \
            or ("hold_us" in reset and (reset["kind"] not in ("pin", "ref_stop") or not 0 < float(reset["hold_us"]))):
        raise RunError(f"{name}: core_reset needs kind (pin, pll, core_pll or ref_stop) and at_index, "
                       f"and hold_us is for pin and ref_stop only")
    index, frame = int(reset["at_index"]), scenario["frame"]
    end = index + int(reset_hold_us(reset) * 15.36) + 1
    anchor = (end // frame + 1) * frame
    if anchor - end < 256 or anchor >= scenario["samples"]:
        raise RunError(f"{name}: a core reset from index {index} to {end} leaves no clean restart at index {anchor}")
    return anchor


def reset_hold_us(reset):
    """Time for which the reset pin is held low or the chassis reference stopped."""
    return float(reset.get("hold_us", HOLD_US.get(reset["kind"], 0.0)))


HOLD_US = {"pin": 1.0, "ref_stop": 2.0}


def restart_file(case, name, anchor, flags_path, out_path):
    """Expected words from the restart anchor on. The model has no restart, so it runs
    the ports from the anchor on as a new run whose index 0 is the anchor, with the list
    in force at the reset swapped in at index 0, later lists at their own swaps and the
    live flags of the first pass."""
    scenario = model_scenario(case, name)
    at_index = case["bench"]["core_reset"]["at_index"]
    active = [compiled for t0, compiled in scenario.schedule if t0 <= at_index]
    later = [(t0 - anchor, compiled) for t0, compiled in scenario.schedule if t0 > at_index]
    if not active or any(t0 <= 0 for t0, _ in later):
        raise RunError(f"{name}: a core reset needs a list in force at the reset and no swap before the restart")

    live = np.zeros((scenario.samples, 2), dtype=bool)
    rows = 0
    for line in flags_path.read_text(encoding="ascii").splitlines():
        fields = line.split()
        if len(fields) != 4 or not all(field.isdigit() for field in fields):
            raise RunError(f"{name}: {flags_path} has an unparsed line '{line}'")
        index, seen, live_a, live_b = map(int, fields)
        live[index] = (seen and live_a, seen and live_b)
        rows += 1
    # A group on a cable reads zeros in the port stream, because our markers reach it late.
    cable = case["bench"].get("cable")
    if cable is not None:
        live[:, "ab".index(cable["to"])] = False
    if rows != scenario.samples:
        raise RunError(f"{name}: {flags_path} has {rows} lines, expected {scenario.samples}")

    outputs = engine.run(scenario.ports[anchor:], [(0, active[-1])] + later, live=live[anchor:], params=scenario.params)
    hexio.write_hex(out_path, outputs)


# VERILATOR BUILD
def build_simulator(sources, label, defines=()):
    """Build once per set of sources and flags; an unchanged set reuses the binary."""
    flags = list(VERILATOR_FLAGS) + [f"-D{name}" for name in defines]
    digest = hashlib.sha256(" ".join(flags).encode())
    for path in sources:
        digest.update(str(path).encode())
        digest.update(Path(path).read_bytes())
    key = digest.hexdigest()[:16]
    objdir = BUILD / f"obj_{label}"
    binary = objdir / "Vkorat_tb"
    stamp = objdir / "stamp"
    if binary.exists() and stamp.exists() and stamp.read_text() == key:
        return binary
    objdir.mkdir(parents=True, exist_ok=True)
    command = ["verilator", *flags, "--Mdir", str(objdir), *[str(path) for path in sources]]
    print(f"build: verilator with {len(sources)} sources into {objdir}", flush=True)
    log = objdir / "build.log"
    with open(log, "w", encoding="utf-8") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.exists():
        tail = "".join(log.read_text(encoding="utf-8", errors="replace").splitlines(True)[-30:])
        raise RunError(f"verilator build failed, see {log}\n{tail}")
    stamp.write_text(key)
    return binary


# ONE SCENARIO
def simulate(binary, bench, rundir, log, wall, name):
    """Runs one simulation and returns its verdict and latency from the closing lines."""
    start = time.time()
    with open(log, "w", encoding="utf-8") as handle:
        try:
            extra = os.environ.get("KORAT_TB_PLUSARGS", "").split()
            result = subprocess.run([str(binary), f"+bench={bench}", *extra], cwd=rundir, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=wall)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    text = log.read_text(encoding="utf-8", errors="replace")
    lines = text.splitlines()
    summary = [SUMMARY.match(line) for line in lines]
    summary = [match for match in summary if match]
    latency = [LATENCY.match(line) for line in lines]
    latency = [int(match.group(1)) for match in latency if match]

    for line in lines:
        if line.startswith(("FAIL", "latency:", "live:", "stale:", "probe:", "scenario:", "host:", "restart:",
                            "capture:", "sdram:", "reset:", "rate:", "pattern:", "cable:", "led:")) \
                or SUMMARY.match(line):
            print(f"  {line}")
    elapsed = time.time() - start
    if code is None:
        print(f"  {name}: time-out after {wall:.0f} s of wall time")
        return False, None
    if len(summary) != 1:
        print(f"  {name}: no closing 'N passed, N failed' line (exit code {code})")
        print("".join(f"    {line}\n" for line in lines[-15:]), end="")
        return False, None
    passed, failed = int(summary[0].group(1)), int(summary[0].group(2))
    ok = code == 0 and failed == 0 and passed > 0
    print(f"  {name}: {'pass' if ok else 'FAIL'} in {elapsed:.0f} s, exit code {code}", flush=True)
    return ok, (latency[0] if latency else None)


def run_case(path, binary, files_override=None):
    case = load_case(path)
    name = Path(path).stem
    defines = case_defines(case, name)
    if defines:
        binary = defined_simulator(defines)
    rundir = BUILD / name
    rundir.mkdir(parents=True, exist_ok=True)
    files = Path(files_override).resolve() if files_override else rundir / "files"
    if not files_override:
        build_model_files(case, name, files)
    bench, scenario = write_bench(case, name, files, rundir)
    wall = float((case.get("bench") or {}).get("wall_s", 1800))
    print(f"run: {name} ({scenario['samples']} samples, frame {scenario['frame']})", flush=True)

    if not (case.get("bench") or {}).get("core_reset"):
        return simulate(binary, bench, rundir, rundir / "sim.log", wall, name)

    # A core reset takes two passes: the first records the live flags, the second
    # checks the outputs after the restart against a model run built from them.
    flags = rundir / "live_first.txt"
    first = rundir / "bench_first.txt"
    first.write_text(bench.read_text(encoding="ascii") + f"live_out {flags}\n", encoding="ascii")
    flags.unlink(missing_ok=True)
    simulate(binary, first, rundir, rundir / "sim_first.log", wall, f"{name} first pass")
    if not flags.exists():
        print(f"  {name}: FAIL, the first pass wrote no live flags")
        return False, None

    anchor = int(next(line.split()[1] for line in bench.read_text(encoding="ascii").splitlines()
                      if line.startswith("restart ")))
    expected = rundir / "restart.hex"
    restart_file(case, name, anchor, flags, expected)
    with open(bench, "a", encoding="ascii") as handle:
        handle.write(f"restart_file {expected}\nrestart_flags {flags}\n")
    return simulate(binary, bench, rundir, rundir / "sim.log", wall, name)


def latency_agrees(results):
    """One latency for every scenario, as every output within a scenario already agrees."""
    measured = {latency for _, _, latency in results if latency is not None}
    if len(measured) <= 1:
        return True
    print("FAIL latency differs between scenarios: " +
          ", ".join(f"{name} {latency}" for name, _, latency in results if latency is not None))
    return False


# LANE COUNT
# Every scenario runs on the nine-lane build with 104 taps. A case with another lane count or tap
# limit would load a model that differs from the RTL, so it is refused.
BUILD_LANES, BUILD_TAP_LIMIT = 9, 104


def check_build(path):
    case = load_case(path)
    lanes, tap_limit = case.get("lanes", BUILD_LANES), case.get("tap_limit", BUILD_TAP_LIMIT)
    if (lanes, tap_limit) != (BUILD_LANES, BUILD_TAP_LIMIT):
        raise RunError(f"{Path(path).stem}: lanes {lanes} and tap_limit {tap_limit}, "
                       f"the design builds with {BUILD_LANES} and {BUILD_TAP_LIMIT}")


# DEFINES
# A scenario can name RTL build options (bench key defines). Its simulator is built from the
# sources and flags of the scenario set's own, with the defines added, when the scenario runs.
KNOWN_DEFINES = {"TAP_FLOP_LINES"}
simulator_base = {}
simulator_lock = threading.Lock()


def case_defines(case, name):
    defines = (case.get("bench") or {}).get("defines") or []
    if not isinstance(defines, list) or not set(defines) <= KNOWN_DEFINES:
        raise RunError(f"{name}: defines must be a list drawn from {sorted(KNOWN_DEFINES)}")
    return tuple(sorted(defines))


def defined_simulator(defines):
    if not simulator_base:
        raise RunError(f"a scenario with defines {list(defines)} needs the sources of a scenario set")
    label = simulator_base["label"] + "_" + "_".join(name.lower() for name in defines)
    with simulator_lock:
        return build_simulator(simulator_base["sources"], label, defines)


def case_simulator(cases, sources, label):
    for case in cases:
        check_build(case)
        case_defines(load_case(case), Path(case).stem)
    simulator_base.update(sources=sources, label=label)
    return build_simulator(sources, label)


def selected_cases(args):
    if args.cases:
        return [Path(case) for case in args.cases]
    # Full-length runs (long_*) go through tb/long_runs.py.
    # Bus case files (name ending in _cases) feed the unit testbenches and are no scenarios.
    cases = sorted(path for path in CASES.glob("*.yaml")
                   if not path.name.startswith(("model_", "long_")) and not path.stem.endswith("_cases"))
    if args.ci:
        cases = [path for path in cases if (load_case(path).get("bench") or {}).get("ci")]
    if not cases:
        raise RunError("no scenario selected")
    return cases


def main():
    parser = argparse.ArgumentParser(description="Run top-level testbench scenarios.")
    parser.add_argument("cases", nargs="*", help="scenario YAML files")
    parser.add_argument("--ci", action="store_true", help="run the scenarios whose bench key ci is true")
    parser.add_argument("--release", action="store_true", help="run every scenario")
    parser.add_argument("--design", help="file listing design sources to use in place of rtl/ and sim/ecp5/")
    parser.add_argument("--files", help="use these scenario files instead of the model's")
    parser.add_argument("--build", help="output folder (default build/tb)")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("KORAT_TB_CASES", "4")),
                        help="scenarios run side by side (default 4, or KORAT_TB_CASES)")
    args = parser.parse_args()

    global BUILD
    if args.build:
        BUILD = Path(os.path.abspath(args.build))

    results = []
    try:
        cases = selected_cases(args)
        if args.design:
            design = [Path(path).resolve() for path in Path(args.design).read_text().split()]
        else:
            design = design_sources()
        label = "alt" if args.design else "rtl"
        binary = case_simulator(cases, [ROOT / source for source in TB_SOURCES] + design, label)

        def run_one(case):
            output.buffer = io.StringIO()
            try:
                result = (case.stem, *run_case(case, binary, args.files))
            except RunError as error:
                print(f"  {case.stem}: FAIL\n{error}")
                result = (case.stem, False, None)
            except Exception as error:
                print(f"  {case.stem}: FAIL, the runner stopped: {error!r}")
                result = (case.stem, False, None)
            text, output.buffer = output.buffer.getvalue(), None
            return result, text

        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            for result, text in pool.map(run_one, cases):
                builtins.print(text, end="", flush=True)
                results.append(result)
    except RunError as error:
        print(f"FAIL {error}")
        print("0 passed, 1 failed")
        return 1

    latency_ok = latency_agrees(results)
    passed = sum(1 for _, ok, _ in results if ok)
    failed = len(results) - passed + (0 if latency_ok else 1)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
