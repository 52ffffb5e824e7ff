import importlib.util
import random
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
WATCH = ROOT / "flow" / "route_watch.py"
REPORT = ROOT / "flow" / "report_pnr.py"
CASES = ROOT / "tests" / "cases"

POLL = 0.05


def load_watch():
    spec = importlib.util.spec_from_file_location("route_watch", WATCH)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


watch = load_watch()


# RULE AS WRITTEN
# A lowest count that recurs keeps the pass where it was first reached, as the run records give
# it (seed 61 of runs/018 reaches 186 at passes 44 and 46 and is recorded as "186 at pass 44").
def rule(passes):
    for index, (number, count) in enumerate(passes):
        seen = passes[:index + 1]
        lowest = min(wires for _, wires in seen)
        reached = min(pass_number for pass_number, wires in seen if wires == lowest)
        if number >= 40 and number - reached >= 15 and count > max(2 * lowest, lowest + 100):
            return number, count, lowest, reached
    return None


def pass_line(number, count):
    return f"Info:     iter={number} wires={1100000 + 500 * number} overused={count} overuse={count} archfail=NA\n"


# Falls to lowest at lowest_pass, then takes the counts in after, one a pass
def turned(lowest, lowest_pass, after):
    fall = [(number, lowest + 40 * (lowest_pass - number)) for number in range(1, lowest_pass + 1)]
    return fall + [(lowest_pass + 1 + index, count) for index, count in enumerate(after)]


# SYNTHETIC ROUTES
def test_falling_route_never_fires():
    passes = [(number, int(80000 * 0.7 ** number)) for number in range(1, 101)]
    assert passes[-1][1] == 0
    assert watch.diverged(passes) is None


def test_route_that_wanders_under_its_bound_never_fires():
    passes = turned(150, 30, [220, 260, 300, 290, 250, 200] * 12)
    assert max(count for _, count in passes[30:]) == 300
    assert watch.diverged(passes) is None


def test_route_that_turns_fires_at_first_pass_over_its_bound():
    # lowest 300 at pass 30 and a bound of 600, crossed at pass 46 when age and pass already hold
    passes = turned(300, 30, [320 + 20 * index for index in range(30)])
    first = next(number for number, count in passes[30:] if count > 600)
    assert first == 46
    assert watch.diverged(passes) == (46, 620, 300, 30)


def test_route_over_its_bound_early_fires_at_pass_40():
    passes = turned(200, 20, [1000 + 100 * index for index in range(30)])
    assert watch.diverged(passes[:39]) is None
    assert watch.diverged(passes) == (40, 2900, 200, 20)


def test_route_over_its_bound_fires_fifteen_passes_after_lowest():
    passes = turned(200, 50, [5000] * 20)
    assert watch.diverged(passes[:64]) is None
    assert watch.diverged(passes) == (65, 5000, 200, 50)


def test_new_lowest_restarts_the_count_of_passes():
    passes = turned(300, 20, [700] * 12 + [250] + [700] * 20)
    assert passes[32] == (33, 250)
    assert watch.diverged(passes) == (48, 700, 250, 33)


def test_recurring_lowest_keeps_its_first_pass():
    passes = turned(300, 30, [400, 300] + [650] * 20)
    assert watch.diverged(passes) == (45, 650, 300, 30)


# BOUNDARIES
@pytest.mark.parametrize("first, fires", [(39, False), (40, True)])
def test_first_pass(first, fires):
    passes = turned(100, 10, [5000] * (first - 10))
    assert passes[-1][0] == first
    assert (watch.diverged(passes) is not None) == fires


@pytest.mark.parametrize("age, fires", [(14, False), (15, True)])
def test_passes_since_lowest(age, fires):
    passes = turned(100, 45, [5000] * age)
    assert passes[-1][0] - 45 == age
    assert (watch.diverged(passes) is not None) == fires


# Below a lowest of 100 the margin of 100 wires sets the bound, above it twice the lowest does.
@pytest.mark.parametrize("lowest, bound", [(0, 100), (1, 101), (20, 120), (99, 199), (100, 200),
                                           (101, 202), (500, 1000), (1500, 3000)])
def test_bound(lowest, bound):
    assert bound == max(2 * lowest, lowest + 100)
    at_bound = turned(lowest, 20, [lowest + 1] * 19 + [bound])
    assert at_bound[-1] == (40, bound)
    assert watch.diverged(at_bound) is None
    assert watch.diverged(at_bound[:-1] + [(40, bound + 1)]) == (40, bound + 1, lowest, 20)


