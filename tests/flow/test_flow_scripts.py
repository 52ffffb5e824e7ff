import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CHECK_COPIES = ROOT / "flow" / "check_copies.py"
ROUTE_SETTINGS = ROOT / "flow" / "route_settings.py"

TRUE = "0" * 31 + "1"
FALSE = "0" * 32


def run(script, *arguments):
    return subprocess.run([sys.executable, str(script), *(str(a) for a in arguments)],
                          cwd=ROOT, capture_output=True, text=True, timeout=60)


def write_json(path, content):
    path.write_text(json.dumps(content, indent=1))
    return path


# SYNTHESISED NETLISTS
class Module:
    def __init__(self, top=True):
        self.next_bit = 10
        self.cells = {}
        self.netnames = {}
        self.attributes = {"src": "rtl/korat_top.sv:1.1-400.10"}
        if top:
            self.attributes["top"] = TRUE
        self.clock = self.net("clk")
        self.data = self.net("issue_address", 4)

    def bits(self, width):
        start = self.next_bit
        self.next_bit += width
        return list(range(start, start + width))

    def net(self, name, width=1, keep=False, bits=None):
        bits = self.bits(width) if bits is None else bits
        attributes = {"src": "rtl/korat_top.sv:10.3-10.20"}
        if keep:
            attributes["keep"] = TRUE
        self.netnames[name] = {"hide_name": 0, "bits": bits, "attributes": attributes}
        return bits

    def flip_flops(self, name, inputs):
        outputs = self.bits(len(inputs))
        for index, (data, output) in enumerate(zip(inputs, outputs)):
            self.cells[f"{name}_TRELLIS_FF_Q_{index}"] = {
                "hide_name": 0,
                "type": "TRELLIS_FF",
                "parameters": {"GSR": "DISABLED", "REGSET": "RESET", "SRMODE": "LSR_OVER_CE"},
                "attributes": {"src": "rtl/korat_top.sv:20.3-20.40"},
                "port_directions": {"CLK": "input", "DI": "input", "LSR": "input", "Q": "output"},
                "connections": {"CLK": self.clock, "DI": [data], "LSR": ["0"], "Q": [output]},
            }
        return outputs

    def register(self, name, width=4, keep=False):
        return self.net(name, keep=keep, bits=self.flip_flops(name, self.data[:width]))

    def lut(self, name, inputs):
        output = self.bits(1)
        pins = (list(inputs) + ["0"] * 4)[:4]
        self.cells[name] = {
            "hide_name": 0,
            "type": "LUT4",
            "parameters": {"INIT": "0110100110010110"},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
            "connections": {pin: [bit] for pin, bit in zip("ABCD", pins)} | {"Z": output},
        }
        return output

    def ram(self, name, read_address):
        output = self.bits(4)
        self.cells[name] = {
            "hide_name": 0,
            "type": "TRELLIS_DPR16X4",
            "parameters": {"INITVAL": "0x0000000000000000", "WCKMUX": "CLK", "WREMUX": "WRE"},
            "attributes": {},
            "port_directions": {"RAD": "input", "WAD": "input", "DI": "input", "WCK": "input",
                                "WRE": "input", "DO": "output"},
            "connections": {"RAD": list(read_address), "WAD": self.data, "DI": self.data,
                            "WCK": self.clock, "WRE": ["1"], "DO": output},
        }
        return output

    def content(self):
        return {"attributes": self.attributes, "ports": {}, "cells": self.cells,
                "netnames": self.netnames}


def netlist(*modules):
    named = {}
    for index, module in enumerate(modules):
        name = "korat_top" if "top" in module.attributes else f"korat_unit_{index}"
        named[name] = module.content()
    return {"creator": "Yosys 0.40", "modules": named}


def good_module(top=True):
    module = Module(top)
    for lane in range(2):
        copy = module.register(f"lane_gen[{lane}].u_lane.issue_address_copy", keep=True)
        module.ram(f"lane_gen[{lane}].u_lane.table_ram", copy)
    history = module.register("history_gen[5].u_history.read_address_copy", width=2, keep=True)
    module.lut("history_gen[5].u_history.select", history)
    return module


# KEPT-COPY CHECK
def test_loaded_copies_pass(tmp_path):
    module = good_module()
    module.register("spare_q", keep=False)
    result = run(CHECK_COPIES, write_json(tmp_path / "korat_top.json", netlist(module)))
    assert result.returncode == 0, result.stdout + result.stderr


def test_unloaded_copy_fails_and_is_named(tmp_path):
    module = good_module()
    module.register("lane_gen[3].u_lane.issue_address_copy", keep=True)
    result = run(CHECK_COPIES, write_json(tmp_path / "korat_top.json", netlist(module)))
    assert result.returncode != 0
    assert "lane_gen[3].u_lane.issue_address_copy" in result.stdout + result.stderr


def test_single_bit_copy_without_load_fails(tmp_path):
    module = good_module()
    module.register("readout_gen[1].write_enable_copy", width=1, keep=True)
    result = run(CHECK_COPIES, write_json(tmp_path / "korat_top.json", netlist(module)))
    assert result.returncode != 0
    assert "readout_gen[1].write_enable_copy" in result.stdout + result.stderr


