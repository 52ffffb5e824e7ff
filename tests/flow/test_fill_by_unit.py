import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "fill_by_unit.py"
CASES = ROOT / "tests" / "cases"


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True,
                          text=True, cwd=ROOT)


def row(stdout, unit):
    line = next(line for line in stdout.splitlines() if line.startswith(unit + " "))
    return [int(value) for value in line[len(unit):].split()]


def test_units_of_the_project_file():
    result = run(CASES / "fill_netlist.json", "--units", ROOT / "flow" / "fill_units.txt")
    assert result.returncode == 0, result.stderr
    # LUT4, CCU2C, DPR16X4, FF, DP16KD, MULT
    assert row(result.stdout, "tap multipliers") == [1, 0, 1, 5, 0, 1]
    assert row(result.stdout, "lane sums and chain") == [0, 1, 0, 1, 0, 0]
    assert row(result.stdout, "history") == [0, 0, 0, 1, 1, 0]
    assert row(result.stdout, "transmit side") == [1, 0, 0, 0, 0, 0]
    assert row(result.stdout, "receive side") == [0, 0, 0, 1, 0, 0]
    assert row(result.stdout, "(top level)") == [0, 0, 0, 1, 0, 0]
    assert row(result.stdout, "total") == [2, 1, 1, 9, 1, 1]


def test_depth_folds_generate_indices():
    result = run(CASES / "fill_netlist.json", "--depth", "3")
    assert result.returncode == 0, result.stderr
    assert row(result.stdout, "u_core.u_taps.tap_lane[*]") == [1, 1, 1, 6, 0, 1]
    assert row(result.stdout, "u_rx.groups[*].u_group") == [0, 0, 0, 1, 0, 0]
    assert row(result.stdout, "u_tx") == [1, 0, 0, 0, 0, 0]
    assert "tap_lane[0]" not in result.stdout

    kept = run(CASES / "fill_netlist.json", "--depth", "3", "--keep-indices")
    assert kept.returncode == 0, kept.stderr
    assert row(kept.stdout, "u_core.u_taps.tap_lane[0]") == [0, 0, 0, 3, 0, 0]
    assert row(kept.stdout, "u_core.u_taps.tap_lane[1]") == [1, 1, 1, 3, 0, 1]


def test_registers_of_one_unit():
    result = run(CASES / "fill_netlist.json", "--registers", "u_core.u_taps.tap_lane[*].mult[*].u_mult")
    assert result.returncode == 0, result.stderr
    registers = result.stdout.split("by register")[1].splitlines()
    # flops, of them fed straight from a flop, unit copies, register
    assert any(line.split() == ["4", "1", "3", "gain_ring[*]"] for line in registers)
    assert any(line.split() == ["1", "1", "1", "many.line"] for line in registers)


def test_fails_on_missing_file():
    result = run(CASES / "fill_absent.json")
    assert result.returncode != 0
    assert "cannot read" in result.stderr


def test_fails_without_korat_top():
    result = run(CASES / "fill_no_top.json")
    assert result.returncode != 0
    assert "no module korat_top" in result.stderr


def test_fails_without_cells_of_the_six_types():
    result = run(CASES / "fill_no_cells.json")
    assert result.returncode != 0
    assert "has no cell of type" in result.stderr


def test_fails_when_totals_miss_a_cell():
    result = run(CASES / "fill_nameless.json")
    assert result.returncode != 0
    assert "misses cells" in result.stderr and "LUT4 1" in result.stderr
    assert "total" not in result.stdout


def test_fails_on_kept_hierarchy():
    result = run(CASES / "fill_hierarchical.json")
    assert result.returncode != 0
    assert "not flattened" in result.stderr


def test_fails_on_bad_units_file_or_empty_unit():
    result = run(CASES / "fill_netlist.json", "--units", CASES / "fill_units_bad.txt")
    assert result.returncode != 0
    assert "line 1" in result.stderr
    result = run(CASES / "fill_netlist.json", "--registers", "u_bridge")
    assert result.returncode != 0
    assert "no flip-flop in unit u_bridge" in result.stderr
