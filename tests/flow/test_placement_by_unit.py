import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "placement_by_unit.py"


def cell(kind, site, connections, directions):
    return {"type": kind, "attributes": {"NEXTPNR_BEL": site}, "connections": connections,
            "port_directions": directions}


def placed(tmp_path, cells, name="placed.json"):
    path = tmp_path / name
    path.write_text(json.dumps({"modules": {"top": {"cells": cells, "netnames": {}}}}))
    return path


def units(tmp_path):
    path = tmp_path / "units.txt"
    path.write_text("u_a  unit a\nu_a.u_b[*]  unit b\n")
    return path


def run(tmp_path, *placements, window="0,0,5,5"):
    return subprocess.run([sys.executable, str(SCRIPT), "--units", str(units(tmp_path)), "--window", window,
                           *placements], capture_output=True, text=True, timeout=60)


# A flop of unit a at (2,2) drives a LUT of unit b at (7,3) and a flop of unit a at (3,6).
CELLS = {
    "u_a.state_TRELLIS_FF_Q": cell("TRELLIS_FF", "X2/Y2/SLICEA", {"Q": [10], "DI": [11]},
                                   {"Q": "output", "DI": "input"}),
    "u_a.u_b[3].sum_LUT4_Z": cell("TRELLIS_COMB", "X7/Y3/SLICEB", {"A": [10], "F": [11]},
                                  {"A": "input", "F": "output"}),
    "u_a.copy_TRELLIS_FF_Q": cell("TRELLIS_FF", "X3/Y6/SLICEC", {"DI": [10]}, {"DI": "input"}),
}


def test_counts_window_and_wire(tmp_path):
    result = run(tmp_path, f"one={placed(tmp_path, CELLS)}")
    assert result.returncode == 0, result.stderr
    rows = {line.split("|")[1].strip(): [field.strip() for field in line.split("|")[2:-1]]
            for line in result.stdout.splitlines() if line.startswith("| unit") or line.startswith("| total")}
    # net 10 spans x 2 to 7 and y 2 to 6, net 11 x 2 to 7 and y 2 to 3
    assert rows["unit a"] == ["2", "x 2-3, y 2-6", "1", "9"]
    assert rows["unit b"] == ["1", "x 7-7, y 3-3", "0", "6"]
    assert rows["total"] == ["3", "", "1", "15"]


def test_unplaced_cell_fails(tmp_path):
    cells = dict(CELLS)
    cells["u_a.loose_TRELLIS_FF_Q"] = cell("TRELLIS_FF", "", {"DI": [10]}, {"DI": "input"})
    result = run(tmp_path, f"one={placed(tmp_path, cells)}")
    assert result.returncode != 0
    assert "without a site" in result.stderr


def test_netlist_without_directions_fails(tmp_path):
    cells = {name: dict(value, port_directions={}) for name, value in CELLS.items()}
    result = run(tmp_path, f"one={placed(tmp_path, cells)}")
    assert result.returncode != 0
    assert "no net has a driver" in result.stderr


def test_placement_without_label_fails(tmp_path):
    result = run(tmp_path, str(placed(tmp_path, CELLS)))
    assert result.returncode != 0
    assert "LABEL=PATH" in result.stderr