def test_load_found_by_bit_not_by_name(tmp_path):
    module = good_module()
    copy = module.register("dft_issue_copy", keep=True)
    module.net("dft_issue_bus", bits=copy)
    module.lut("dft_select", copy[:2])
    module.lut("dft_select_high", copy[2:])
    result = run(CHECK_COPIES, write_json(tmp_path / "korat_top.json", netlist(module)))
    assert result.returncode == 0, result.stdout + result.stderr


def test_alias_net_is_not_a_load(tmp_path):
    module = good_module()
    copy = module.register("dft_issue_copy", keep=True)
    module.net("dft_issue_bus", bits=copy)
    result = run(CHECK_COPIES, write_json(tmp_path / "korat_top.json", netlist(module)))
    assert result.returncode != 0
    assert "dft_issue_copy" in result.stdout + result.stderr


def test_kept_wire_without_flip_flop_is_not_checked(tmp_path):
    module = good_module()
    decode = module.lut("decode", module.data)
    module.net("decode_keep", keep=True, bits=decode)
    result = run(CHECK_COPIES, write_json(tmp_path / "korat_top.json", netlist(module)))
    assert result.returncode == 0, result.stdout + result.stderr


def test_constant_bit_of_copy_is_not_checked(tmp_path):
    module = good_module()
    loaded = module.flip_flops("bank_select_copy", module.data[:1])
    module.net("bank_select_copy", keep=True, bits=loaded + ["0"])
    module.lut("bank_select", loaded)
    result = run(CHECK_COPIES, write_json(tmp_path / "korat_top.json", netlist(module)))
    assert result.returncode == 0, result.stdout + result.stderr


def test_netlist_without_copies_fails(tmp_path):
    module = Module()
    register = module.register("issue_address_q")
    module.lut("select", register)
    decode = module.lut("decode", module.data)
    module.net("decode_keep", keep=True, bits=decode)
    result = run(CHECK_COPIES, write_json(tmp_path / "korat_top.json", netlist(module)))
    assert result.returncode != 0


@pytest.mark.parametrize("text", ["", "{\"modules\": {", "[]", "{\"creator\": \"Yosys 0.40\"}",
                                  "{\"modules\": {}}"],
                         ids=["empty", "truncated", "list", "no_modules", "empty_modules"])
def test_unreadable_netlist_fails(tmp_path, text):
    path = tmp_path / "korat_top.json"
    path.write_text(text)
    assert run(CHECK_COPIES, path).returncode != 0


def test_missing_netlist_fails(tmp_path):
    assert run(CHECK_COPIES, tmp_path / "korat_top.json").returncode != 0


def test_missing_argument_fails():
    assert run(CHECK_COPIES).returncode != 0


def test_netlist_without_top_fails(tmp_path):
    content = netlist(good_module(top=False))
    assert run(CHECK_COPIES, write_json(tmp_path / "korat_top.json", content)).returncode != 0


def test_netlist_with_two_tops_fails(tmp_path):
    content = netlist(good_module())
    content["modules"]["korat_spare_top"] = good_module().content()
    assert run(CHECK_COPIES, write_json(tmp_path / "korat_top.json", content)).returncode != 0


def test_top_found_by_attribute(tmp_path):
    content = {"creator": "Yosys 0.40",
               "modules": {"korat_unit": Module(top=False).content(),
                           "korat_top": good_module().content()}}
    result = run(CHECK_COPIES, write_json(tmp_path / "korat_top.json", content))
    assert result.returncode == 0, result.stdout + result.stderr


def test_unloaded_copy_in_top_fails_after_other_module(tmp_path):
    bad = good_module()
    bad.register("history_gen[9].u_history.read_address_copy", keep=True)
    content = {"creator": "Yosys 0.40",
               "modules": {"korat_unit": good_module(top=False).content(),
                           "korat_top": bad.content()}}
    result = run(CHECK_COPIES, write_json(tmp_path / "korat_top.json", content))
    assert result.returncode != 0
    assert "history_gen[9].u_history.read_address_copy" in result.stdout + result.stderr


# PLACED NETLISTS
def placed_settings(place=True):
    settings = {
        "synth": TRUE,
        "pack": TRUE,
        "placerHeap/timingWeight": "10 ",
        "placerHeap/criticalityExponent": "2",
        "seed": "0001100000101001011100000110001100010000011101101110001000000011",
        "arch.name": "ecp5",
        "arch.type": "lfe5u_85f",
        "arch.package": "CABGA756",
        "arch.speed": "8",
        "router": "router1",
        "placer": "heap",
        "auto_freq": FALSE,
        "timing_driven": TRUE,
        "target_freq": "92160000.000000",
    }
    if place:
        settings["place"] = TRUE
    return settings


