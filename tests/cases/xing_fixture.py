import argparse
import json
from pathlib import Path


class Design:
    def __init__(self):
        self.cells = {}
        self.nets = {}
        self.timings = {}
        self.next_bit = 10

    def net(self, name):
        if name not in self.nets:
            self.nets[name] = self.next_bit
            self.next_bit += 1
        return self.nets[name]

    def cell(self, name, kind, ports, x, y, parameters=None):
        directions = {port: direction for port, (direction, _) in ports.items()}
        connections = {port: [self.net(net)] for port, (_, net) in ports.items()}
        self.cells[name] = {"type": kind, "parameters": parameters or {},
                            "attributes": {"NEXTPNR_BEL": f"X{x}/Y{y}/SLICEA.FF0", "src": "tests/cases/xing.sv:1.1"},
                            "port_directions": directions, "connections": connections}

    def pin(self, name, x, y):
        self.cell(f"{name}$tr_io", "TRELLIS_IO", {"O": ("output", f"{name}$TRELLIS_IO_IN"), "B": ("inout", name)}, x, y)

    def clock(self, name, x, y):
        self.pin(name, x, y)
        self.cell(f"$gbuf${name}", "DCCA", {"CLKI": ("input", f"{name}$TRELLIS_IO_IN"),
                                            "CLKO": ("output", f"$glbnet${name}")}, x, y)

    def pll(self, name, reference, outputs, x, y):
        ports = {"CLKI": ("input", f"{reference}$TRELLIS_IO_IN")}
        ports.update({port: ("output", net) for port, net in outputs.items()})
        self.cell(name, "EHXPLLL", ports, x, y)
        for net in outputs.values():
            self.cell(f"$gbuf${net}", "DCCA", {"CLKI": ("input", net), "CLKO": ("output", f"$glbnet${net}")}, x, y)

    def pad(self, name, pin, x, y):
        self.cell(name, "TRELLIS_IO", {"O": ("output", f"{name}.data_in"), "B": ("inout", pin)}, x, y)

    def flop(self, name, clock, q, x, y, **inputs):
        ports = {"CLK": ("input", f"$glbnet${clock}"), "Q": ("output", q)}
        ports.update({port: ("input", net) for port, net in inputs.items()})
        self.cell(name, "TRELLIS_FF", ports, x, y, {"SRMODE": "ASYNC"} if "LSR" in inputs else {})

    def lut(self, name, output, x, y, *inputs):
        ports = {"F": ("output", output)}
        ports.update({port: ("input", net) for port, net in zip("ABCD", inputs)})
        self.cell(name, "TRELLIS_COMB", ports, x, y)

    def wide_lut(self, name, output, wide, x, y, inputs, **slice_inputs):
        ports = {"F": ("output", output), "OFX": ("output", wide)}
        ports.update({port: ("input", net) for port, net in zip("ABCD", inputs)})
        ports.update({port: ("input", net) for port, net in slice_inputs.items()})
        self.cell(name, "TRELLIS_COMB", ports, x, y)

    def time(self, cell, port, low, high):
        self.timings[(cell, port)] = (low, high)

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        netnames = {name: {"bits": [bit], "attributes": {}} for name, bit in self.nets.items()}
        netlist = {"creator": "tests/cases/xing_fixture.py",
                   "modules": {"top": {"settings": {}, "attributes": {}, "ports": {},
                                       "cells": self.cells, "netnames": netnames}}}
        (folder / "routed.json").write_text(json.dumps(netlist, indent=1))
        nets = []
        for (cell, port), (low, high) in sorted(self.timings.items()):
            bit = self.cells[cell]["connections"][port][0]
            name = next(net for net, value in self.nets.items() if value == bit)
            nets.append({"net": name, "driver": "", "port": "", "event": "posedge", "sources": [],
                         "endpoints": [{"cell": cell, "port": port, "event": "posedge", "delay": [low, high]}]})
        (folder / "report.json").write_text(json.dumps({"fmax": {}, "critical_paths": [],
                                                        "detailed_net_timings": nets}, indent=1))


