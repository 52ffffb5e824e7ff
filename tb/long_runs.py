#!/usr/bin/env python3

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

import numpy as np
import yaml

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tb"))
sys.path.insert(0, str(ROOT / "model"))

# The machine is shared, so the Verilator build takes three jobs unless told otherwise.
os.environ.setdefault("KORAT_TB_JOBS", "3")

import run as runner  # noqa: E402
from korat_model import cli as model_cli, engine, hexio  # noqa: E402

CASES = ["long_capture_104", "long_lists_104", "long_relock_104"]
OWN_KEYS = ("expected_from",)


# APPLIED FLAGS
# The model refuses board events with delayed taps, because an output then mixes
# inputs from both sides of a drop and no single expected file fits an index. Such
# a case runs twice. The first pass records the live flags that the core applied,
# and the second pass checks every output against a model run on the port streams
# masked by those flags and by the event windows, which is the rule that the
# testbench applies per index to delay-0 lists.
def event_windows(case, samples):
    dead = np.zeros((samples, 2), dtype=bool)
    for item in case.get("events") or []:
        group = "ab".index(item["group"])
        first = int(item["at_index"])
        last = first + int(item.get("samples", 0)) if item["kind"] == "clock_stop" else first + 1
        dead[first:min(last, samples), group] = True
    return dead


def read_flags(path, samples, name):
    if not path.exists():
        raise runner.RunError(f"{name}: the first pass wrote no live flags")
    live = np.zeros((samples, 2), dtype=bool)
    rows = 0
    for line in path.read_text(encoding="ascii").splitlines():
        fields = line.split()
        if len(fields) != 4 or not all(field.isdigit() for field in fields):
            raise runner.RunError(f"{name}: {path} has an unparsed line '{line}'")
        index, seen, live_a, live_b = map(int, fields)
        live[index] = (seen and live_a, seen and live_b)
        rows += 1
    if rows != samples:
        raise runner.RunError(f"{name}: {path} has {rows} lines, expected {samples}")
    return live


def applied_flags_files(case, model_case, name, flags, files, outdir, first_check):
    scenario = model_cli.Scenario(yaml.safe_dump(model_case)).build()
    live = read_flags(flags, scenario.samples, name) & ~event_windows(case, scenario.samples)

    # Both groups down at one index reads as zeros in the testbench, which a delayed
    # tap does not give, so such a case is refused here.
    both = np.flatnonzero(~live[first_check:, 0] & ~live[first_check:, 1])
    if both.size:
        raise runner.RunError(f"{name}: both groups down at index {first_check + both[0]}, "
                              "which the applied-flag reference cannot check")

    outdir.mkdir(parents=True, exist_ok=True)
    outputs = engine.run(scenario.ports, scenario.schedule, live=live, params=scenario.params)
    hexio.write_hex(outdir / "expected.hex", outputs)
    for other in ("expected_a0.hex", "expected_b0.hex"):
        (outdir / other).unlink(missing_ok=True)
        (outdir / other).symlink_to("expected.hex")
    for kept in ("ports.hex", "host.txt", "scenario.txt"):
        (outdir / kept).unlink(missing_ok=True)
        (outdir / kept).symlink_to(files / kept)
    down = (~live[first_check:]).sum(axis=0)
    print(f"  {name}: reference from the applied flags, group A down on {down[0]} and group B on {down[1]} "
          f"checked indices", flush=True)


