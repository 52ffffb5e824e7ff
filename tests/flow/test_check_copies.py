import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "flow" / "check_copies.py"
KEEP = {"keep": "00000000000000000000000000000001"}


def flop(data, output):
    return {"type": "TRELLIS_FF", "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
            "connections": {"CLK": [2], "DI": [data], "Q": [output]}}


def lut(data, output):
    return {"type": "LUT4", "port_directions": {"A": "input", "Z": "output"},
            "connections": {"A": [data], "Z": [output]}}


def run(tmp_path, cells, netnames):
    netlist = {"modules": {"top": {"attributes": {"top": "1"}, "ports": {}, "cells": cells,
                                   "netnames": netnames}}}
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps(netlist))
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def test_copies_with_own_loads_pass(tmp_path):
    cells = {"a_reg": flop(3, 4), "b_reg": flop(3, 5), "a_load": lut(4, 6), "b_load": lut(5, 7)}
    result = run(tmp_path, cells, {"a": {"bits": [4], "attributes": KEEP}, "b": {"bits": [5], "attributes": KEEP}})
    assert result.returncode == 0, result.stderr
    assert "2 kept registers" in result.stdout


def test_bypassed_copy_fails(tmp_path):
    cells = {"a_reg": flop(3, 4), "b_reg": flop(3, 5), "a_load": lut(4, 6), "b_load": lut(4, 7)}
    result = run(tmp_path, cells, {"a": {"bits": [4], "attributes": KEEP}, "b": {"bits": [5], "attributes": KEEP}})
    assert result.returncode != 0
    assert "b bits [0]" in result.stdout


def test_netlist_without_copies_fails(tmp_path):
    cells = {"a_reg": flop(3, 4), "a_load": lut(4, 6)}
    result = run(tmp_path, cells, {"a": {"bits": [4], "attributes": {}}})
    assert result.returncode != 0
    assert "nothing to check" in result.stderr


def test_missing_port_direction_fails(tmp_path):
    cells = {"a_reg": flop(3, 4), "a_load": {"type": "LUT4", "port_directions": {}, "connections": {"A": [4]}}}
    result = run(tmp_path, cells, {"a": {"bits": [4], "attributes": KEEP}})
    assert result.returncode != 0


def test_folded_copy_fails(tmp_path):
    cells = {"a_reg": flop(3, 4), "a_load": lut(4, 6)}
    result = run(tmp_path, cells, {"a": {"bits": [4, 4], "attributes": KEEP}})
    assert result.returncode != 0
    assert "a bit 1 is the same flip-flop as a bit 0" in result.stdout


def test_copy_shared_by_two_registers_fails(tmp_path):
    cells = {"a_reg": flop(3, 4), "a_load": lut(4, 6)}
    result = run(tmp_path, cells, {"a": {"bits": [4], "attributes": KEEP}, "b": {"bits": [4], "attributes": KEEP}})
    assert result.returncode != 0
    assert "b bit 0 is the same flip-flop as a bit 0" in result.stdout
