import copy
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
DESIGNS = CASES / "reset_fold.v"
TESTBENCH = CASES / "reset_fold_tb.v"

# RESET_INVERTERS selects a broken copy of the script (tests/flow/reset_inverter_faults.py)
SCRIPT = Path(os.environ.get("RESET_INVERTERS", ROOT / "flow" / "reset_inverters.py"))

TOP = "top"
CLOCK, RESET, OTHER = 2, 3, 4
DATA = [5, 6, 7, 8]


def tool(name):
    path = shutil.which(name)
    assert path, f"{name} is not on PATH"
    return path


def run(command, timeout=60):
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout,
                            env={**os.environ, "TMPDIR": "/tmp"})
    assert result.returncode == 0, f"{command[0]} failed:\n{result.stdout}\n{result.stderr}"
    return result


def summary(inverters, flops):
    return f"reset_inverters: {inverters} inverters folded into the LSRMUX of {flops} flip-flops\n"


# LUT FUNCTIONS
# INIT is written bit 15 first, and pin A is bit 0 of the table index
def truth_table(function):
    bits = [int(bool(function(index & 1, index >> 1 & 1, index >> 2 & 1, index >> 3 & 1)))
            for index in range(16)]
    return "".join(str(bit) for bit in reversed(bits))


INVERTS = {
    "A": truth_table(lambda a, b, c, d: not a),
    "B": truth_table(lambda a, b, c, d: not b),
    "C": truth_table(lambda a, b, c, d: not c),
    "D": truth_table(lambda a, b, c, d: not d),
}

OTHER_FUNCTIONS = {
    "buffer": truth_table(lambda a, b, c, d: a),
    "nor": truth_table(lambda a, b, c, d: not (a or b)),
    "nand": truth_table(lambda a, b, c, d: not (a and b)),
    "xnor": truth_table(lambda a, b, c, d: a == b),
    "one": truth_table(lambda a, b, c, d: 1),
}


# HAND-WRITTEN NETLISTS
def module():
    return {
        "attributes": {},
        "ports": {
            "clk": {"direction": "input", "bits": [CLOCK]},
            "rst_n": {"direction": "input", "bits": [RESET]},
            "other_n": {"direction": "input", "bits": [OTHER]},
            "d": {"direction": "input", "bits": DATA},
        },
        "cells": {},
        "netnames": {},
    }


def add_output(netlist, name, bits):
    netlist["ports"][name] = {"direction": "output", "bits": bits}


def add_lut(netlist, name, init, inputs, output, keep=False):
    connections = {pin: ["0"] for pin in "ABCD"}
    connections.update({pin: [bit] for pin, bit in inputs.items()})
    connections["Z"] = [output]
    netlist["cells"][name] = {
        "hide_name": 0,
        "type": "LUT4",
        "parameters": {"INIT": init},
        "attributes": {"keep": "00000000000000000000000000000001"} if keep else {},
        "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
        "connections": connections,
    }


def add_flop(netlist, name, reset, data, output, lsrmux="LSR"):
    netlist["cells"][name] = {
        "hide_name": 0,
        "type": "TRELLIS_FF",
        "parameters": {"CEMUX": "1 ", "CLKMUX": "CLK", "GSR": "DISABLED", "LSRMUX": lsrmux,
                       "REGSET": "RESET", "SRMODE": "ASYNC"},
        "attributes": {},
        "port_directions": {"CLK": "input", "DI": "input", "LSR": "input", "Q": "output"},
        "connections": {"CLK": [CLOCK], "DI": [data], "LSR": [reset], "Q": [output]},
    }


def fold(tmp_path, netlist):
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps({"creator": "test_reset_inverters", "modules": {TOP: netlist}}))
    result = subprocess.run([sys.executable, str(SCRIPT), "--top", TOP, str(path)],
                            capture_output=True, text=True, timeout=30)
    return result, path


def fold_ok(tmp_path, netlist):
    result, path = fold(tmp_path, netlist)
    assert result.returncode == 0, result.stderr
    return result.stdout, json.loads(path.read_text())["modules"][TOP]


def folded_by_hand(netlist, inverter, source, flops):
    expected = copy.deepcopy(netlist)
    del expected["cells"][inverter]
    for name in flops:
        flop = expected["cells"][name]
        flop["connections"]["LSR"] = [source]
        flop["parameters"]["LSRMUX"] = {"LSR": "INV", "INV": "LSR"}[flop["parameters"]["LSRMUX"]]
    return expected


