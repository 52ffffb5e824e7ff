import hashlib
import math
import os
import re
import shlex
import shutil
import subprocess
import time

import pytest

from test_pnr_flow import (CLOCKS, RELEASE_ENV, ROOT, copy_run, pnr, probe,  # noqa: F401 (probe is a fixture)
                           report, unrouted)

ROUTE_RESULTS = ["route.log", "report.json", "routed.json", "korat.config", "korat.bit", "placement.png"]
REFUSAL = "pnr: no finished placement to reuse in"
REUSE_NOTE = "routed again on the placement of an earlier run"


def run_info(folder):
    fields = [line.split("=", 1) for line in (folder / "run.info").read_text().splitlines()]
    assert len({key for key, _ in fields}) == len(fields), fields
    return dict(fields)


def set_field(folder, key, value=None):
    path = folder / "run.info"
    text, count = re.subn(rf"^{key}=.*\n", "" if value is None else f"{key}={value}\n", path.read_text(),
                          flags=re.M)
    assert count == 1, key
    path.write_text(text)


def snapshot(folder):
    files = {path.name: (path.read_bytes(), path.stat().st_mtime_ns) for path in sorted(folder.iterdir())}
    return folder.stat().st_mtime_ns, files


def reuse(probe, folder, lpf=None):
    return pnr(probe["netlists"]["clean"], lpf or probe["lpfs"]["slow"], folder, REUSE_PLACEMENT="1")


# ROUTE CUT SHORT, ROUTED AGAIN
# The earlier run is the probe's own, with its route stopped at the limit. Its place and route
# times are set to values that no run of the probe can give, so that a time measured afresh
# stands out.
@pytest.fixture(scope="module")
def reused(probe, tmp_path_factory):
    folder = unrouted(probe, tmp_path_factory.mktemp("reuse") / "run", 124)
    shutil.copy2(probe["work"] / "clean" / "placed.json", folder)
    set_field(folder, "place_seconds", "4321")
    set_field(folder, "route_seconds", "3600")
    before = snapshot(folder)[1]

    start = time.time_ns()
    began = time.monotonic()
    result = reuse(probe, folder)
    return {"folder": folder, "before": before, "result": result, "start": start,
            "seconds": time.monotonic() - began}


def test_reuse_routes_again(reused):
    result = reused["result"]
    folder = reused["folder"]
    assert result.returncode == 0, result.stdout + result.stderr
    assert "| seed 1 | release | yes |" in result.stdout
    assert "Info: Routing complete" in (folder / "route.log").read_text()
    for name in ROUTE_RESULTS:
        assert (folder / name).stat().st_mtime_ns > reused["start"], name


@pytest.mark.parametrize("name", ["placed.json", "place.log"])
def test_reuse_keeps_placement(reused, probe, name):
    path = reused["folder"] / name
    assert (path.read_bytes(), path.stat().st_mtime_ns) == reused["before"][name]
    assert path.read_bytes() == (probe["work"] / "clean" / name).read_bytes()


def test_reuse_takes_over_place_seconds(reused):
    info = run_info(reused["folder"])
    assert info["place_status"] == "0"
    assert info["place_seconds"] == "4321"


def test_reuse_records_the_new_route(reused):
    folder = reused["folder"]
    info = run_info(folder)
    assert (folder / "run.info").stat().st_mtime_ns > reused["start"]
    assert info["route_status"] == "0"
    assert 0 <= int(info["route_seconds"]) <= math.ceil(reused["seconds"])
    assert info["bitstream"] == f"{folder}/korat.bit"


# A missing LPF stops the route before it writes anything, so every result found afterwards
# would be left over from the earlier route.
def test_reuse_clears_earlier_route_results(probe, tmp_path):
    folder = tmp_path / "run"
    shutil.copytree(probe["work"] / "clean", folder)
    kept = {name: (folder / name).read_bytes() for name in ("placed.json", "place.log")}

    result = reuse(probe, folder, lpf=tmp_path / "missing.lpf")
    assert REFUSAL not in result.stderr
    assert result.returncode != 0
    assert "Failed to open LPF file" in (folder / "route.log").read_text()
    for name in ROUTE_RESULTS[1:]:
        assert not (folder / name).exists(), name
    for name, content in kept.items():
        assert (folder / name).read_bytes() == content, name
    info = run_info(folder)
    assert info["route_status"] != "0"
    assert info["bitstream"] == "none"


