# Fixed sites of the multipliers and history block RAMs of korat_top, run by nextpnr-ecp5 with
# --pre-place.
import os
import re

# DEVICE GRID
# Logic columns 2 to 124 and rows 2 to 93. MULT18X18D rows at y 10, 34 and 58 in groups of four
# sites, DP16KD rows at y 22, 46, 70 and 82. The receive pairs enter on the left edge and the
# transmit pairs leave on the right edge at rows 17 to 74, and the SDRAM and USB pins run along
# the top edge.
MULT_GROUPS = [(4, 9), (13, 18), (22, 27), (31, 36), (40, 45), (49, 54), (58, 63), (69, 74),
               (78, 83), (87, 92), (96, 101), (105, 110), (114, 119)]
EBR_COLUMNS = [4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49,
               51, 53, 55, 58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98,
               100, 102, 105, 107, 109, 111, 114, 116, 118, 120]


def mult_sites(group, row):
    x0, x1 = MULT_GROUPS[group]
    return [f"X{x}/Y{row}/MULT18_{z}" for x, z in ((x0, 0), (x0 + 1, 1), (x1 - 1, 4), (x1, 5))]


def ebr_sites(row, x0, x1):
    return [f"X{x}/Y{row}/EBR{index % 4}" for index, x in enumerate(EBR_COLUMNS) if x0 <= x <= x1]


# TAP LANES
# Multiplier m of lane l takes the four MULT18X18D of group l + 3 in row 34 (m = 0) or row 58
# (m = 1), so the lanes run left to right in chain order and the two sides of the engine lie
# along two DSP rows. Nine lanes end at group 11.
LANE_FIRST_GROUP = 3
TAP_ROWS = (34, 58)

# HISTORY
# Replica r of every beam feeds multiplier r of every lane, so its 48 block RAMs go in the
# EBR rows beside DSP row TAP_ROWS[r], spread over the width of the lanes in beam order. Row 46
# lies between the two DSP rows and takes the overflow of both sides, and row 82 what is left
# of side 1. Row 22 keeps no history below the command, address and USB pins (x 42 to 71),
# because there the history pulled the tap logic up into the capture unit and the bridge: that
# corner held 40% of the estimated wire demand there from the tap engine and most of the
# overuse of the routes that did not converge (runs/020, runs/025).
HISTORY_ROWS = ((22, 46), (70, 46))
HISTORY_SPILL_ROW = 82
FULL_ROWS = (46, int(os.environ.get("HISTORY_SIDE1_ROW", "70")))
FULL_SPAN = (8, 116)
TOP_CLEAR = (42, 71)
TAP_SPAN = (28, 104)

# TRANSFORMS
# The forward DFT sits left of the lanes, near the receive side, and the inverse DFT right of
# them, near the transmit side.
DFT_SITES = mult_sites(0, 34) + mult_sites(1, 34) + mult_sites(2, 34)
IDFT_SITES = mult_sites(12, 34) + mult_sites(12, 58) + mult_sites(12, 10)


# CAPTURE FIFO
# The read port of the capture FIFO feeds the SDRAM controller at 133.12 MHz, and a DP16KD
# without its output register takes 4.26 ns from clock to data, which leaves 3.25 ns of route.
# The eight block RAMs go in the free end of EBR row 22 right of the history, above the data
# pins of devices 2 and 3 and next to the controller, in bit order.
CAPTURE_FIFO_SITES = ebr_sites(22, TAP_SPAN[1] + 1, 124)

# OFFLOAD FIFO
# The offload FIFO takes read words from all four devices on the SDRAM clock and gives them to the
# bridge by the USB pins. Its two block RAMs take the middle of row 22, between the command and
# USB pins, so no write port is more than half the die from its data pins. The history gives up
# these two sites and puts two more block RAMs in row 46, which still has room.
OFFLOAD_FIFO_SITES = ["X64/Y22/EBR3", "X69/Y22/EBR0"]