# One inverter on rst_n in front of three flip-flops
def reset_tree(pin="D", lsrmux="LSR"):
    netlist = module()
    inputs = {other: DATA[index] for index, other in enumerate("ABCD") if other != pin}
    inputs[pin] = RESET
    add_lut(netlist, "reset_inverter", INVERTS[pin], inputs, 10)
    for index in range(3):
        add_flop(netlist, f"count_{index}", 10, DATA[index], 20 + index, lsrmux)
    add_output(netlist, "q", [20, 21, 22])
    return netlist


# FOLDED CASES
@pytest.mark.parametrize("pin", "ABCD")
def test_inverter_on_each_pin_is_folded(tmp_path, pin):
    netlist = reset_tree(pin)
    printed, folded = fold_ok(tmp_path, netlist)
    expected = folded_by_hand(netlist, "reset_inverter", RESET, ["count_0", "count_1", "count_2"])
    assert folded["cells"] == expected["cells"]
    assert folded["ports"] == expected["ports"]
    assert printed == summary(1, 3)


@pytest.mark.parametrize("start, end", [("LSR", "INV"), ("INV", "LSR")])
def test_lsrmux_is_flipped(tmp_path, start, end):
    printed, folded = fold_ok(tmp_path, reset_tree(lsrmux=start))
    for index in range(3):
        flop = folded["cells"][f"count_{index}"]
        assert flop["parameters"]["LSRMUX"] == end
        assert flop["connections"]["LSR"] == [RESET]
    assert printed == summary(1, 3)


def test_mixed_lsrmux_on_one_inverter(tmp_path):
    netlist = reset_tree()
    netlist["cells"]["count_1"]["parameters"]["LSRMUX"] = "INV"
    printed, folded = fold_ok(tmp_path, netlist)
    settings = [folded["cells"][f"count_{index}"]["parameters"]["LSRMUX"] for index in range(3)]
    assert settings == ["INV", "LSR", "INV"]
    assert printed == summary(1, 3)


# UNTOUCHED CASES
def with_data_load(netlist):
    add_flop(netlist, "level", "0", 10, 30)
    add_output(netlist, "level_q", [30])


def with_lut_load(netlist):
    add_lut(netlist, "gate", OTHER_FUNCTIONS["nand"], {"A": DATA[0], "B": 10}, 31)
    add_output(netlist, "gate_q", [31])


def with_lsr_and_data_on_one_flop(netlist):
    netlist["cells"]["count_0"]["connections"]["DI"] = [10]


def with_data_pins_only(netlist):
    for index in range(3):
        netlist["cells"][f"count_{index}"]["connections"]["LSR"] = ["0"]
    with_data_load(netlist)


def with_no_load(netlist):
    for index in range(3):
        netlist["cells"][f"count_{index}"]["connections"]["LSR"] = ["0"]


def with_output_port(netlist):
    add_output(netlist, "reset_q", [10])


def with_keep(netlist):
    netlist["cells"]["reset_inverter"]["attributes"]["keep"] = "00000000000000000000000000000001"


UNTOUCHED = {
    "flop_data_load": with_data_load,
    "lut_load": with_lut_load,
    "same_flop_data": with_lsr_and_data_on_one_flop,
    "data_pins_only": with_data_pins_only,
    "no_load": with_no_load,
    "output_port": with_output_port,
    "keep": with_keep,
}


@pytest.mark.parametrize("case", UNTOUCHED)
def test_inverter_is_untouched(tmp_path, case):
    netlist = reset_tree()
    UNTOUCHED[case](netlist)
    printed, folded = fold_ok(tmp_path, netlist)
    assert folded == netlist
    assert printed == summary(0, 0)


@pytest.mark.parametrize("function", OTHER_FUNCTIONS)
def test_other_function_is_untouched(tmp_path, function):
    netlist = module()
    add_lut(netlist, "gate", OTHER_FUNCTIONS[function], {"A": RESET, "B": OTHER}, 10)
    add_flop(netlist, "count", 10, DATA[0], 20)
    add_output(netlist, "q", [20])
    printed, folded = fold_ok(tmp_path, netlist)
    assert folded == netlist
    assert printed == summary(0, 0)