# REFUSALS
REFUSALS = {
    "no_placement": lambda folder: (folder / "placed.json").unlink(),
    "no_run_record": lambda folder: (folder / "run.info").unlink(),
    "no_place_seconds": lambda folder: set_field(folder, "place_seconds"),
    "failed_placement": lambda folder: set_field(folder, "place_status", "1"),
    "no_place_status": lambda folder: set_field(folder, "place_status"),
}


@pytest.mark.parametrize("change", REFUSALS.values(), ids=REFUSALS.keys())
def test_reuse_refused(probe, tmp_path, change):
    folder = tmp_path / "run"
    shutil.copytree(probe["work"] / "clean", folder)
    change(folder)
    before = snapshot(folder)

    result = reuse(probe, folder)
    assert result.returncode == 2, result.stdout + result.stderr
    assert f"{REFUSAL} {folder}" in result.stderr
    assert snapshot(folder) == before


def test_reuse_of_missing_folder_leaves_nothing(probe, tmp_path):
    result = reuse(probe, tmp_path / "run")
    assert result.returncode == 2
    assert not (tmp_path / "run").exists()


# PLACEMENT OF ANOTHER SEED OR NETLIST
def refused_unchanged(result, folder, before):
    assert result.returncode == 2, result.stdout + result.stderr
    assert result.stderr.strip()
    assert snapshot(folder) == before


def earlier_run(probe, tmp_path):
    folder = tmp_path / "run"
    shutil.copytree(probe["work"] / "clean", folder)
    return folder


@pytest.mark.parametrize("given, recorded", [("2", "1"), ("1", "10"), ("10", "1")],
                         ids=["other_seed", "recorded_longer", "given_longer"])
def test_reuse_of_other_seed_refused(probe, tmp_path, given, recorded):
    folder = earlier_run(probe, tmp_path)
    set_field(folder, "seed", recorded)
    before = snapshot(folder)

    result = pnr(probe["netlists"]["clean"], probe["lpfs"]["slow"], folder, seed=given, REUSE_PLACEMENT="1")
    refused_unchanged(result, folder, before)


def test_reuse_of_other_netlist_refused(probe, tmp_path):
    folder = earlier_run(probe, tmp_path)
    before = snapshot(folder)

    result = pnr(probe["netlists"]["late"], probe["lpfs"]["slow"], folder, REUSE_PLACEMENT="1")
    refused_unchanged(result, folder, before)


# The record keeps 16 hex digits, so a line holding the whole digest is not the same netlist.
def test_reuse_with_whole_digest_refused(probe, tmp_path):
    folder = earlier_run(probe, tmp_path)
    digest = hashlib.sha256(probe["netlists"]["clean"].read_bytes()).hexdigest()
    assert run_info(folder)["netlist_sha256"] == digest[:16]
    set_field(folder, "netlist_sha256", digest)
    before = snapshot(folder)

    result = reuse(probe, folder)
    refused_unchanged(result, folder, before)


def test_reuse_of_missing_netlist_refused(probe, tmp_path):
    folder = earlier_run(probe, tmp_path)
    before = snapshot(folder)

    result = pnr(tmp_path / "missing.json", probe["lpfs"]["slow"], folder, REUSE_PLACEMENT="1")
    refused_unchanged(result, folder, before)


# DEFAULT NETLIST
# The flow runs in a tree of its own whose build/synth/korat_top.json is a probe netlist, because
# the default path must not touch the build folder of the checkout.
def default_tree(probe, tmp_path, variant):
    tree = tmp_path / "tree"
    (tree / "build" / "synth").mkdir(parents=True)
    (tree / "flow").symlink_to(ROOT / "flow")
    shutil.copy(probe["netlists"][variant], tree / "build" / "synth" / "korat_top.json")
    return tree


