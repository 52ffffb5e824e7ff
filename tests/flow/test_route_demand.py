import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DEMAND = ROOT / "flow" / "route_demand.py"


def cell(kind, bel, connections, directions):
    return {"type": kind, "attributes": {"NEXTPNR_BEL": bel}, "connections": connections,
            "port_directions": directions}


def netlist(tmp_path):
    # u_a.d at (10, 10) drives u_b.s at (13, 14) and u_c.s at (10, 12): one net with a 4 x 5
    # box, so its half perimeter of 9 tiles spreads 9 / 20 over each of its 20 tiles.
    cells = {
        "u_a.d": cell("TRELLIS_FF", "X10/Y10/SLICEA.FF0", {"Q": [2]}, {"Q": "output"}),
        "u_b.s": cell("TRELLIS_COMB", "X13/Y14/SLICEA.COMB0", {"A": [2]}, {"A": "input"}),
        "u_c.s": cell("TRELLIS_COMB", "X10/Y12/SLICEB.COMB0", {"A": [2]}, {"A": "input"}),
    }
    path = tmp_path / "placed.json"
    path.write_text(json.dumps({"modules": {"top": {"attributes": {"top": 1}, "cells": cells,
                                                    "netnames": {}}}}))
    return path


def run(*args):
    return subprocess.run([sys.executable, str(DEMAND), *map(str, args)], capture_output=True,
                          text=True)


def test_demand_of_one_net(tmp_path):
    result = run(netlist(tmp_path), "--window", "0,0,20,20")
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert "1 nets" in lines[0]
    window = next(line for line in lines if line.startswith("window"))
    assert "demand 9 tiles of wire" in window
    assert any(line.split()[-1] == "u_a" and "100.0%" in line for line in lines)


def test_window_that_misses_the_net(tmp_path):
    result = run(netlist(tmp_path), "--window", "30,30,40,40")
    assert result.returncode != 0 or "demand 0 tiles" in result.stdout


def test_fails_on_missing_or_unplaced_netlist(tmp_path):
    assert run(tmp_path / "absent.json").returncode != 0
    empty = tmp_path / "empty.json"
    empty.write_text(json.dumps({"modules": {"top": {"attributes": {"top": 1}, "cells": {}}}}))
    result = run(empty)
    assert result.returncode != 0
    assert "no placed cell" in result.stderr
    bad = run(netlist(tmp_path), "--window", "1,2,3")
    assert bad.returncode != 0