def run_applied_flags(path, binary):
    case = runner.load_case(path)
    name = Path(path).stem
    rundir = runner.BUILD / name
    rundir.mkdir(parents=True, exist_ok=True)
    model_case = {key: value for key, value in case.items() if key not in ("bench", "events", *OWN_KEYS)}
    bench_case = {key: value for key, value in case.items() if key not in OWN_KEYS}
    files = rundir / "files"
    runner.build_model_files(model_case, name, files)
    bench, scenario = runner.write_bench(bench_case, name, files, rundir)
    wall = float((case.get("bench") or {}).get("wall_s", 1800))
    print(f"run: {name} ({scenario['samples']} samples, frame {scenario['frame']}), two passes", flush=True)

    # First pass, flags only. Its output checks use the unmasked model and are not the verdict.
    flags = rundir / "live_first.txt"
    flags.unlink(missing_ok=True)
    first = rundir / "bench_first.txt"
    first.write_text(bench.read_text(encoding="ascii") + f"live_out {flags}\n", encoding="ascii")
    runner.simulate(binary, first, rundir, rundir / "sim_first.log", wall, f"{name} first pass")
    print(f"  {name}: the first pass only records the flags, its checks use the model without the drops",
          flush=True)

    masked = rundir / "files_applied"
    applied_flags_files(case, model_case, name, flags, files, masked, scenario["first_check"])

    # Second pass, every output against the masked model, and the same flags again.
    second_flags = rundir / "live_second.txt"
    second_flags.unlink(missing_ok=True)
    second = rundir / "bench_second.txt"
    lines = [f"files {masked}" if line.startswith("files ") else line
             for line in bench.read_text(encoding="ascii").splitlines()]
    second.write_text("\n".join(lines) + f"\nlive_out {second_flags}\n", encoding="ascii")
    ok, latency = runner.simulate(binary, second, rundir, rundir / "sim.log", wall, name)
    if not second_flags.exists() or second_flags.read_bytes() != flags.read_bytes():
        print(f"  {name}: FAIL, the second pass applied other live flags than the first")
        return False, latency
    return ok, latency


# ONE CASE
def run_one(name, binary):
    path = runner.CASES / f"{name}.yaml"
    case = runner.load_case(path)
    if case.get("expected_from") == "applied_flags":
        return run_applied_flags(path, binary)
    if "expected_from" in case:
        raise runner.RunError(f"{name}: unknown expected_from {case['expected_from']!r}")
    return runner.run_case(path, binary)


def main():
    parser = argparse.ArgumentParser(description="Run the full-length top-level scenarios.")
    parser.add_argument("cases", nargs="*", default=CASES, help=f"case names (default {' '.join(CASES)})")
    parser.add_argument("--build", default=str(ROOT / "build" / "long"), help="output folder")
    parser.add_argument("--jobs", type=int, default=3, help="cases run side by side")
    parser.add_argument("--one", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()

    runner.BUILD = Path(os.path.abspath(args.build))
    runner.BUILD.mkdir(parents=True, exist_ok=True)
    unknown = [name for name in args.cases if not (runner.CASES / f"{name}.yaml").exists()]
    if unknown:
        print(f"FAIL no scenario {', '.join(unknown)}")
        print("0 passed, 1 failed")
        return 1

    # The parent builds the simulator, so the cases run side by side reuse the binary.
    try:
        sources = [ROOT / source for source in runner.TB_SOURCES] + runner.design_sources()
        binary = runner.case_simulator([runner.CASES / f"{name}.yaml" for name in args.cases], sources, "rtl")
    except runner.RunError as error:
        print(f"FAIL {error}")
        print("0 passed, 1 failed")
        return 1

    if args.one:
        try:
            ok, latency = run_one(args.cases[0], binary)
        except runner.RunError as error:
            print(f"  {args.cases[0]}: FAIL\n{error}", flush=True)
            ok = False
        return 0 if ok else 1

    # Each case runs in its own process and log, at most --jobs at once.
    pending = list(args.cases)
    running = {}
    results = {}
    start = time.time()
    while pending or running:
        while pending and len(running) < max(1, args.jobs):
            name = pending.pop(0)
            log = runner.BUILD / f"{name}.out"
            handle = open(log, "w", encoding="utf-8")
            command = [sys.executable, __file__, "--one", "--build", str(runner.BUILD), name]
            running[name] = (subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT), handle, log)
            print(f"start: {name}, log {log}", flush=True)
        time.sleep(5)
        for name, (process, handle, log) in list(running.items()):
            if process.poll() is None:
                continue
            handle.close()
            results[name] = process.returncode == 0
            print(log.read_text(encoding="utf-8", errors="replace"), end="", flush=True)
            print(f"done: {name} {'pass' if results[name] else 'FAIL'} at {(time.time() - start) / 60.0:.1f} min",
                  flush=True)
            del running[name]

    passed = sum(results.values())
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