def test_random_routes_against_the_rule():
    generator = random.Random(18)
    fired = 0
    for _ in range(400):
        lowest = generator.choice([0, 1, 5, 50, 99, 100, 101, 186, 700, 3000])
        lowest_pass = generator.randint(5, 60)
        count = lowest
        after = []
        for _ in range(generator.randint(0, 60)):
            count = max(lowest, count + generator.choice([-60, -5, 0, 1, 5, 30, 60]))
            after.append(count)
        passes = turned(lowest, lowest_pass, after)
        expected = rule(passes)
        fired += expected is not None
        assert watch.diverged(passes) == expected, passes
    assert 100 < fired < 300


# PROJECT ROUTE LOGS
# Pass lines cut from the route logs of runs/016 to runs/018 with
# grep -E '^Info:\s+iter=' build/pnr/seedN/route.log, and the three pass lines quoted in runs/019.
CONVERGED = {
    "route_016_seed61.log": 101,
    "route_016_seed62.log": 42,
    "route_016_seed63.log": 62,
    "route_016_seed64.log": 49,
    "route_017_seed61.log": 53,
    "route_018_seed62.log": 56,
}

# Lowest count, its pass, last count and last pass of each stopped route, as its run record gives them
STOPPED = {
    "route_017_seed62.log": (1500, 20, 12534, 43),
    "route_017_seed63.log": (294, 33, 14558, 68),
    "route_017_seed64.log": (159, 39, 12167, 77),
    "route_018_seed61.log": (186, 44, 1178, 69),
    "route_018_seed63.log": (375, 29, 3026, 47),
    "route_018_seed64.log": (2804, 14, 2862, 17),
    "route_019_seed61_nine_lanes.log": (995, 20, 9635, 38),
}

# First pass where the rule holds, worked out by hand from the case files
FIRES = {
    "route_017_seed62.log": (40, 10617, 1500, 20),
    "route_017_seed63.log": (48, 652, 294, 33),
    "route_017_seed64.log": (54, 446, 159, 39),
    "route_018_seed61.log": (59, 516, 186, 44),
    "route_018_seed63.log": (44, 1767, 375, 29),
}


def case_passes(name):
    text = (CASES / name).read_text()
    passes = watch.passes_of(text)
    assert len(passes) == len(text.splitlines()), name
    return passes


@pytest.mark.parametrize("name", sorted(CONVERGED))
def test_converged_route_never_fires(name):
    passes = case_passes(name)
    assert passes[-1] == (CONVERGED[name], 0)
    assert [number for number, _ in passes] == list(range(1, CONVERGED[name] + 1))
    assert watch.diverged(passes) is None
    assert rule(passes) is None


@pytest.mark.parametrize("name", sorted(STOPPED))
def test_stopped_route_matches_its_record(name):
    passes = case_passes(name)
    lowest, lowest_pass, last, last_pass = STOPPED[name]
    assert min(count for _, count in passes) == lowest
    assert min(number for number, count in passes if count == lowest) == lowest_pass
    assert passes[-1] == (last_pass, last)


@pytest.mark.parametrize("name", sorted(FIRES))
def test_stopped_route_fires(name):
    passes = case_passes(name)
    assert watch.diverged(passes) == FIRES[name]
    assert rule(passes) == FIRES[name]


# Seed 64 of runs/018 was stopped at pass 17 and the nine-lane route of runs/019 at pass 38, both
# before the first pass at which the rule may act.
@pytest.mark.parametrize("name", ["route_018_seed64.log", "route_019_seed61_nine_lanes.log"])
def test_route_stopped_before_pass_40_does_not_fire(name):
    passes = case_passes(name)
    assert passes[-1][0] < 40
    assert watch.diverged(passes) is None


def test_route_018_seed61_near_its_bound():
    passes = dict(case_passes("route_018_seed61.log"))
    assert passes[56] == 372 == 2 * 186
    assert passes[57] > 372 and passes[58] > 372
    assert watch.diverged(sorted(passes.items())[:58]) is None


# WATCH ON A RUNNING ROUTE
WATCH_MAIN = """
import importlib.util, sys
spec = importlib.util.spec_from_file_location("route_watch", sys.argv[1])
watch = importlib.util.module_from_spec(spec)
spec.loader.exec_module(watch)
watch.POLL_SECONDS = float(sys.argv[2])
sys.argv = [sys.argv[1]] + sys.argv[3:]
sys.exit(watch.main())
"""


def start_watch(log, pid, note=None):
    command = [sys.executable, "-c", WATCH_MAIN, str(WATCH), str(POLL), str(log), str(pid)]
    if note:
        command += ["--note", str(note)]
    return subprocess.Popen(command, cwd=ROOT)


def append(log, text, pause=0.0):
    with open(log, "a") as handle:
        handle.write(text)
    time.sleep(pause)


def stop(*processes):
    for process in processes:
        if process.poll() is None:
            process.kill()
            process.wait()


