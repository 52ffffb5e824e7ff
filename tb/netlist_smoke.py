#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

os.environ.setdefault("KORAT_TB_JOBS", "3")
sys.path.insert(0, str(Path(__file__).resolve().parent))

import run  # noqa: E402

ROOT = run.ROOT
OUT = ROOT / "build" / "netlist"
SYNTH_JSON = ROOT / "build" / "synth" / "korat_top.json"
CASE = ROOT / "tests" / "cases" / "latency_min.yaml"

# Cells that the simulation has a model for. The yosys library models LUT4, PFUMX, L6MUX21,
# TRELLIS_FF, CCU2C and TRELLIS_DPR16X4 (common_sim.vh, ccu2c_sim.vh) and $_TBUF_
# (simcells.v). Its DP16KD is an empty black box, so tb/netlist_cells.v models it.
# The multiplier, clock and I/O primitives come from sim/ecp5.
YOSYS_CELLS = {"LUT4", "PFUMX", "L6MUX21", "TRELLIS_FF", "CCU2C", "TRELLIS_DPR16X4", "$_TBUF_"}
OWN_CELLS = {"DP16KD"}
PRIMITIVES = {path.stem for path in (ROOT / "sim" / "ecp5").glob("*.v")}

PLANT = """
module netlist_plant_oddr #(
  parameter GSR = "ENABLED"
) (
  input  SCLK, ECLK, RST, D3, D2, D1, D0,
  output Q
);
  bit fault;
  initial fault = $test$plusargs("plant_fault");
  ODDRX2F #(.GSR(GSR)) u_cell (.SCLK(SCLK), .ECLK(ECLK), .RST(RST), .D3(D3), .D2(D2), .D1(D1), .D0(D0 && !fault), .Q(Q));
endmodule
"""

PROBE = """
module netlist_probe (
  input        port_valid,
  input [31:0] port_index,
  input [1:0]  port_live
);
endmodule
"""


class SmokeError(Exception):
    pass


def yosys_share():
    return Path(shutil.which("yosys") or "yosys").resolve().parent.parent / "share" / "yosys"


