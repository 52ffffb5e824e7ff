import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "route_heatmap.py"
CASE = ROOT / "tests" / "cases" / "heatmap"


def run(log, prefix, *options):
    return subprocess.run([sys.executable, SCRIPT, str(log), str(prefix), *options],
                          capture_output=True, text=True)


def test_lowest_pass_and_bands():
    # pass 6 has the fewest overused wires: 2 and 1 in column 1, 1 in column 2, 3 in column 3
    result = run(CASE / "route.log", CASE / "hm", "--rows", "0,3,6", "--columns", "0,2,4",
                 "--window", "0,0,2,6")
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert lines[0] == "lowest pass 6: 4 overused wires, map total 7"
    assert lines[2].split()[-4:] == ["2", "1", "3", "43%"]
    assert lines[3].split()[-4:] == ["1", "3", "4", "57%"]
    assert lines[4] == "window x 0-2, y 0-6: 3, 43% of the map"


def test_first_pass_limit():
    # from pass 7 on, pass 7 is the lowest
    result = run(CASE / "route.log", CASE / "hm", "--first", "7")
    assert result.returncode == 0, result.stderr
    assert result.stdout.startswith("lowest pass 7: 7 overused wires, map total 7")


def test_missing_map_fails(tmp_path):
    shutil.copy(CASE / "route.log", tmp_path / "route.log")
    shutil.copy(CASE / "hm_congestion_by_coordinate_5.csv", tmp_path / "hm_congestion_by_coordinate_5.csv")
    result = run(tmp_path / "route.log", tmp_path / "hm")
    assert result.returncode != 0
    assert "no heatmap" in result.stderr


def test_log_without_passes_fails(tmp_path):
    (tmp_path / "route.log").write_text("Info: Routing..\n")
    result = run(tmp_path / "route.log", CASE / "hm")
    assert result.returncode != 0
    assert "has no router2 pass" in result.stderr


def test_missing_log_fails(tmp_path):
    result = run(tmp_path / "route.log", CASE / "hm")
    assert result.returncode != 0
    assert "no route log" in result.stderr


def test_bad_field_fails(tmp_path):
    shutil.copy(CASE / "route.log", tmp_path / "route.log")
    (tmp_path / "hm_congestion_by_coordinate_6.csv").write_text("0,1,x,\n")
    result = run(tmp_path / "route.log", tmp_path / "hm")
    assert result.returncode != 0
    assert "not a count" in result.stderr