# PHASE SAMPLE
# The transmit divider check samples the core PLL's phase_ref output as data on the core clock,
# and its edge must reach the sampling flop within a quarter period (2.7 ns). Left to the
# placer, the flop landed 90 tiles from the PLL with 4.4 ns of route, so it goes into the
# logic tile next to the PLL in the lower right corner.
PHASE_SAMPLE_SITES = ["X123/Y93/SLICEA.FF0", "X123/Y93/SLICEA.FF1"]


# FRAME SYNC SAMPLE
# The frame-sync budget needs the pin to reach its falling-edge flop in 0.5 to 2.0 ns. Left to the
# placer, the flop once landed in the tile beside the pin (X126/Y89), where the route took
# 0.404 ns, so it takes a site eight tiles in, where a route of 0.841 ns was seen.
FRAME_SYNC_SITES = ["X121/Y86/SLICEC.FF0"]


# SDRAM PIN REGISTERS
# The control flops of each device go in rows 3 and 4 above the middle of its data pins: the
# reset copy, the enable copies on both edges of sdram_clk, the two DQ reset flops and the
# enable bits of the three DQ clock registers, which drive the tristate registers of all sixteen
# DQ cells. Left to the placer, an enable copy landed 44 tiles from its falling-edge register
# (3.5 ns of a 3.76 ns half period) and the reset copy of one device 38 rows down the die. The
# SDRAM reset flops take the middle of the edge, so each copy is at most 60 tiles away. Each group
# has a tile of its own, because nextpnr takes one clock and one reset for every flop of a tile.
# A second flop by the name of a reset copy was the SDRAM release count behind a copy into which
# yosys had merged its first flop, so exactly one is allowed.
# The write data and read capture registers are left to the placer: fixed in the same way, they
# held SDRAM timing but three of four routes diverged (runs/017). constraints/synchronisers.py
# moves them to their DQ cells after placement.
SDRAM_RESET_SITES = ["X64/Y3/SLICEA.FF0", "X64/Y3/SLICEA.FF1"]
# The controller's own reset copy releases every controller flop, which runs along the whole top
# edge, so it takes the tile beside the SDRAM reset. Left to the placer, it landed at the right
# end, 7.09 ns of route from a controller flop at the left end (seed 62 of run 026).
SDRAM_LOCAL_RESET_SITES = ["X65/Y3/SLICEA.FF0"]
SDRAM_CONTROL_ROW = 3
SDRAM_FLOP_COUNTS = {"device_rst_n": 1, "enable_rise": 2, "enable_fall": 1, "dq_reset": 2, "enable_taken": 3}