def build(plant=None):
    design = Design()
    design.clock("clk_a", 0, 10)
    design.clock("clk_b", 0, 20)
    design.pin("din", 0, 5)

    # LAUNCH DOMAIN
    design.lut("gray_next_LUT4_Z", "gray_next[0]", 5, 5, "din$TRELLIS_IO_IN", "gray[1]")
    design.lut("gray_next_LUT4_Z_1", "gray_next[1]", 5, 5, "gray[0]")
    design.flop("gray_TRELLIS_FF_Q", "clk_a", "gray[0]", 5, 5, DI="gray_next[0]")
    design.flop("gray_TRELLIS_FF_Q_1", "clk_a", "gray[1]", 5, 5, DI="gray_next[1]")
    design.flop("flag_TRELLIS_FF_Q", "clk_a", "flag", 5, 6, M="din$TRELLIS_IO_IN")
    design.time("gray_TRELLIS_FF_Q", "DI", 0.9, 1.1)
    design.time("gray_TRELLIS_FF_Q_1", "DI", 0.8, 1.0)
    design.time("flag_TRELLIS_FF_Q", "M", 0.6, 0.6)

    # WIDE SELECT
    # a PFUMX and an L6MUX21 of the launch domain, whose outputs leave through OFX
    design.lut("pick_LUT4_Z", "pick_low", 6, 5, "gray[0]", "gray[1]")
    design.wide_lut("pick_LUT4_Z_1", "pick_high", "pick_five", 6, 5, ["gray[1]", "gray[0]"], M="gray[0]",
                    F1="pick_low")
    design.wide_lut("pick_LUT4_Z_2", "pick_other", "pick_six", 6, 5, ["gray[0]"], M="gray[1]",
                    FXA="pick_five", FXB="pick_five")
    design.flop("pick_TRELLIS_FF_Q", "clk_a", "pick", 6, 5, DI="pick_six")
    design.time("pick_TRELLIS_FF_Q", "DI", 0.5, 0.6)

    # RECEIVING DOMAIN
    for bit in (0, 1):
        suffix = "" if bit == 0 else "_1"
        design.flop(f"gray_meta_TRELLIS_FF_Q{suffix}", "clk_b", f"gray_meta[{bit}]", 9, 5, M=f"gray[{bit}]")
        design.flop(f"gray_sync_TRELLIS_FF_Q{suffix}", "clk_b", f"gray_sync[{bit}]", 9, 5, M=f"gray_meta[{bit}]")
        design.time(f"gray_meta_TRELLIS_FF_Q{suffix}", "M", 0.7 + 0.1 * bit, 0.8 + 0.1 * bit)
        design.time(f"gray_sync_TRELLIS_FF_Q{suffix}", "M", 0.6, 0.7)
    design.flop("flag_meta_TRELLIS_FF_Q", "clk_b", "flag_meta", 9, 6, M="flag")
    design.flop("flag_sync_TRELLIS_FF_Q", "clk_b", "flag_sync", 9, 6, M="flag_meta")
    design.time("flag_meta_TRELLIS_FF_Q", "M", 1.2, 1.3)
    design.time("flag_sync_TRELLIS_FF_Q", "M", 0.6, 0.7)

    # RESET SYNCHRONISER
    # one second flop, with two plain copies behind it that the launch also clears
    design.flop("run_TRELLIS_FF_Q", "clk_a", "run", 5, 7, M="din$TRELLIS_IO_IN")
    design.flop("run_meta_TRELLIS_FF_Q", "clk_b", "run_meta", 9, 10, M="$PACKER_VCC_NET", LSR="run")
    design.flop("run_sync_TRELLIS_FF_Q", "clk_b", "run_sync", 9, 10, M="run_meta", LSR="run")
    for copy in (0, 1):
        suffix = "" if copy == 0 else "_1"
        design.flop(f"run_copy_TRELLIS_FF_Q{suffix}", "clk_b", f"run_copy[{copy}]", 20 + 20 * copy, 10,
                    M="run_sync", LSR="run")
        design.time(f"run_copy_TRELLIS_FF_Q{suffix}", "LSR", 1.4, 1.5)
    design.time("run_TRELLIS_FF_Q", "M", 0.5, 0.5)
    design.time("run_meta_TRELLIS_FF_Q", "LSR", 1.0, 1.1)
    design.time("run_sync_TRELLIS_FF_Q", "LSR", 1.0, 1.1)
    design.time("run_sync_TRELLIS_FF_Q", "M", 0.5, 0.6)

    # DECISIONS BEHIND THE RESET SYNCHRONISER
    # one register takes the synchroniser output, and the decisions take that register
    design.flop("decided_TRELLIS_FF_Q", "clk_b", "decided", 9, 11, M="run_sync")
    design.lut("state_next_LUT4_Z", "state_next", 9, 11, "decided", "flag_sync")
    for bit in (0, 1):
        suffix = "" if bit == 0 else "_1"
        design.flop(f"state_TRELLIS_FF_Q{suffix}", "clk_b", f"state[{bit}]", 9, 11, DI="state_next")

    # MULTIPLIER
    # registered at its inputs and output, so both sides are registers of its own clock
    registers = {"REG_INPUTA_CLK": "CLK0", "REG_INPUTB_CLK": "CLK0", "REG_OUTPUT_CLK": "CLK0 "}
    design.cell("u_dsp", "MULT18X18D", {"CLK0": ("input", "$glbnet$clk_a"), "A0": ("input", "gray[0]"),
                                        "P0": ("output", "product[0]")}, 7, 10, registers)
    design.flop("product_TRELLIS_FF_Q", "clk_a", "product", 7, 11, DI="product[0]")
    design.time("u_dsp", "A0", 0.5, 0.6)
    design.time("product_TRELLIS_FF_Q", "DI", 0.8, 0.9)

    # FIXED PHASE
    # two outputs of one PLL, with a pad instance whose I/O cell takes both directions
    design.pll("u_pll", "clk_a", {"CLKOP": "pll_p", "CLKOS": "pll_q"}, 0, 30)
    design.flop("word_fall_TRELLIS_FF_Q", "pll_p", "word_fall", 3, 30)
    design.pad("u_pad", "dq[0]", 0, 31)
    design.cell("u_pad$IOL", "IOLOGIC", {"CLK": ("input", "$glbnet$pll_q"), "TXDATA0": ("input", "word_fall"),
                                         "PADDI": ("input", "u_pad.data_in"), "INFF": ("output", "word_capture")}, 0, 31)
    design.flop("word_in_TRELLIS_FF_Q", "pll_p", "word_in", 3, 31, M="word_capture")
    design.time("u_pad$IOL", "TXDATA0", 1.2, 1.5)
    design.time("word_in_TRELLIS_FF_Q", "M", 0.9, 1.1)

    # PLANTED FAULTS
    if plant == "unlisted":
        # a receiving register that takes the level through a LUT, without a synchroniser
        design.lut("status_LUT4_Z", "status_next", 9, 7, "flag", "flag_sync")
        design.flop("status_TRELLIS_FF_Q", "clk_b", "status", 9, 7, DI="status_next")
        design.time("status_TRELLIS_FF_Q", "DI", 1.5, 1.6)
    elif plant == "wide_select":
        # the wide select output taken by the receiving domain without a synchroniser
        design.flop("picked_TRELLIS_FF_Q", "clk_b", "picked", 9, 7, DI="pick_six")
        design.time("picked_TRELLIS_FF_Q", "DI", 1.0, 1.1)
    elif plant == "undriven":
        design.flop("stray_TRELLIS_FF_Q", "clk_b", "stray", 9, 8, M="floating")
    elif plant == "gated_clock":
        design.lut("gate_LUT4_Z", "$glbnet$gated", 9, 9, "$glbnet$clk_b", "flag_sync")
        design.flop("other_TRELLIS_FF_Q", "gated", "other", 9, 9, M="flag_sync")
    elif plant == "far_second_flop":
        design.cells["flag_sync_TRELLIS_FF_Q"]["attributes"]["NEXTPNR_BEL"] = "X60/Y40/SLICEA.FF0"
        design.time("flag_sync_TRELLIS_FF_Q", "M", 3.9, 4.0)
    elif plant == "gray_skew":
        design.time("gray_meta_TRELLIS_FF_Q_1", "M", 0.8, 12.9)
    elif plant == "fixed_phase_late":
        design.time("u_pad$IOL", "TXDATA0", 3.9, 4.3)
    elif plant == "logic_before_synchroniser":
        design.lut("flag_LUT4_Z", "flag_gated", 9, 6, "flag", "gray[0]")
        design.cells["flag_meta_TRELLIS_FF_Q"]["connections"]["M"] = [design.net("flag_gated")]
    elif plant == "multiplier_crossing":
        design.cells["u_dsp"]["connections"]["CLK0"] = [design.net("$glbnet$clk_b")]
    elif plant == "multiplier_pipeline":
        design.cells["u_dsp"]["parameters"] = {"REG_PIPELINE_CLK": "CLK0"}
    elif plant == "two_second_flops":
        # a second flop built twice, both copies fed from the one first flop
        design.flop("flag_copy_TRELLIS_FF_Q", "clk_b", "flag_copy", 30, 6, M="flag_meta")
        design.time("flag_copy_TRELLIS_FF_Q", "M", 0.6, 0.7)
    elif plant == "reset_copies_on_first_flop":
        # the reset copies taken from the first flop, as each copy had its own second flop
        for suffix in ("", "_1"):
            design.cells[f"run_copy_TRELLIS_FF_Q{suffix}"]["connections"]["M"] = [design.net("run_meta")]
            design.time(f"run_copy_TRELLIS_FF_Q{suffix}", "M", 1.0, 1.2)
    elif plant == "second_decision_flop":
        design.flop("pending_TRELLIS_FF_Q", "clk_b", "pending", 9, 12, M="run_sync")
    elif plant == "decision_through_lut":
        design.cells["state_next_LUT4_Z"]["connections"]["A"] = [design.net("run_sync")]
    elif plant == "clock_enable":
        design.flop("held_TRELLIS_FF_Q", "clk_b", "held", 9, 12, DI="flag_sync", CE="run_sync")
    elif plant == "synchronous_clear":
        design.flop("cleared_TRELLIS_FF_Q", "clk_b", "cleared", 9, 12, DI="flag_sync", LSR="run_sync")
        design.cells["cleared_TRELLIS_FF_Q"]["parameters"]["SRMODE"] = "LSR_OVER_CE"
    elif plant == "asynchronous_clear":
        design.flop("cleared_TRELLIS_FF_Q", "clk_b", "cleared", 9, 12, DI="flag_sync", LSR="run_sync")
    elif plant == "copies_not_cleared":
        for copy, suffix in enumerate(("", "_1")):
            design.flop(f"run_copy_TRELLIS_FF_Q{suffix}", "clk_b", f"run_copy[{copy}]", 20 + 20 * copy, 10,
                        M="run_sync")
            del design.timings[(f"run_copy_TRELLIS_FF_Q{suffix}", "LSR")]
    elif plant in ("own_reset", "foreign_reset"):
        # a synchroniser cleared by a reset of its own clock, or of the launch clock, with two users
        source = "clk_b" if plant == "own_reset" else "clk_a"
        design.flop("reset_b_TRELLIS_FF_Q", source, "reset_b", 9, 13, M="$PACKER_VCC_NET")
        design.flop("flag_meta_TRELLIS_FF_Q", "clk_b", "flag_meta", 9, 6, M="flag", LSR="reset_b")
        design.flop("flag_sync_TRELLIS_FF_Q", "clk_b", "flag_sync", 9, 6, M="flag_meta", LSR="reset_b")
        design.flop("flag_use_TRELLIS_FF_Q", "clk_b", "flag_use", 9, 13, M="flag_sync")
    elif plant == "no_second_flop":
        design.cells["flag_sync_TRELLIS_FF_Q"]["connections"]["M"] = [design.net("gray_sync[0]")]
    elif plant is not None:
        raise ValueError(f"unknown fault {plant}")
    return design


def main():
    parser = argparse.ArgumentParser(description="Write the crossing-check test run.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--plant", help="fault to plant")
    arguments = parser.parse_args()
    build(arguments.plant).write(arguments.folder)


if __name__ == "__main__":
    main()
