import math
import os
import re
import shlex
import shutil
import subprocess
import time

import pytest

from test_pnr_flow import ROOT, pnr, probe, unrouted  # noqa: F401 (probe is a fixture)

ROUTE_RESULTS = ["route.log", "report.json", "routed.json", "korat.config", "korat.bit", "placement.png"]
REFUSAL = "pnr: no finished placement to reuse in"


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