# NETLIST
def write_netlist(json_path, netlist):
    """The netlist that synthesis wrote for place and route, as Verilog. Internal wires and
    cells get short private names, because Verilator turns the long flattened names into
    several hundred megabytes of C++. Ports, the live flag wires and the PLLs keep theirs."""
    if not json_path.exists():
        raise SmokeError(f"no synthesised netlist {json_path}, run make synth")
    netlist.unlink(missing_ok=True)
    log = OUT / "write_verilog.log"
    kept = " ".join(f"{item} %d" for item in
                    ("x:*", "w:port_valid", "w:port_index", "w:port_live", "c:u_core_pll", "c:u_sdram_pll"))
    command = ["yosys", "-q", "-l", str(log), "-p",
               f"read_json {json_path}; rename -hide w:* c:* %u {kept}; write_verilog -noattr {netlist}"]
    result = subprocess.run(command, capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not netlist.exists():
        raise SmokeError(f"yosys could not write the netlist\n{result.stdout}{result.stderr}")


def cell_instances(text):
    """Cell type, parameter text and port text of every instance in the flat netlist."""
    pattern = re.compile(r"^  (\\?\$?[A-Za-z_][\w$]*) +(?:#\((.*?)\n  \) )?(\\\S+ |\w+) ?\((.*?)\n  \);", re.M | re.S)
    return [(match.group(1).lstrip("\\"), match.group(2) or "", match.group(4)) for match in pattern.finditer(text)]


def check_cells(text):
    """Every cell must have a model, and the own models cover only the modes in use."""
    counts = {}
    for cell, parameters, ports in cell_instances(text):
        counts[cell] = counts.get(cell, 0) + 1
        if cell == "DP16KD" and re.search(r"\.INITVAL_\w+\(320'h0*[1-9a-f]", parameters):
            raise SmokeError("a DP16KD has initial contents, which tb/netlist_cells.v does not load")
        if cell == "MULT18X18D" and (not re.search(r"\.SOURCEA\(1'h0\)", ports)
                                     or not re.search(r"\.SOURCEB\(1'h0\)", ports)
                                     or re.search(r"\.(SRO[AB]|RO[ABC])\d+\(", ports)):
            raise SmokeError("a MULT18X18D uses shift inputs or cascade outputs, which sim/ecp5 does not model")
    unknown = set(counts) - YOSYS_CELLS - OWN_CELLS - PRIMITIVES
    if unknown:
        raise SmokeError(f"cells without a simulation model: {sorted(unknown)}")
    if not counts.get("TRELLIS_FF") or not counts.get("DP16KD") or not counts.get("MULT18X18D"):
        raise SmokeError(f"the netlist looks incomplete: {counts}")
    return counts


def with_probe(text):
    """The testbench reads the live flags at u_core, so the flat netlist gets a probe instance there.
    The block RAM contents are all zero (check_cells), which the model starts from, so the
    INITVAL parameters are dropped rather than declared."""
    text = re.sub(r"^    \.INITVAL_[0-9A-F]{2}\(320'h0+\),?\n", "", text, flags=re.M)
    for name in ("port_valid", "port_index", "port_live"):
        if not re.search(rf"^  wire (\[\d+:0\] )?{name};$", text, re.M):
            raise SmokeError(f"the netlist has no wire {name} for the live flag probe")
    end = text.rstrip().rfind("endmodule")
    if end < 0:
        raise SmokeError("the netlist has no endmodule")
    probe = "  netlist_probe u_core (.port_valid(port_valid), .port_index(port_index), .port_live(port_live));\n"
    return text[:end] + probe + text[end:] + PROBE


def ports_of(text):
    return dict(re.findall(r"\.(\w+)\(([^)]*)\)", text))


def with_pads(text):
    """Synthesis maps every BB to a bidirectional TRELLIS_IO, which yosys does not model and
    Verilator cannot take as written. Each goes back to the BB of sim/ecp5, whose ports are the
    same."""
    pads, count = re.subn(r'^  TRELLIS_IO #\(\n    \.DIR\("BIDIR"\)\n  \) ', "  BB ", text, flags=re.M)
    if "TRELLIS_IO" in pads:
        raise SmokeError("a TRELLIS_IO that is not bidirectional has no model")
    return pads


def with_sim_phase(text):
    """korat_top sets the USB PLL's CLKOS phase to cancel pin and clock-network delays on the
    board, and keeps another phase for simulation, which has none (`ifdef SYNTHESIS). The
    netlist was synthesised with the board phase, so it gets the simulation phase back."""
    top = (ROOT / "rtl" / "korat_top.sv").read_text(encoding="utf-8")
    match = re.search(r"`ifdef SYNTHESIS\n  localparam int USB_PHASE_CPHASE = (\d+);\n"
                      r"  localparam int USB_PHASE_FPHASE = (\d+);\n`else\n"
                      r"  localparam int USB_PHASE_CPHASE = (\d+);\n  localparam int USB_PHASE_FPHASE = (\d+);", top)
    if not match:
        raise SmokeError("no USB PLL phase for synthesis and simulation in rtl/korat_top.sv")
    board = rf"\.CLKOS_CPHASE\(32'd{match.group(1)}\),((?:\n    \.\w+\([^)]*\),)*?)\n    \.CLKOS_FPHASE\(32'd{match.group(2)}\)"
    phased, count = re.subn(board, lambda found: f".CLKOS_CPHASE(32'd{match.group(3)}),{found.group(1)}\n"
                            f"    .CLKOS_FPHASE(32'd{match.group(4)})", text)
    if count != 1:
        raise SmokeError(f"{count} PLLs carry the USB board phase, expected one")
    return phased


def with_plant(text):
    """The serialiser of output lane tx_a_data[0] goes into a wrapper that holds its D0 input
    low when the simulation gets +plant_fault. Without it the wrapper is the plain cell, so
    one build serves the smoke test and the planted fault."""
    instances = cell_instances(text)
    lane = [ports_of(ports)["A"] for cell, _, ports in instances
            if cell == "DELAYF" and ports_of(ports).get("Z") == "tx_a_data[0]"]
    if len(lane) != 1:
        raise SmokeError("no single DELAYF drives tx_a_data[0]")
    pattern = re.compile(r"^  ODDRX2F( #\((?:(?!\n  \) ).)*\n  \) \S+ \((?:(?!\n  \);).)*\.Q\(" +
                         re.escape(lane[0]) + r"\))", re.M | re.S)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        raise SmokeError(f"no single ODDRX2F drives {lane[0]}")
    return text[:found[0].start()] + "  netlist_plant_oddr" + found[0].group(1) + text[found[0].end():] + PLANT


def design_files(netlist):
    share = yosys_share()
    library = OUT / "yosys_cells.v"
    sources = [share / "lattice" / "common_sim.vh", share / "lattice" / "ccu2c_sim.vh", share / "simcells.v"]
    for path in sources:
        if not path.exists():
            raise SmokeError(f"missing yosys cell library {path}")
    # The flip-flop and I/O wrappers that common_sim.vh would pull in are not needed.
    library.write_text("`define NO_INCLUDES\n" + "".join(f'`include "{path}"\n' for path in sources[:2]),
                       encoding="utf-8")
    return [netlist, library, sources[2], ROOT / "tb" / "netlist_cells.v",
            *sorted((ROOT / "sim" / "ecp5").glob("*.v"))]


def main():
    parser = argparse.ArgumentParser(description="Top-level scenario on the synthesised netlist.")
    parser.add_argument("--netlist", help="use this Verilog netlist instead of writing one from the synthesis")
    parser.add_argument("--plant", action="store_true", help="hold one serialiser input of tx_a_data[0] low")
    parser.add_argument("--case", default=str(CASE), help="scenario (default latency_min)")
    args = parser.parse_args()

    start = time.time()
    OUT.mkdir(parents=True, exist_ok=True)
    run.BUILD = OUT / "tb"
    if args.plant:
        os.environ["KORAT_TB_PLUSARGS"] = "+plant_fault"
    try:
        if args.netlist:
            source = Path(args.netlist)
            if not source.exists():
                raise SmokeError(f"no netlist {source}")
        else:
            source = OUT / "korat_top.v"
            write_netlist(SYNTH_JSON, source)
        text = with_sim_phase(with_pads(source.read_text(encoding="utf-8")))
        counts = check_cells(text)
        print("netlist: " + ", ".join(f"{count} {cell}" for cell, count in sorted(counts.items())), flush=True)
        netlist = OUT / "korat_top_probe.v"
        netlist.write_text(with_plant(with_probe(text)), encoding="utf-8")

        # The C++ of 75,000 cells is about 100 MB, which takes hours at -O2 in a few large
        # files. It is split into many files and compiled at -O1, the set-up code at -O0.
        flags = [flag if flag != "-O2" else "-O1" for flag in run.VERILATOR_FLAGS]
        run.VERILATOR_FLAGS = flags + ["-DKORAT_NETLIST", "--output-split-cfuncs", "2000", "--output-groups", "30",
                                       "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0"]
        design = design_files(netlist)
        binary = run.build_simulator([ROOT / path for path in run.TB_SOURCES] + design, "netlist")
        print(f"build: {time.time() - start:.0f} s", flush=True)
        ok, _ = run.run_case(Path(args.case), binary)
    except (SmokeError, run.RunError, OSError) as error:
        print(f"FAIL netlist-smoke: {error}")
        return 1

    print(f"netlist-smoke: {'pass' if ok else 'FAIL'} in {time.time() - start:.0f} s")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