# CHAIN
# Only the inverter next to the flip-flops drives LSR pins alone. The one in front of it drives
# a LUT4 and stays, whatever the order of the cells in the netlist.
@pytest.mark.parametrize("order", ["inner_first", "outer_first"])
def test_chain_folds_only_the_inverter_at_the_flip_flops(tmp_path, order):
    netlist = module()
    add_lut(netlist, "inner", INVERTS["A"], {"A": RESET}, 10)
    add_lut(netlist, "outer", INVERTS["A"], {"A": 10}, 11)
    if order == "outer_first":
        netlist["cells"] = dict(reversed(netlist["cells"].items()))
    add_flop(netlist, "count", 11, DATA[0], 20)
    add_output(netlist, "q", [20])
    printed, folded = fold_ok(tmp_path, netlist)
    expected = folded_by_hand(netlist, "outer", 10, ["count"])
    assert folded["cells"] == expected["cells"]
    assert printed == summary(1, 1)


# ERRORS AND COUNTS
@pytest.mark.parametrize("value", ["CLK", "lsr"])
def test_bad_lsrmux_fails_and_leaves_netlist(tmp_path, value):
    netlist = reset_tree()
    netlist["cells"]["count_2"]["parameters"]["LSRMUX"] = value
    result, path = fold(tmp_path, netlist)
    assert result.returncode != 0
    assert json.loads(path.read_text())["modules"][TOP] == netlist


def test_counts_over_several_inverters(tmp_path):
    netlist = reset_tree()
    netlist["cells"]["count_2"]["parameters"]["LSRMUX"] = "INV"
    add_lut(netlist, "other_inverter", INVERTS["B"], {"B": OTHER}, 12)
    add_flop(netlist, "other_0", 12, DATA[0], 23)
    add_flop(netlist, "other_1", 12, DATA[1], 24)
    add_lut(netlist, "loaded_inverter", INVERTS["C"], {"C": OTHER}, 13)
    add_flop(netlist, "loaded_0", 13, DATA[2], 25)
    add_flop(netlist, "level", "0", 13, 26)
    add_lut(netlist, "kept_inverter", INVERTS["A"], {"A": RESET}, 14, keep=True)
    add_flop(netlist, "kept_0", 14, DATA[3], 27)
    add_output(netlist, "r", [23, 24, 25, 26, 27])
    printed, folded = fold_ok(tmp_path, netlist)
    assert printed == summary(2, 5)
    assert set(netlist["cells"]) - set(folded["cells"]) == {"reset_inverter", "other_inverter"}
    assert folded["cells"]["other_1"]["connections"]["LSR"] == [OTHER]
    assert folded["cells"]["loaded_0"] == netlist["cells"]["loaded_0"]
    assert folded["cells"]["kept_0"] == netlist["cells"]["kept_0"]


# SYNTHESIS AND SIMULATION
# Inverters folded and flip-flops flipped in each design of tests/cases/reset_fold.v
EXPECTED = {
    "reset_async_low": (1, 8),
    "reset_sync_low": (1, 8),
    "reset_async_high": (0, 0),
    "reset_shared_low": (0, 0),
}

SAMPLE = re.compile(r"^\d+\.\d [01xz] [01xz]{8}$")


def inverter_pin(cell):
    if cell["type"] != "LUT4":
        return None
    return next((pin for pin, init in INVERTS.items() if cell["parameters"]["INIT"] == init), None)


def loads(netlist):
    found = {}
    for cell in netlist["cells"].values():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] != "output":
                for bit in bits:
                    found.setdefault(bit, []).append((cell["type"], pin))
    return found


# Inverters on reset pins, each with its loads and whether the rule folds it
def reset_inverters(netlist):
    users = loads(netlist)
    port_bits = {bit for port in netlist["ports"].values() for bit in port["bits"]}
    found = {}
    for name, cell in netlist["cells"].items():
        if inverter_pin(cell) is None:
            continue
        output = cell["connections"]["Z"][0]
        targets = users.get(output, [])
        if ("TRELLIS_FF", "LSR") not in targets:
            continue
        foldable = (all(target == ("TRELLIS_FF", "LSR") for target in targets)
                    and output not in port_bits and "keep" not in cell["attributes"])
        found[name] = (targets, foldable)
    return found