@pytest.mark.parametrize("own_note", [False, True], ids=["default_note", "note_option"])
def test_watch_stops_diverging_route(tmp_path, own_note):
    log = tmp_path / "route.log"
    note = tmp_path / "stopped.txt" if own_note else tmp_path / "route.log.diverged"
    lines = (CASES / "route_018_seed61.log").read_text().splitlines(keepends=True)
    route = subprocess.Popen(["sleep", "600"])
    watcher = start_watch(log, route.pid, note if own_note else None)
    try:
        # before the log exists
        time.sleep(4 * POLL)
        assert watcher.poll() is None

        # up to the pass before the rule holds
        for line in lines[:58]:
            append(log, line, 0.005)
        time.sleep(10 * POLL)
        assert route.poll() is None
        assert not note.exists()

        # A pass line can be read half written, so the firing line goes in two writes.
        head, tail = lines[58].split("overused=51")
        append(log, head + "overused=51", 6 * POLL)
        assert route.poll() is None
        append(log, "".join([tail] + lines[59:]))

        assert route.wait(timeout=10) == -signal.SIGTERM
        assert watcher.wait(timeout=10) == 0
    finally:
        stop(route, watcher)
    assert note.read_text() == "diverged at pass 59: 516 overused wires, lowest 186 at pass 44\n"
    if own_note:
        assert not (tmp_path / "route.log.diverged").exists()


def test_watch_leaves_converging_route_alone(tmp_path):
    log = tmp_path / "route.log"
    finish = tmp_path / "finish"
    route = subprocess.Popen([sys.executable, "-c", "import os, sys, time\n"
                              "while not os.path.exists(sys.argv[1]): time.sleep(0.01)\n", str(finish)])
    watcher = start_watch(log, route.pid)
    try:
        for line in (CASES / "route_018_seed62.log").read_text().splitlines(keepends=True):
            append(log, line, 0.005)
        time.sleep(10 * POLL)
        assert route.poll() is None
        assert watcher.poll() is None

        # Reap the route before waiting on the watch, because a zombie still answers kill(pid, 0).
        finish.touch()
        assert route.wait(timeout=10) == 0
        assert watcher.wait(timeout=10) == 0
    finally:
        stop(route, watcher)
    assert not (tmp_path / "route.log.diverged").exists()


# REPORT OF A STOPPED ROUTE
RUN_INFO = """name=seed 61
seed=61
mode=release
netlist=build/synth/korat_top.json
netlist_sha256=f07b03847124361c
floorplan=constraints/floorplan.py
synchronisers=constraints/synchronisers.py
place_options=--placer heap --placer-heap-beta 0.7 --placer-heap-cell-placement-timeout 0
route_options=--router router2 --threads 2 --box-margin 8
place_status=0
place_seconds=1430
route_status=diverged
route_seconds=600
route_limit=3600
bitstream=none
"""

NOTE = "diverged at pass 59: 516 overused wires, lowest 186 at pass 44\n"


def diverged_run(folder, note=NOTE):
    folder.mkdir()
    (folder / "run.info").write_text(RUN_INFO)
    passes = (CASES / "route_018_seed61.log").read_text()
    (folder / "route.log").write_text("Info: Running router2...\nInfo: Running main router loop...\n" + passes)
    if note is not None:
        (folder / "route.log.diverged").write_text(note)
    return folder


def report(folder):
    return subprocess.run([sys.executable, str(REPORT), str(folder)], cwd=ROOT,
                          capture_output=True, text=True, timeout=60)


def test_diverged_route_is_a_failure_with_its_note(tmp_path):
    result = report(diverged_run(tmp_path / "run"))
    assert result.returncode == 1
    assert "* seed 61: not routed, stopped: " + NOTE.strip() + "\n" in result.stdout
    assert re.search(r"^\| seed 61 \| release \| no \| 69 \| 1,178 at pass 69 \|", result.stdout, re.M), result.stdout
    assert "timing not met in seed 61" in result.stderr
    assert "could not be read" not in result.stderr


def test_diverged_route_without_note_is_refused(tmp_path):
    result = report(diverged_run(tmp_path / "run", note=None))
    assert result.returncode != 0
    assert "route.log.diverged: missing" in result.stdout
    assert "1 report(s) could not be read" in result.stderr


@pytest.mark.parametrize("note", ["", "route stopped by hand\n", "pass 59: 516 overused wires\n",
                                  "\x00\x00\x00\x00\n"],
                         ids=["empty", "other_text", "no_verdict", "zeros"])
def test_garbled_note_is_refused(tmp_path, note):
    result = report(diverged_run(tmp_path / "run", note=note))
    assert result.returncode != 0
    assert "route.log.diverged: not understood" in result.stdout
    assert "1 report(s) could not be read" in result.stderr


def test_cut_short_note_is_refused(tmp_path):
    result = report(diverged_run(tmp_path / "run", note="diverged at pass 59: 516 overu"))
    assert result.returncode != 0
    assert "route.log.diverged: not understood" in result.stdout