def sdram_sites(pin_columns):
    # control flops above the middle data pin of the device
    middle = sorted(pin_columns.values())[len(pin_columns) // 2]
    row = SDRAM_CONTROL_ROW
    return {
        "device_rst_n": [f"X{middle}/Y{row}/SLICEA.FF0"],
        "enable_rise": [f"X{middle + 1}/Y{row}/SLICEA.FF0", f"X{middle + 1}/Y{row}/SLICEA.FF1"],
        "enable_fall": [f"X{middle - 1}/Y{row}/SLICEA.FF0"],
        "dq_reset": [f"X{middle}/Y{row + 1}/SLICEA.FF0", f"X{middle}/Y{row + 1}/SLICEA.FF1"],
        "enable_taken": [f"X{middle + 1}/Y{row + 1}/SLICEA.FF0", f"X{middle + 1}/Y{row + 1}/SLICEA.FF1",
                         f"X{middle + 1}/Y{row + 1}/SLICEB.FF0"],
    }


def data_driver(cell):
    for port in ("M", "DI"):
        if port in cell.ports and cell.ports[port].net is not None:
            return cell.ports[port].net.driver.cell
    return None


def place(cells, sites, what):
    if len(cells) > len(sites):
        raise RuntimeError(f"floorplan: {len(cells)} cells of {what} for {len(sites)} sites")
    for name, site in zip(cells, sites):
        ctx.cells[name].setAttr("BEL", site)
    return len(cells)


def main():
    mult_pattern = re.compile(r"u_core\.u_taps\.tap_lane\[(\d+)\]\.mult\[(\d)\]\.u_mult\.")
    history_pattern = re.compile(r"u_core\.u_taps\.u_history\.read_port\[(\d+)\]\.")
    fifo_pattern = re.compile(r"u_capture\.u_(capture|offload)_fifo\.memory\.(\d+)\.(\d+)$")
    pad_pattern = re.compile(r"u_sdram_pins\.g_device\[(\d)\]\.g_bit\[(\d+)\]\.u_pad")
    device_pattern = re.compile(r"u_sdram_pins\.g_device\[(\d)\]\.(device_rst_n|enable_[a-z_]+?(?=_TRELLIS)|dq_reset|taken_)")
    device_kinds = {"enable_copy": "enable_rise", "enable_late": "enable_rise", "enable_early": "enable_fall",
                    "dq_reset": "dq_reset"}
    pins = {device: {} for device in range(4)}
    device_flops = {device: {} for device in range(4)}
    sdram_reset, sdram_local = [], []
    mults, history, dft, idft, sample, frame = {}, {}, [], [], [], []
    fifos = {"capture": {}, "offload": {}}
    for name, cell in ctx.cells:
        if cell.type == "TRELLIS_FF" and name.startswith("u_tx.u_clocking.sample"):
            sample.append(name)
        if cell.type == "TRELLIS_FF" and name.startswith("u_core.u_timeline.fs_fall"):
            frame.append(name)
        if cell.type == "TRELLIS_FF" and name.startswith("sdram_reset_sync"):
            sdram_reset.append(name)
        if cell.type == "TRELLIS_FF" and name.startswith("u_capture.u_sdram.local_rst_n"):
            sdram_local.append(name)
        if cell.type == "TRELLIS_IO":
            match = pad_pattern.match(name)
            if match:
                bel = ""
                for key, value in cell.attrs:
                    if key == "BEL":
                        bel = str(value)
                site = re.match(r"X(\d+)/Y0/", bel)
                if site is None:
                    raise RuntimeError(f"floorplan: SDRAM pin {name} has no top-edge site ({bel})")
                pins[int(match.group(1))][int(match.group(2))] = int(site.group(1))
        if cell.type == "TRELLIS_FF":
            match = device_pattern.match(name)
            if match and match.group(2) == "taken_":
                # only the enable bits, which come from an enable copy
                source = data_driver(cell)
                if source is not None and device_pattern.match(source.name) and ".enable_" in source.name:
                    device_flops[int(match.group(1))].setdefault("enable_taken", []).append(name)
            elif match:
                kind = device_kinds.get(match.group(2), match.group(2))
                if kind not in SDRAM_FLOP_COUNTS:
                    raise RuntimeError(f"floorplan: {name} is a control flop of no group")
                device_flops[int(match.group(1))].setdefault(kind, []).append(name)
        if cell.type == "MULT18X18D":
            match = mult_pattern.match(name)
            if match:
                mults.setdefault((int(match.group(1)), int(match.group(2))), []).append(name)
            elif name.startswith("u_core.u_dft."):
                dft.append(name)
            elif name.startswith("u_core.u_idft."):
                idft.append(name)
        elif cell.type == "DP16KD":
            match = history_pattern.match(name)
            if match:
                history.setdefault(int(match.group(1)), []).append(name)
            match = fifo_pattern.match(name)
            if match:
                fifos[match.group(1)][(int(match.group(2)), int(match.group(3)))] = name

    fixed = 0
    for (lane, side), names in sorted(mults.items()):
        group = LANE_FIRST_GROUP + lane
        if group >= len(MULT_GROUPS):
            raise RuntimeError(f"floorplan: tap lane {lane} has no MULT group")
        fixed += place(sorted(names), mult_sites(group, TAP_ROWS[side]), f"lane {lane} side {side}")

    # A read port's three block RAMs stay in one row, because split between rows 46 and 82 by name
    # order its read address missed the core clock (seed 66 of runs/028). HISTORY_WHOLE_PORTS=0
    # fills the sites in name order across the row boundaries, as in runs/028.
    whole_ports = os.environ.get("HISTORY_WHOLE_PORTS", "1") == "1"
    taken = set()
    # With HISTORY_MIDDLE=1 replica 0 fills row 46 before the ends of row 22, and replica 1 fills
    # row 70 and then row 82, so both replicas sit between or below their DSP rows.
    middle = os.environ.get("HISTORY_MIDDLE", "0") == "1"
    full_rows = os.environ.get("HISTORY_FULL_ROWS", "1") == "1"
    for side in range(2):
        first, shared = HISTORY_ROWS[side]
        top = [site for site in ebr_sites(first, *TAP_SPAN) if site not in OFFLOAD_FIFO_SITES
               and not (side == 0 and TOP_CLEAR[0] <= int(site[1:site.index("/")]) <= TOP_CLEAR[1])]
        overflow = [site for site in (ebr_sites(shared, *TAP_SPAN) if side == 0 else ebr_sites(shared, *TAP_SPAN)[::-1])
                    if site not in taken]
        if full_rows:
            rows = [ebr_sites(FULL_ROWS[side], *FULL_SPAN)]
        elif middle and side == 0:
            rows = [overflow, top]
        elif middle:
            rows = [top, ebr_sites(HISTORY_SPILL_ROW, *TAP_SPAN)]
        else:
            rows = [top, overflow] + ([ebr_sites(HISTORY_SPILL_ROW, *TAP_SPAN)] if side == 1 else [])
        ports = [port for port in sorted(history) if port // 16 == side]
        if whole_ports:
            names, sites = [], []
            row, used = 0, 0
            for port in ports:
                group = sorted(history[port])
                while row < len(rows) and used + len(group) > len(rows[row]):
                    row, used = row + 1, 0
                if row == len(rows):
                    raise RuntimeError(f"floorplan: no row takes the block RAMs of history port {port}")
                names += group
                sites += rows[row][used:used + len(group)]
                used += len(group)
        else:
            names = [name for port in ports for name in sorted(history[port])]
            sites = [site for row in rows for site in row][:len(names)]
        fixed += place(names, sites, f"history side {side}")
        taken.update(sites)

    fixed += place(sorted(dft), DFT_SITES, "the forward DFT")
    fixed += place(sorted(idft), IDFT_SITES, "the inverse DFT")
    for fifo, sites in (("capture", CAPTURE_FIFO_SITES), ("offload", OFFLOAD_FIFO_SITES)):
        if not fifos[fifo]:
            raise RuntimeError(f"floorplan: no {fifo} FIFO block RAM")
        fixed += place([fifos[fifo][key] for key in sorted(fifos[fifo])], sites, f"the {fifo} FIFO")
    for device in range(4):
        flops = device_flops[device]
        if len(pins[device]) != 16:
            raise RuntimeError(f"floorplan: SDRAM device {device} has {len(pins[device])} data pins, not 16")
        for kind, sites in sdram_sites(pins[device]).items():
            count = len(flops.get(kind, []))
            if count != SDRAM_FLOP_COUNTS[kind]:
                raise RuntimeError(f"floorplan: device {device} has {count} {kind} flops, not {SDRAM_FLOP_COUNTS[kind]}")
            fixed += place(sorted(flops[kind]), sites, f"device {device} {kind}")
    if len(sdram_reset) != 2:
        raise RuntimeError(f"floorplan: {len(sdram_reset)} SDRAM reset flops, not 2")
    fixed += place(sorted(sdram_reset), SDRAM_RESET_SITES, "the SDRAM reset")
    if len(sdram_local) != 1:
        raise RuntimeError(f"floorplan: {len(sdram_local)} SDRAM controller reset flops, not 1")
    fixed += place(sdram_local, SDRAM_LOCAL_RESET_SITES, "the SDRAM controller reset")
    if not sample:
        raise RuntimeError("floorplan: no phase sample flop")
    fixed += place(sorted(sample), PHASE_SAMPLE_SITES, "the phase sample")
    if not frame:
        raise RuntimeError("floorplan: no frame sync flop")
    fixed += place(sorted(frame), FRAME_SYNC_SITES, "the frame sync sample")
    print(f"floorplan: {fixed} cells on fixed sites")


main()