@pytest.fixture(scope="module")
def synthesis(tmp_path_factory):
    tool("yosys")
    folder = tmp_path_factory.mktemp("reset_fold")
    results = {}

    def synthesise(design):
        if design not in results:
            before = folder / f"{design}.json"
            after = folder / f"{design}_folded.json"
            run(["yosys", "-q", "-p", f"read_verilog {DESIGNS}; synth_ecp5 -top {design} -json {before}"])
            shutil.copy(before, after)
            printed = run([sys.executable, str(SCRIPT), "--top", design, str(after)], timeout=30).stdout
            results[design] = (before, after, printed)
        return results[design]

    return synthesise


def simulate(netlist, design):
    models = Path(run(["yosys-config", "--datdir"]).stdout.strip()) / "lattice"
    verilog = netlist.with_suffix(".v")
    binary = netlist.with_suffix(".vvp")
    run(["yosys", "-q", "-p", f"read_json {netlist}; write_verilog -noattr {verilog}"])

    # cells_sim_ecp5.v pulls in cells_ff.vh and cells_io.vh through common_sim.vh and again
    # itself, which iverilog refuses as duplicate modules. NO_INCLUDES drops both copies, and
    # the netlists here use none of those cells.
    run([tool("iverilog"), "-g2005", "-DNO_INCLUDES", f"-DDESIGN={design}", "-I", str(models),
         "-o", str(binary), str(TESTBENCH), str(verilog), str(models / "cells_sim_ecp5.v")])
    output = run([tool("vvp"), "-n", str(binary)]).stdout.splitlines()
    return [line for line in output if SAMPLE.match(line)]


@pytest.mark.parametrize("design", EXPECTED)
def test_fold_on_synthesis_follows_rule(synthesis, design):
    before, after, printed = synthesis(design)
    assert printed == summary(*EXPECTED[design])
    original = json.loads(before.read_text())["modules"][design]
    folded = json.loads(after.read_text())["modules"][design]

    # Inverters
    inverters = reset_inverters(original)
    if design != "reset_async_high":
        assert inverters, "synthesis put no inverter on the reset"
    assert sum(foldable for _, foldable in inverters.values()) == EXPECTED[design][0]
    remaining = reset_inverters(folded)
    assert not any(foldable for _, foldable in remaining.values())
    assert set(remaining) == {name for name, (_, foldable) in inverters.items() if not foldable}
    if design == "reset_shared_low":
        assert any(("TRELLIS_FF", "DI") in targets for targets, _ in remaining.values())

    # Flip-flops
    inverted = [cell for cell in folded["cells"].values()
                if cell["type"] == "TRELLIS_FF" and cell["parameters"].get("LSRMUX") == "INV"]
    assert len(inverted) == EXPECTED[design][1]
    for cell in inverted:
        assert cell["connections"]["LSR"] == folded["ports"]["rst_n"]["bits"]


@pytest.mark.parametrize("design", EXPECTED)
def test_fold_on_synthesis_keeps_behaviour(synthesis, design):
    before, after, _ = synthesis(design)
    reference = simulate(before, design)
    result = simulate(after, design)

    # Stimulus
    assert len(reference) >= 1000
    assert not any(re.search("[xz]", line) for line in reference)
    assert {line.split()[1] for line in reference} == {"0", "1"}
    assert len({line.split()[2] for line in reference}) > 30

    for expected, actual in zip(reference, result):
        assert actual == expected, f"outputs differ at cycle {expected.split('.')[0]}"
    assert len(result) == len(reference)


# PLACE AND ROUTE
def test_nextpnr_sets_lsrmux_inv(synthesis, tmp_path):
    tool("nextpnr-ecp5")
    _, after, printed = synthesis("reset_async_low")
    assert printed == summary(1, 8)
    config = tmp_path / "reset_async_low.config"
    run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--json", str(after),
         "--lpf-allow-unconstrained", "--textcfg", str(config), "--threads", "1", "-q"], timeout=30)
    settings = re.findall(r"^enum: LSR[01]\.LSRMUX (\S+)$", config.read_text(), re.MULTILINE)
    assert settings, "no LSRMUX setting in the configuration"
    assert set(settings) == {"INV"}
