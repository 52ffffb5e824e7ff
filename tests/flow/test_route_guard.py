import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
GUARD = ROOT / "flow" / "route_guard.py"


def routing(*steps):
    return ";".join(f"{wire};{pip};1" for wire, pip in steps)


def design():
    nets = {
        "hop": [("X1/Y1/Q0", ""), ("X1/Y1/H02E0001", "X1/Y1/Q0->H02E0001"), ("X3/Y1/M1", "X3/Y1/H02E0001->M1")],
        "data": [("X5/Y5/Q1", ""), ("X5/Y5/V02N0101", "X5/Y5/Q1->V02N0101"), ("X5/Y3/DI0", "X5/Y3/V02N0101->DI0")],
        "enable": [("X7/Y7/F0", ""), ("X7/Y7/CE0", "X7/Y7/F0->CE0")],
    }
    netnames = {name: {"hide_name": 0, "bits": [index + 2], "attributes": {"ROUTING": routing(*steps)}}
                for index, (name, steps) in enumerate(nets.items())}
    netnames["unused"] = {"hide_name": 0, "bits": [9], "attributes": {"ROUTING": " "}}
    cells = {
        "first": {"type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": "X1/Y1/SLICEA.FF0"}, "connections": {"Q": [2]}},
        "second": {"type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": "X3/Y1/SLICEA.FF1"},
                   "connections": {"M": [2], "CE": [4]}},
    }
    return {"modules": {"top": {"netnames": netnames, "cells": cells}}}


def write(path, netlist):
    path.write_text(json.dumps(netlist))
    return path


def guard(tmp_path, after, repaired=None, log=None, before=None):
    command = [sys.executable, str(GUARD), str(write(tmp_path / "before.json", before or design())),
               str(write(tmp_path / "after.json", after))]
    if repaired is not None:
        (tmp_path / "repair.json").write_text(json.dumps({"nets": [{"net": name} for name in repaired]}))
        command += ["--repaired", str(tmp_path / "repair.json")]
    if log is not None:
        (tmp_path / "repair.log").write_text(log)
        command += ["--log", str(tmp_path / "repair.log")]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def rerouted(netlist, name, steps):
    netlist["modules"]["top"]["netnames"][name]["attributes"]["ROUTING"] = routing(*steps)
    return netlist


NEW_HOP = [("X1/Y1/Q0", ""), ("X1/Y1/H00R0000", "X1/Y1/Q0->H00R0000"), ("X3/Y1/M1", "X3/Y1/H00R0000->M1")]


def test_unchanged_design_passes(tmp_path):
    result = guard(tmp_path, design(), repaired=[], log="Info: Routing 0 arcs.\n")
    assert result.returncode == 0, result.stdout
    assert "4 nets other than the 0 repaired ones keep every wire and pip, 2 cells in place" in result.stdout


def test_repaired_net_may_change(tmp_path):
    result = guard(tmp_path, rerouted(design(), "hop", NEW_HOP), repaired=["hop"])
    assert result.returncode == 0, result.stdout


def test_other_net_changed_fails(tmp_path):
    after = rerouted(rerouted(design(), "hop", NEW_HOP), "data",
                     [("X5/Y5/Q1", ""), ("X5/Y5/V01N0101", "X5/Y5/Q1->V01N0101"), ("X5/Y3/DI0", "X5/Y3/V01N0101->DI0")])
    result = guard(tmp_path, after, repaired=["hop"])
    assert result.returncode == 1
    assert "route_guard: FAIL: net data changed: 2 wires left it and 2 joined it" in result.stdout


def test_same_wires_other_pip_fails(tmp_path):
    after = rerouted(design(), "enable", [("X7/Y7/F0", ""), ("X7/Y7/CE0", "X7/Y7/F1->CE0")])
    result = guard(tmp_path, after, repaired=[])
    assert result.returncode == 1
    assert "net enable changed" in result.stdout