def pnr_default_netlist(probe, tree, folder):
    environment = {key: value for key, value in os.environ.items() if key not in RELEASE_ENV + ["NETLIST"]}
    environment.update(LPF=str(probe["lpfs"]["slow"]), OUT=str(folder), CLOCKS=CLOCKS, FLOORPLAN="none",
                       THREADS="1", TMPDIR="/tmp", REUSE_PLACEMENT="1")
    return subprocess.run(["bash", "flow/pnr.sh", "1"], cwd=tree, env=environment, capture_output=True,
                          text=True, timeout=600)


def test_reuse_checks_default_netlist(probe, tmp_path):
    folder = earlier_run(probe, tmp_path)
    tree = default_tree(probe, tmp_path, "clean")

    result = pnr_default_netlist(probe, tree, folder)
    assert result.returncode == 0, result.stdout + result.stderr
    info = run_info(folder)
    assert info["netlist"] == "build/synth/korat_top.json"
    assert info["placement"] == "reused"


def test_reuse_of_other_default_netlist_refused(probe, tmp_path):
    folder = earlier_run(probe, tmp_path)
    tree = default_tree(probe, tmp_path, "late")
    before = snapshot(folder)

    result = pnr_default_netlist(probe, tree, folder)
    refused_unchanged(result, folder, before)


# PLACEMENT LINE AND REPORT NOTE
def test_reuse_appends_placement_line(reused):
    lines = (reused["folder"] / "run.info").read_text().splitlines()
    assert lines[-1] == "placement=reused"
    assert sum(line.startswith("placement=") for line in lines) == 1


def test_reuse_is_noted_in_report(reused):
    assert f"* seed 1: {REUSE_NOTE}" in reused["result"].stdout


def test_fresh_run_has_no_placement_line(probe):
    assert "placement" not in run_info(probe["work"] / "clean")
    assert REUSE_NOTE not in probe["runs"]["clean"].stdout


def test_report_notes_only_reused_run(probe, tmp_path):
    fresh = copy_run(probe, "clean", tmp_path / "fresh")
    again = copy_run(probe, "clean", tmp_path / "again")
    set_field(again, "name", "again")
    with open(again / "run.info", "a") as info:
        info.write("placement=reused\n")

    result = report(fresh, again)
    assert result.returncode == 0, result.stdout + result.stderr
    assert f"* again: {REUSE_NOTE}" in result.stdout
    assert result.stdout.count(REUSE_NOTE) == 1


PLACEMENTS = {"empty": "placement=\n", "fresh": "placement=fresh\n", "capital": "placement=Reused\n",
              "trailing_space": "placement=reused \n", "leading_space": "placement= reused\n",
              "number": "placement=1\n"}


@pytest.mark.parametrize("lines", PLACEMENTS.values(), ids=PLACEMENTS.keys())
def test_report_refuses_other_placement(probe, tmp_path, lines):
    folder = copy_run(probe, "clean", tmp_path / "run")
    with open(folder / "run.info", "a") as info:
        info.write(lines)

    result = report(folder)
    assert result.returncode != 0
    assert "placement is not understood" in result.stdout + result.stderr


def test_report_refuses_second_placement_line(probe, tmp_path):
    folder = copy_run(probe, "clean", tmp_path / "run")
    with open(folder / "run.info", "a") as info:
        info.write("placement=fresh\nplacement=reused\n")

    result = report(folder)
    assert result.returncode != 0
    assert "placement given twice" in result.stdout + result.stderr


# RELEASE
def test_release_clears_reuse_placement():
    environment = {key: value for key, value in os.environ.items()
                   if not key.startswith("MAKE") and key != "MFLAGS"}
    environment["REUSE_PLACEMENT"] = "1"
    result = subprocess.run(["make", "-n", "release"], cwd=ROOT, env=environment, capture_output=True,
                            text=True, timeout=60)
    assert result.returncode == 0, result.stderr

    commands = re.findall(r"\bdo\s+(.*?)\bbash flow/pnr\.sh\b", result.stdout.replace("\\\n", " "))
    assert len(commands) == 1, result.stdout
    words = shlex.split(commands[0])
    assert all(re.fullmatch(r"\w+=.*", word) for word in words), words
    settings = dict(word.split("=", 1) for word in words)
    assert settings.get("REUSE_PLACEMENT") == ""
