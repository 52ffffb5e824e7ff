import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
COMPARE = ROOT / "flow" / "compare_runs.py"

RECORD = {
    "name": "seed 84",
    "seed": "84",
    "mode": "release",
    "netlist_sha256": "7a88dba01799734e",
    "place_options": "--placer heap --placer-heap-beta 0.7 --placer-heap-cell-placement-timeout 0",
    "route_options": "--router router2 --threads 2 --router2-heatmap build/pnr/seed84/heatmap --box-margin 8",
    "route_status": "0",
    "host_cpu": "AMD EPYC",
    "nextpnr": "/usr/local/bin/nextpnr-ecp5",
    "nextpnr_sha256": "1" * 64,
    "nextpnr_version": '"nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)',
    "route_pass1": "iter=1 wires=1229803 overused=91353 overuse=105646 archfail=NA",
    "sha256:flow/pnr.sh": "2" * 64,
    "sha256:constraints/korat.lpf": "3" * 64,
}


def write(folder, record):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "run.info").write_text("".join(f"{key}={value}\n" for key, value in record.items()))
    return folder


def compare(first, second):
    return subprocess.run([sys.executable, str(COMPARE), str(first), str(second)],
                          capture_output=True, text=True, timeout=60)


def test_same_records_match(tmp_path):
    other = dict(RECORD, name="seed 84 again",
                 route_options=RECORD["route_options"].replace("build/pnr/seed84", "build/a/seed84"))
    result = compare(write(tmp_path / "a", RECORD), write(tmp_path / "b", other))
    assert result.returncode == 0, result.stdout
    assert "all 10 fields match" in result.stdout


@pytest.mark.parametrize("field", ["host_cpu", "nextpnr_sha256", "nextpnr_version", "route_pass1",
                                   "sha256:flow/pnr.sh", "sha256:constraints/korat.lpf", "netlist_sha256"])
def test_changed_field_is_named(tmp_path, field):
    value = "4" * 64 if field.startswith("sha256") else RECORD[field] + "x"
    result = compare(write(tmp_path / "a", RECORD), write(tmp_path / "b", dict(RECORD, **{field: value})))
    assert result.returncode == 1, result.stdout
    assert result.stdout.startswith(f"{field}\n"), result.stdout
    assert "1 of 10 fields differ" in result.stdout


def test_script_used_by_one_run_only(tmp_path):
    other = dict(RECORD, **{"sha256:flow/route_watch.py": "5" * 64})
    result = compare(write(tmp_path / "a", RECORD), write(tmp_path / "b", other))
    assert result.returncode == 1
    assert "(not used)" in result.stdout


# A field missing from both records must not count as a match.
@pytest.mark.parametrize("field", ["host_cpu", "nextpnr_sha256", "nextpnr_version", "route_pass1",
                                   "sha256:flow/pnr.sh"])
@pytest.mark.parametrize("both", [False, True], ids=["one", "both"])
def test_missing_field_is_an_error(tmp_path, field, both):
    short = {key: value for key, value in RECORD.items() if key != field}
    result = compare(write(tmp_path / "a", short if both else RECORD), write(tmp_path / "b", short))
    assert result.returncode == 2, result.stdout
    assert "FAIL" in result.stdout and "no " in result.stdout


def test_empty_field_is_an_error(tmp_path):
    empty = dict(RECORD, host_cpu="")
    result = compare(write(tmp_path / "a", empty), write(tmp_path / "b", empty))
    assert result.returncode == 2
    assert "no host_cpu" in result.stdout


@pytest.mark.parametrize("text", ["colour blue\n", "seed=84\n", "sha256:flow/pnr.sh=abc\n"],
                         ids=["unparsed", "twice", "short_hash"])
def test_bad_record_is_an_error(tmp_path, text):
    folder = write(tmp_path / "a", RECORD)
    with open(folder / "run.info", "a") as record:
        record.write(text)
    result = compare(folder, write(tmp_path / "b", RECORD))
    assert result.returncode == 2, result.stdout


def test_missing_record_is_an_error(tmp_path):
    (tmp_path / "a").mkdir()
    result = compare(tmp_path / "a", write(tmp_path / "b", RECORD))
    assert result.returncode == 2
    assert "missing" in result.stdout