def placed_netlist(settings):
    module = good_module()
    for name, cell in module.cells.items():
        cell["attributes"]["NEXTPNR_BEL"] = f"X10/Y20/SLICE{'ABCD'[len(name) % 4]}"
        cell["attributes"]["BEL_STRENGTH"] = "00000000000000000000000000000011"
    content = {"attributes": module.attributes, "ports": {}, "cells": module.cells,
               "netnames": module.netnames}
    if settings is not None:
        content["settings"] = settings
    return {"creator": "Next Generation Place and Route (Version nextpnr-0.11.1)",
            "modules": {"top": content}}


def boolean(value):
    assert isinstance(value, str) and len(value) == 32 and set(value) <= {"0", "1"}, value
    return int(value, 2) != 0


def route_copy(tmp_path, content, *options):
    source = write_json(tmp_path / "placed.json", content)
    before = source.read_bytes()
    target = tmp_path / "route_in.json"
    result = run(ROUTE_SETTINGS, source, target, *options)
    assert source.read_bytes() == before
    return result, target


def route_settings(tmp_path, settings, *options):
    result, target = route_copy(tmp_path, placed_netlist(settings), *options)
    assert result.returncode == 0, result.stdout + result.stderr
    return json.loads(target.read_text())["modules"]["top"]["settings"]


def test_router2_with_timing_weights_by_default(tmp_path):
    settings = route_settings(tmp_path, placed_settings())
    assert settings["router"] == "router2"
    assert boolean(settings["timing_driven"])
    assert not boolean(settings["timing/allowFail"])


def test_router1_for_timing_a_routed_netlist_again(tmp_path):
    placed = placed_settings()
    placed["router2/heatmap"] = "build/pnr/seed84/heatmap"
    settings = route_settings(tmp_path, placed, "--router", "router1")
    assert settings["router"] == "router1"
    assert "router2/heatmap" not in settings


def test_timing_weights_off_on_request(tmp_path):
    settings = route_settings(tmp_path, placed_settings(), "--no-timing-driven")
    assert not boolean(settings["timing_driven"])


def test_allow_fail_of_placement_not_taken_over(tmp_path):
    placed = placed_settings()
    placed["timing/allowFail"] = TRUE
    settings = route_settings(tmp_path, placed)
    assert not boolean(settings["timing/allowFail"])


def test_allow_fail_on_request(tmp_path):
    settings = route_settings(tmp_path, placed_settings(), "--allow-fail")
    assert boolean(settings["timing/allowFail"])


def test_box_margin_option(tmp_path):
    settings = route_settings(tmp_path, placed_settings(), "--box-margin", "12")
    assert settings["router2/bbMargin/x"] == settings["router2/bbMargin/y"] == "12"


def test_placement_with_unconstrained_io_refused(tmp_path):
    placed = placed_settings()
    placed["arch.lpf_allow_unconstrained"] = TRUE
    result, target = route_copy(tmp_path, placed_netlist(placed))
    assert result.returncode != 0
    assert not target.exists()


def test_settings_added_when_absent(tmp_path):
    settings = placed_settings()
    del settings["router"]
    del settings["timing_driven"]
    result, target = route_copy(tmp_path, placed_netlist(settings))
    assert result.returncode == 0, result.stdout + result.stderr
    written = json.loads(target.read_text())["modules"]["top"]["settings"]
    assert written["router"] == "router2"
    assert boolean(written["timing_driven"])


def test_copy_keeps_placement(tmp_path):
    content = placed_netlist(placed_settings())
    result, target = route_copy(tmp_path, content)
    assert result.returncode == 0, result.stdout + result.stderr
    written = json.loads(target.read_text())
    assert set(written["modules"]) == {"top"}
    module, original = written["modules"]["top"], content["modules"]["top"]
    for key in ("attributes", "ports", "cells", "netnames"):
        assert module[key] == original[key], key
    route = ("router", "timing_driven", "timing/allowFail", "router2/bbMargin/x", "router2/bbMargin/y")
    kept = {k: v for k, v in module["settings"].items() if k not in route}
    assert kept == {k: v for k, v in original["settings"].items() if k not in route}
    assert module["settings"]["router2/bbMargin/x"] == "8"
    assert module["settings"]["router2/bbMargin/y"] == "8"


@pytest.mark.parametrize("settings", [placed_settings(place=False), {}, None],
                         ids=["packed", "empty_settings", "synthesised"])
def test_unplaced_netlist_refused(tmp_path, settings):
    result, target = route_copy(tmp_path, placed_netlist(settings))
    assert result.returncode != 0
    assert not target.exists()


@pytest.mark.parametrize("text", ["", "{\"modules\": {", "{\"modules\": {}}"],
                         ids=["empty", "truncated", "empty_modules"])
def test_unreadable_placed_netlist_refused(tmp_path, text):
    source = tmp_path / "placed.json"
    source.write_text(text)
    target = tmp_path / "route_in.json"
    assert run(ROUTE_SETTINGS, source, target).returncode != 0
    assert not target.exists()


def test_missing_placed_netlist_refused(tmp_path):
    target = tmp_path / "route_in.json"
    assert run(ROUTE_SETTINGS, tmp_path / "placed.json", target).returncode != 0
    assert not target.exists()