def test_order_of_routing_does_not_matter(tmp_path):
    steps = design()["modules"]["top"]["netnames"]["data"]["attributes"]["ROUTING"].split(";")
    triples = [steps[index:index + 3] for index in range(0, len(steps), 3)]
    after = design()
    after["modules"]["top"]["netnames"]["data"]["attributes"]["ROUTING"] = ";".join(
        ";".join(triple) for triple in reversed(triples))
    assert guard(tmp_path, after).returncode == 0


def test_moved_cell_fails(tmp_path):
    after = design()
    after["modules"]["top"]["cells"]["second"]["attributes"]["NEXTPNR_BEL"] = "X3/Y1/SLICEB.FF1"
    result = guard(tmp_path, after)
    assert result.returncode == 1
    assert "cell second moved or changed" in result.stdout


def test_bit_numbers_may_change(tmp_path):
    after = design()
    module = after["modules"]["top"]
    module["netnames"]["hop"]["bits"] = [20]
    module["cells"]["first"]["connections"]["Q"] = [20]
    module["cells"]["second"]["connections"]["M"] = [20]
    assert guard(tmp_path, after).returncode == 0


def test_rewired_cell_fails(tmp_path):
    after = design()
    after["modules"]["top"]["cells"]["second"]["connections"]["M"] = [3]
    result = guard(tmp_path, after)
    assert result.returncode == 1
    assert "cell second moved or changed" in result.stdout


def test_lost_net_fails(tmp_path):
    after = design()
    del after["modules"]["top"]["netnames"]["enable"]
    result = guard(tmp_path, after)
    assert result.returncode == 1
    assert "net enable is in one netlist only" in result.stdout


def test_unrouted_repaired_net_fails(tmp_path):
    after = design()
    after["modules"]["top"]["netnames"]["hop"]["attributes"]["ROUTING"] = ""
    result = guard(tmp_path, after, repaired=["hop"])
    assert result.returncode == 1
    assert "repaired net hop has no routing" in result.stdout


def test_router_that_routed_arcs_fails(tmp_path):
    result = guard(tmp_path, design(), log="Info: Routing 2 arcs.\n")
    assert result.returncode == 1
    assert "routed arcs of its own" in result.stdout


@pytest.mark.parametrize("fault", ["missing", "not_json", "two_modules", "unplaced", "bad_routing", "bad_repair"])
def test_unreadable_input_fails(tmp_path, fault):
    after = design()
    repaired = None
    if fault == "two_modules":
        after["modules"]["other"] = after["modules"]["top"]
    elif fault == "unplaced":
        del after["modules"]["top"]["cells"]["first"]["attributes"]["NEXTPNR_BEL"]
    elif fault == "bad_routing":
        after["modules"]["top"]["netnames"]["data"]["attributes"]["ROUTING"] = "X5/Y5/Q1;;1;X5/Y3/DI0"
    elif fault == "bad_repair":
        repaired = ["hop"]
    result = guard(tmp_path, after, repaired=repaired)
    if fault == "missing":
        (tmp_path / "after.json").unlink()
        result = subprocess.run([sys.executable, str(GUARD), str(tmp_path / "before.json"), str(tmp_path / "after.json")],
                                capture_output=True, text=True, timeout=60)
    elif fault == "not_json":
        (tmp_path / "after.json").write_text("{")
        result = subprocess.run([sys.executable, str(GUARD), str(tmp_path / "before.json"), str(tmp_path / "after.json")],
                                capture_output=True, text=True, timeout=60)
    elif fault == "bad_repair":
        (tmp_path / "repair.json").write_text('{"nets": [{"name": "hop"}]}')
        result = subprocess.run([sys.executable, str(GUARD), str(tmp_path / "before.json"), str(tmp_path / "after.json"),
                                 "--repaired", str(tmp_path / "repair.json")], capture_output=True, text=True, timeout=60)
    assert result.returncode == 1, result.stdout
    assert "route_guard: FAIL" in result.stdout
