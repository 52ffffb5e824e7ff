import argparse
import dataclasses
import sys
from pathlib import Path

import numpy as np

from korat_model import engine, generator
from korat_model.compiler import CompiledList, compile_list, split_replicas, tap_words
from korat_model.params import (Params, PORTS, SLOTS, BEAM_BITS, DSUM_BITS, DELAY_MAX, FS_OFFSET, PORT_BITS, GAIN_BITS,
                                REG_LIST_START, REG_LIST_ARM, REG_LIST_STATUS, REG_SWAP_FRAME, REG_TAP_BASE,
                                TAP_STRIDE, flat_index, signed_range)
from korat_model.taps import Tap

OK, BAD_ADDRESS, REFUSED = 0, 1, 3
REG_SWAP_COUNT = 0x0014

ACCESS_CYCLES = 18              # request, at most 16 cycles to the ack, one idle cycle
ARM_LEAD = 64                   # cycles from the arm to the sync that can take it
GUARD_LEAD = ARM_LEAD + FS_OFFSET  # shortest lead from the arm request that takes the frame start
ARM_MARGIN = 200                # cycles from an ordinary arm to its sync
SETTLE = 64                     # periods after a swap before the next list is loaded
EARLY_WRITE = 16                # periods after a swap at which the old bank is still draining
DRAIN_PERIODS = 40              # periods after a swap by which pending has cleared
DRAIN = 12                      # periods from the last checked index to the end of a segment

WORD_MASKS = (0x8007FFFF, 0x3FFFF, 0x3FFFF, 0xFFFFFF, 0xFFFFFF, 0x3FFFF)
STATUS_MASK = 0xFF03            # LIST_STATUS without the active bank


def tap_address(position, word=0):
    return REG_TAP_BASE + TAP_STRIDE * position + word


def list_status(pending=0, conflict=0, entries=0):
    return pending | (conflict << 1) | (entries << 8)


def invalid_writes(position, tap):
    """Word 0 without the valid bit, then word 5 to commit it."""
    return [(tap_address(position), tap_words(tap)[0] & 0x7FFFFFFF), (tap_address(position, 5), tap_words(tap)[5])]


# SCRIPT

class Script:
    """Testbench commands, with a worst-case count of cycles since the timeline anchor."""

    def __init__(self, params, frame, slot=2, offset=2):
        self.params = params
        self.frame = frame
        self.lines = [f"FRAME {frame}", f"BEAM {slot} {offset}"]
        self.segments = []
        self.cycle = None
        self.swaps = 0
        self.flips = 0
        self.swap_frame = 0
        self.shadow_entries = 0
        self.active_entries = 0
        self.pending = None
        self.side_floor = None

    def add(self, line):
        self.lines.append(line)

    def comment(self, text):
        self.add(f"# {text}")

    # Segments and timeline

    def segment(self, stream, seed):
        self.segments.append({"stream": stream, "seed": seed, "first_check": 0,
                              "schedule": [], "line": len(self.lines)})
        self.add("SEGMENT")

    def start(self, idle=3):
        self.add(f"START {idle}")
        self.cycle = 0

    def end_segment(self, length=None, check_end=None):
        """Close the segment at length, or run on until every index up to now has its dsum.

        Indices from check_end to length are compared if their dsum comes out, and need not."""
        segment = self.segments[-1]
        if length is None:
            length = self.period()
            self.wait_index(length + DRAIN)
        segment["length"] = length
        segment["check_end"] = length if check_end is None else check_end

    def wait_index(self, index):
        if self.cycle > index * SLOTS - SLOTS:
            raise RuntimeError(f"script reaches index {index} too late (cycle {self.cycle})")
        self.add(f"WAIT_INDEX {index}")
        self.cycle = index * SLOTS

    def wait_cycles(self, count):
        self.add(f"WAIT_CYCLES {count}")
        self.cycle += count

    def at_frame(self, frame, before):
        target = frame * self.frame * SLOTS - before
        if self.cycle >= target - 1:
            raise RuntimeError(f"script reaches frame {frame} too late")
        self.add(f"AT_FRAME {frame} {before}")
        self.cycle = target - 1

    def period(self):
        return -(-self.cycle // SLOTS)

    # Register accesses

    def write(self, address, data, status=OK):
        self.add(f"W {address:04x} {data & 0xFFFFFFFF:08x} {status}")
        self.cycle += ACCESS_CYCLES

    def read(self, address, data, mask=0xFFFFFFFF, status=OK):
        self.add(f"R {address:04x} {data & mask:08x} {mask:08x} {status}")
        self.cycle += ACCESS_CYCLES

    def status(self, pending=0, conflict=0, entries=None):
        entries = self.shadow_entries if entries is None else entries
        self.read(REG_LIST_STATUS, list_status(pending, conflict, entries), STATUS_MASK)
        self.add(f"PENDING {pending}")

    def bank(self):
        self.add(f"BANK {self.flips}")
        self.cycle += ACCESS_CYCLES

    def swap_registers(self, frame):
        self.read(REG_SWAP_FRAME, frame)
        self.read(REG_SWAP_COUNT, self.swaps)

    def entry(self, position, tap, valid=True):
        words = tap_words(tap)
        if not valid:
            words[0] &= 0x7FFFFFFF
        for word, value in enumerate(words):
            self.write(tap_address(position, word), value)

    def load(self, compiled):
        for address, data in compiled.register_writes():
            self.write(address, data)
        self.shadow_entries = len(compiled)

    def read_back(self, compiled):
        used = set()
        for position, _lane, _mult, _slot, tap in compiled.entries():
            used.add(position)
            for word, value in enumerate(tap_words(tap)):
                self.read(tap_address(position, word), value, WORD_MASKS[word])
        for position in range(self.params.positions):
            if position not in used:
                self.read(tap_address(position), 0, 1 << 31)

    # Arm and swap

    def arm(self, compiled, lead=None, writes=()):
        """Arm the loaded list and return the frame it swaps in at.

        Without lead the arm goes out in the frame before the first frame that leaves ARM_MARGIN, straight
        after writes. With lead the request reaches the engine exactly lead cycles before a frame start."""
        if lead is None:
            period = self.period() + 2
            frame = period // self.frame + 1
            if (frame * self.frame - period) * SLOTS < ARM_MARGIN + len(writes) * ACCESS_CYCLES:
                frame += 1
            self.wait_index(max(period, (frame - 1) * self.frame))
            for address, data in writes:
                self.write(address, data)
        else:
            if writes:
                raise ValueError("writes before an arm at a set lead would move the arm")
            frame = self.period() // self.frame + 2
            self.at_frame(frame, lead)
            if lead < GUARD_LEAD:
                frame += 1
        self.write(REG_LIST_ARM, 0)
        self.pending = (frame * self.frame, compiled)
        return frame

    def await_swap(self, settle=SETTLE, draining=False):
        swap_index, compiled = self.pending
        self.wait_index(swap_index + settle)
        self.segments[-1]["schedule"].append((swap_index, compiled))
        self.pending = None
        self.swaps += 1
        self.flips += 1
        self.swap_frame = swap_index // self.frame
        self.shadow_entries, self.active_entries = self.active_entries, len(compiled)
        self.status(pending=int(draining))
        self.bank()
        self.swap_registers(self.swap_frame)
        return swap_index

    def swap(self, compiled, lead=None):
        self.arm(compiled, lead)
        return self.await_swap()

    def arm_stopped(self, compiled):
        """Arm with the timeline stopped. The swap comes at index 0 if the guard runs out before the start."""
        self.write(REG_LIST_ARM, 0)
        self.pending = (0, compiled)

    def reset(self, cycles):
        self.add(f"RESET {cycles}")
        self.pending = None
        self.cycle = 0

    def write_reset(self, address, data, delay, cycles, status=OK):
        """A write with a core reset delay cycles after its request, in the commit or build it starts."""
        self.add(f"W_RESET {address:04x} {data & 0xFFFFFFFF:08x} {status} {delay} {cycles}")
        self.pending = None
        self.cycle = 0

    def finish(self):
        self.add("END")


# LISTS

def tap_list(seed, kind, params, **options):
    return compile_list(generator.tap_list(np.random.default_rng(seed), kind, params, **options), params)


def with_delays(taps, delays):
    taps = list(taps)
    for number, delay in enumerate(delays):
        tap = taps[number]
        taps[number] = Tap(tap.src, tap.dst, delay, tap.gain, tap.step, tap.ramp)
    return taps


def plain_tap(src, dst=0):
    return Tap(src, dst, 0, (1 << 14, -(1 << 13)))


# CASES

def case_full(params):
    script = Script(params, frame=512)
    script.segment("noise", 11)
    script.start()
    script.comment("full list, then a second full list")
    first = tap_list(110, "full", params)
    second = tap_list(111, "full", params)
    script.load(first)
    first_swap = script.swap(first)
    script.load(second)
    while script.period() < first_swap + 2000:
        script.wait_index(script.period() + script.frame // 2)
    script.swap(second)
    script.wait_index(script.period() + 1700)
    script.end_segment()
    return script


def case_beams(params):
    script = Script(params, frame=512, slot=5)
    script.segment("full_scale", 21)
    script.start()
    for seed, kind in ((120, "beams_12"), (121, "one_destination"), (122, "overload")):
        script.comment(f"{kind} list")
        compiled = tap_list(seed, kind, params)
        script.load(compiled)
        script.swap(compiled)
    script.wait_index(script.period() + 600)
    script.end_segment()
    return script


def case_delay_edges(params):
    script = Script(params, frame=256)
    script.comment("history filled with beams from an earlier timeline, no list ever swapped in")
    script.segment("full_scale", 31)
    script.start(5)
    script.status()
    script.read(REG_SWAP_COUNT, 0)
    script.wait_index(2200)
    script.end_segment(2200 - DRAIN)
    script.reset(4)

    script.segment("noise", 32)
    script.start(8)
    compiled = tap_list(130, "delay_edges", params)
    script.load(compiled)
    swap_index = script.swap(compiled)
    script.wait_index(swap_index + 1700)
    script.end_segment()
    return script


def case_ramp(params):
    script = Script(params, frame=256, slot=0)
    script.segment("tones", 41)
    script.start()
    script.comment("ramps, one accumulator driven to its limit, then a late list")
    first = tap_list(140, "ramp", params, saturate=True)
    second = tap_list(141, "ramp", params, ramp=300)
    script.load(first)
    swap_index = script.swap(first)
    script.load(second)
    saturated = swap_index + first.taps[-1].ramp // 2 + 64
    script.wait_index(max(script.period(), saturated, swap_index + 1200))
    script.swap(second)
    script.wait_index(script.period() + 500)
    script.end_segment()
    return script


def case_registers(params):
    script = Script(params, frame=256)
    script.segment("noise", 51)
    script.start()
    script.comment("state after configuration")
    script.status()
    script.bank()
    script.read(REG_SWAP_COUNT, 0)

    script.comment("addresses with no register or the wrong direction")
    beyond = params.lanes * 12
    for address in (0x0015, 0x001F, REG_LIST_START, REG_LIST_ARM):
        script.read(address, 0, 0, BAD_ADDRESS)
    for address in (0x0015, REG_LIST_STATUS, REG_SWAP_FRAME, REG_SWAP_COUNT):
        script.write(address, 0, BAD_ADDRESS)
    for address in (tap_address(beyond), tap_address(beyond, 5), 0x1FF8, tap_address(0, 6), tap_address(3, 7)):
        script.write(address, 0x80000000, BAD_ADDRESS)
        script.read(address, 0, 0, BAD_ADDRESS)

    script.comment("two valid entries on one read port in one slot")
    script.write(REG_LIST_START, 0)
    script.entry(flat_index(0, 0, 0), plain_tap(3))
    script.status(conflict=0, entries=1)
    script.entry(flat_index(1, 0, 0), plain_tap(3, 1))
    script.status(conflict=1, entries=2)
    script.write(REG_LIST_ARM, 0, REFUSED)
    script.status(conflict=1, entries=2)
    script.write(REG_LIST_START, 0)
    script.status(conflict=0, entries=0)

    script.comment("rewriting or invalidating a position releases its read port")
    script.entry(flat_index(0, 0, 0), plain_tap(3))
    script.entry(flat_index(0, 0, 0), plain_tap(5))
    script.entry(flat_index(1, 0, 0), plain_tap(3))
    script.entry(flat_index(2, 1, 4), plain_tap(7))
    script.entry(flat_index(2, 1, 4), plain_tap(7), valid=False)
    script.entry(flat_index(3, 1, 4), plain_tap(7))
    script.status(conflict=0, entries=3)
    script.comment("an invalid entry over a free position leaves the count")
    script.entry(flat_index(2, 1, 4), plain_tap(7), valid=False)
    script.entry(flat_index(5, 0, 2), plain_tap(9), valid=False)
    script.status(conflict=0, entries=3)
    script.comment("the same beam in another slot or on the other replica")
    script.entry(flat_index(4, 0, 1), plain_tap(3))
    script.entry(flat_index(4, 1, 0), plain_tap(3))
    script.status(conflict=0, entries=5)

    script.comment("full list, with the locked shadow tried while pending")
    full = tap_list(150, "full", params)
    script.load(full)
    script.read_back(full)
    script.status(entries=len(full))
    script.arm(full)
    script.status(pending=1)
    script.write(REG_LIST_ARM, 0, REFUSED)
    first_position, _, _, _, first_tap = full.entries()[0]
    script.write(tap_address(first_position, 1), tap_words(first_tap)[1] ^ 0x155, REFUSED)
    script.write(tap_address(first_position, 5), 0, REFUSED)
    script.write(REG_LIST_START, 0, REFUSED)
    script.status(pending=1)
    script.read(tap_address(first_position, 1), tap_words(first_tap)[1], WORD_MASKS[1])
    swap_index = script.await_swap(settle=EARLY_WRITE, draining=True)
    script.comment("the old bank stays locked until it has drained")
    script.write(REG_LIST_START, 0, REFUSED)
    script.write(REG_LIST_ARM, 0, REFUSED)
    script.wait_index(swap_index + DRAIN_PERIODS)
    script.status(pending=0)
    script.comment("the old bank takes writes once pending has cleared")
    script.write(REG_LIST_START, 0)
    script.shadow_entries = 0
    script.wait_index(swap_index + SETTLE)

    script.comment("arm too close to a sync waits for the following one")
    middle = tap_list(151, "typical", params)
    script.load(middle)
    frame = script.arm(middle, lead=ARM_LEAD + FS_OFFSET - 8)
    script.wait_index((frame - 1) * script.frame + EARLY_WRITE)
    script.status(pending=1)
    script.read(REG_SWAP_COUNT, script.swaps)
    script.await_swap()
    script.comment("the shadow holds the list before last")
    script.read_back(full)

    script.comment("short list into the bank that held the full list")
    short = compile_list(generator.tap_list(np.random.default_rng(152), "typical", params, clusters=2)[:10], params)
    script.load(short)
    script.read_back(short)
    script.swap(short, lead=ARM_LEAD + FS_OFFSET + 4)
    script.wait_index(script.period() + 1600)
    script.end_segment()
    return script


def case_tap_limit(params):
    script = Script(params, frame=256)
    script.segment("noise", 101)
    script.start()
    script.comment(f"{params.tap_limit} valid entries arm")
    first = tap_list(200, "full", params)
    script.load(first)
    script.status()
    script.arm(first)
    script.status(pending=1)
    first_swap = script.await_swap()

    script.comment(f"all {params.positions} positions valid and no read port shared, the arm is refused")
    crowded = tap_list(201, "full", Params(lanes=params.lanes, tap_limit=params.positions))
    entries = crowded.entries()
    if len(entries) != params.positions:
        raise RuntimeError(f"the crowded list holds {len(entries)} of {params.positions} positions")
    script.load(crowded)
    script.status()
    script.write(REG_LIST_ARM, 0, REFUSED)
    script.status()

    script.comment("the bank stays open, invalidated to the limit and one entry written back")
    dropped = [entries[number] for number in (0, 40, 77, len(entries) - 1)]
    for position, _lane, _mult, _slot, tap in dropped:
        for address, data in invalid_writes(position, tap):
            script.write(address, data)
    script.shadow_entries = params.tap_limit
    script.status()
    last_position, _, _, _, last_tap = dropped[-1]
    script.entry(last_position, last_tap)
    script.shadow_entries += 1
    script.write(REG_LIST_ARM, 0, REFUSED)
    script.status()

    script.comment("no swap at the next two syncs, the old list runs on")
    script.wait_index((script.period() // script.frame + 2) * script.frame + 8)
    script.status()
    script.bank()
    script.swap_registers(first_swap // script.frame)

    script.comment(f"the arm straight after the commit back to {params.tap_limit} entries is taken")
    rows = [row for row in entries if row not in dropped]
    kept = CompiledList([row[4] for row in rows], {row[1:4]: row[4] for row in rows}, params)
    script.arm(kept, writes=invalid_writes(last_position, last_tap))
    script.shadow_entries = len(kept)
    script.status(pending=1)
    second_swap = script.await_swap()
    script.wait_index(second_swap + 300)
    script.end_segment()
    return script


def case_reset(params):
    script = Script(params, frame=256)
    script.segment("noise", 61)
    script.start()
    script.comment("ramps with delays at both ends, active across a core reset")
    ramps = generator.tap_list(np.random.default_rng(160), "ramp", params, ramp=400)
    active = compile_list(with_delays(ramps, [1536, 0, 1535, 1]), params)
    script.load(active)
    swap_index = script.swap(active)
    script.wait_index(swap_index + 2100)
    later = tap_list(161, "typical", params)
    script.load(later)
    script.arm(later)
    script.status(pending=1)
    reset_index = script.period() + 3
    script.wait_index(reset_index)
    script.wait_cycles(3)
    script.end_segment(reset_index - DRAIN)
    script.reset(5)

    script.comment("first access after the reset")
    script.status(pending=0)
    script.bank()
    script.read(REG_SWAP_COUNT, script.swaps)
    script.segment("noise", 62)
    script.segments[-1]["schedule"].append((0, active))
    script.start(13)
    script.comment("the shadow is unlocked again and still holds the later list")
    position, _, _, _, tap = later.entries()[0]
    script.write(tap_address(position, 2), tap_words(tap)[2])
    script.read_back(later)
    script.wait_index(1800)
    script.swap(later)
    script.wait_index(script.period() + 300)
    script.end_segment()
    return script


def case_wide(params):
    script = Script(params, frame=512, slot=4)
    script.segment("noise", 71)
    script.start()
    first = tap_list(170, "full", params)
    second = tap_list(171, "full", params)
    script.read(tap_address(params.lanes * 12), 0, 0, BAD_ADDRESS)
    script.load(first)
    script.read_back(first)
    script.swap(first)
    script.load(second)
    script.swap(second)
    script.wait_index(script.period() + 1600)
    script.end_segment()
    return script


def case_destinations(params):
    script = Script(params, frame=512, slot=1)
    script.segment("noise", 81)
    script.start()
    script.comment("every tap into destination 5, then 11, then 15, the last bins of the readout")
    for seed, destination in ((180, 5), (181, 11), (182, 15)):
        compiled = tap_list(seed, "one_destination", params, destination=destination)
        script.load(compiled)
        script.swap(compiled)
    script.comment("random destinations, two swaps")
    for seed in (183, 184):
        compiled = tap_list(seed, "full", params)
        script.load(compiled)
        script.swap(compiled)
    script.wait_index(script.period() + 300)
    script.end_segment()
    return script


def case_reset_sweep(params):
    script = Script(params, frame=256, slot=3)
    script.segment("noise", 91)
    script.start()
    script.comment("core resets of one cycle, swept over every cycle of a readout")
    active = tap_list(190, "typical", params)
    script.load(active)
    script.swap(active)
    reset_index = script.period() + 40
    for offset in range(params.lanes + 12):
        script.wait_index(reset_index)
        script.wait_cycles(offset)
        script.end_segment(reset_index + 4, reset_index - DRAIN)
        script.reset(1)
        script.segment("noise", 92 + offset)
        script.segments[-1]["schedule"].append((0, active))
        script.start(3)
        reset_index = 60
    script.wait_index(reset_index)
    script.end_segment()
    return script


def case_reset_build(params):
    script = Script(params, frame=256, slot=1)
    script.segment("noise", 221)
    script.start()
    script.comment("a typical list active, a full list in the shadow")
    active = tap_list(220, "typical", params)
    script.load(active)
    script.swap(active)
    later = tap_list(221, "full", params)
    script.load(later)
    rows = later.entries()

    def restart(seed):
        script.segment("noise", seed)
        script.segments[-1]["schedule"].append((0, active))
        script.start(3)
        script.comment("first access after the reset")
        script.status(pending=0)

    # The arm is decoded in the request cycle r, the build runs from r + 3 (step 0) to r + 16
    # (step 13), so delays 0 to 16 put the reset on arm_start, the build start, every step and
    # the cycle after the build.
    script.comment("core reset in the map build, one delay after the arm request at a time")
    reset_index = script.period() + 20
    seed = 230
    for delay in range(17):
        script.wait_index(reset_index)
        script.end_segment(reset_index + 6, reset_index - DRAIN)
        script.write_reset(REG_LIST_ARM, 0, delay, 2)
        restart(seed)
        seed += 1
        reset_index = 40

    # A commit decoded in cycle r is in COMMIT_CHECK at r + 1, COMMIT_CLAIM at r + 2 and
    # COMMIT_WORDS from r + 3 to r + 8, and answers at r + 10. Each rewrites an entry of the
    # shadow list with its own words. The first commit after the reset takes another slot, with a
    # read of a third slot between its staged words and its commit, so that the slot of the held
    # request is not the slot of the request before it.
    script.comment("core reset in a commit, then a commit in another slot after a read of a third")
    for delay in range(11):
        position, _lane, _mult, slot, tap = rows[(7 * delay) % len(rows)]
        words = tap_words(tap)
        script.wait_index(reset_index)
        for word in range(5):
            script.write(tap_address(position, word), words[word])
        script.end_segment(script.period() + 6, reset_index - DRAIN)
        script.write_reset(tap_address(position, 5), words[5], delay, 2)
        restart(seed)
        seed += 1
        other = next(row for row in rows[(7 * delay + 1) % len(rows):] + rows if row[3] != slot)
        elsewhere = next(row for row in rows if row[3] not in (slot, other[3]))
        other_words = tap_words(other[4])
        for word in range(5):
            script.write(tap_address(other[0], word), other_words[word])
        script.read(tap_address(elsewhere[0]), tap_words(elsewhere[4])[0], WORD_MASKS[0])
        script.write(tap_address(other[0], 5), other_words[5])
        reset_index = script.period() + 20

    script.comment("the shadow list after every interrupted build and commit")
    script.read_back(later)
    script.swap(later)
    script.wait_index(script.period() + 300)
    script.end_segment()
    return script


def case_reset_commit(params):
    script = Script(params, frame=256)
    script.segment("noise", 261)
    script.start()
    script.comment("two full lists swapped in, so the shadow holds the first")
    first = tap_list(260, "full", params)
    second = tap_list(261, "full", params)
    script.load(first)
    script.swap(first)
    script.load(second)
    script.swap(second)

    # After a core reset the swap index is 0, so indices -2 and -1 read the shadow bank, and the
    # lane gates history from before the reset by its own delay. A commit must therefore reach the
    # port's delay table and the lane's for the same sample. Requests 0 to 39 cycles after the
    # start move the commit across the whole period of index -1 and on past index 0.
    position, _lane, _mult, _slot, tap = first.entries()[0]
    deepest = tap_words(dataclasses.replace(tap, delay=DELAY_MAX))
    nearest = tap_words(dataclasses.replace(tap, delay=0))
    script.comment(f"position {position} at delay {DELAY_MAX}, core reset, then delay 0 committed after the start")
    reset_index = script.period() + 20
    for offset in range(40):
        for word, value in enumerate(deepest):
            script.write(tap_address(position, word), value)
        script.wait_index(reset_index)
        script.end_segment(reset_index + 6, reset_index - DRAIN)
        script.reset(2)

        script.segment("noise", 262 + offset)
        script.segments[-1]["schedule"].append((0, second))
        for word in range(5):
            script.write(tap_address(position, word), nearest[word])
        script.start(3)
        script.wait_cycles(offset)
        script.write(tap_address(position, 5), nearest[5])
        reset_index = 40

    script.comment("the rewritten list swaps in")
    rows = [(row[1:4], dataclasses.replace(row[4], delay=0) if row[0] == position else row[4])
            for row in first.entries()]
    rewritten = CompiledList([row[1] for row in rows], dict(rows), params)
    for word, value in enumerate(nearest):
        script.read(tap_address(position, word), value, WORD_MASKS[word])
    script.swap(rewritten)
    script.wait_index(script.period() + 300)
    script.end_segment()
    return script


def steered_ports(beam, sign):
    """Ports that steer one beam along sign (1 + j).

    Beams 0, 4, 8 and 12 reach full scale in I and Q. The others reach the largest one-sign value that
    the DFT can give them, 3639 at odd beams and 3495 at the rest."""
    low, high = signed_range(PORT_BITS)
    ports = np.zeros((PORTS, 2), dtype=np.int64)
    for port in range(PORTS):
        term = sign * (1 + 1j) * np.exp(2j * np.pi * port * beam / PORTS)
        for part, value in enumerate((term.real, term.imag)):
            ports[port, part] = 0 if abs(value) < 1e-9 else high if value > 0 else low
    return ports


CHAIN_BLOCK = 32                # samples that one beam stays at full scale
CHAIN_PERIOD = PORTS * CHAIN_BLOCK


def chain_stream(length):
    # Beam k is driven in block k of each period, negative in even periods and positive in odd ones.
    ports = np.zeros((length, PORTS, 2), dtype=np.int64)
    for start in range(0, length, CHAIN_BLOCK):
        period, beam = divmod(start // CHAIN_BLOCK, PORTS)
        ports[start : start + CHAIN_BLOCK] = steered_ports(beam, -1 if period % 2 == 0 else 1)
    return ports


def chain_list(destination, gains, params):
    """104 taps into one destination, gains[m] on replica m, every beam read in the last block of a period."""
    counts = [12 if beam % 4 == 0 else 5 if beam % 2 else 4 for beam in range(PORTS)]
    taps = [Tap(beam, destination, (PORTS - 1 - beam) * CHAIN_BLOCK, gains[0])
            for beam in range(PORTS) for _ in range(counts[beam])]

    # The replica split depends on the source order alone, so the gains can follow it.
    for side, numbers in enumerate(split_replicas(taps)):
        for beam_numbers in numbers:
            for number in beam_numbers:
                taps[number] = Tap(taps[number].src, destination, taps[number].delay, gains[side])
    return compile_list(taps, params)


def case_chain_width(params):
    script = Script(params, frame=CHAIN_PERIOD, slot=3)
    script.side_floor = 35
    script.segment(chain_stream, 0)
    script.start()
    low, high = signed_range(GAIN_BITS)
    lists = (
        ("gains of -2^17, the sum saturates", 3, ((low, low), (low, low))),
        ("gains of 2^17 - 1, the sum saturates", 10, ((high, high), (high, high))),
        ("-2^17 on replica 0 and 2^17 - 1 on replica 1, the sides cancel", 15, ((low, low), (high, high))),
        ("gains of (-2^17, 2^17 - 1), I saturates and Q does not", 6, ((low, high), (low, high))),
    )
    script.comment("every beam at full scale into one destination, once negative and once positive")
    swap_index = None
    for text, destination, gains in lists:
        script.comment(f"destination {destination}, {text}")
        compiled = chain_list(destination, gains, params)
        script.load(compiled)
        if swap_index is not None and script.period() < swap_index + 2 * CHAIN_PERIOD:
            script.wait_index(swap_index + 2 * CHAIN_PERIOD)
        swap_index = script.swap(compiled)
    script.wait_index(swap_index + 2 * CHAIN_PERIOD + DRAIN)
    script.end_segment()
    return script


def case_arm_guard(params):
    script = Script(params, frame=256)
    script.segment("noise", 201)
    script.cycle = 0   # writes before the first start
    script.comment("104 taps armed before the first sync, the guard runs out with the timeline stopped")
    first = tap_list(210, "full", params)
    script.load(first)
    script.arm_stopped(first)
    script.status(pending=1)
    script.start(GUARD_LEAD + 20)
    script.await_swap()

    script.comment("104 taps armed with the guard running out in the cycle of the frame start")
    second = tap_list(211, "full", params)
    script.load(second)
    script.swap(second, lead=GUARD_LEAD)

    script.comment("96 taps armed one cycle too late for the frame start, so the next one takes it")
    third = tap_list(212, "full", params, count=96)
    script.load(third)
    script.swap(third, lead=GUARD_LEAD - 1)
    script.end_segment()
    script.reset(3)
    active = third

    script.comment("armed just before the first sync, the guard runs out in frame 0")
    script.segment("noise", 202)
    script.segments[-1]["schedule"].append((0, active))
    fourth = tap_list(213, "typical", params)
    script.load(fourth)
    script.write(REG_LIST_ARM, 0)
    script.start(3)
    script.pending = (script.frame, fourth)
    script.status(pending=1)
    script.read(REG_SWAP_COUNT, script.swaps)
    script.await_swap()
    active = fourth

    script.comment("core reset while the guard flag waits for a frame start")
    fifth = tap_list(214, "typical", params)
    script.load(fifth)
    frame = script.period() // script.frame + 2
    script.at_frame(frame, 600)
    script.write(REG_LIST_ARM, 0)
    script.wait_cycles(GUARD_LEAD + 20)
    script.end_segment(script.period() - DRAIN)
    script.reset(2)
    script.status(pending=0)
    script.bank()
    script.read(REG_SWAP_COUNT, script.swaps)

    script.comment("no swap at the next sync")
    script.segment("noise", 203)
    script.segments[-1]["schedule"].append((0, active))
    script.start()
    script.wait_index(script.frame + 40)
    script.status(pending=0)
    script.bank()
    script.read(REG_SWAP_COUNT, script.swaps)

    # The bench lowers the reset 2 ns after an edge, so these two resets fall in the cycle in which
    # tl_frame_start is high and in the cycle after the edge that takes the swap.
    script.comment("core reset in the cycle of the swap: the arm is dropped")
    frame = script.arm(fifth)
    script.wait_index(frame * script.frame - 1)
    script.wait_cycles(SLOTS - 1)
    script.end_segment(frame * script.frame - DRAIN)
    script.reset(2)
    script.status(pending=0)
    script.bank()
    script.swap_registers(script.swap_frame)

    script.comment("core reset in the cycle after the swap: the swap stands")
    script.segment("noise", 204)
    script.segments[-1]["schedule"].append((0, active))
    script.start()
    frame = script.arm(fifth)
    script.wait_index(frame * script.frame)
    script.end_segment(frame * script.frame - DRAIN)
    script.reset(2)
    script.swaps += 1
    script.flips += 1
    script.swap_frame = frame
    script.shadow_entries, script.active_entries = script.active_entries, len(fifth)
    active = fifth
    script.status(pending=0)
    script.bank()
    script.swap_registers(script.swap_frame)

    script.comment("core reset during the guard and the map build")
    script.segment("noise", 205)
    script.segments[-1]["schedule"].append((0, active))
    script.start()
    script.wait_index(100)
    script.write(REG_LIST_ARM, 0)
    script.end_segment(script.period() - DRAIN)
    script.reset(2)
    script.status(pending=0)
    script.bank()
    script.swap_registers(script.swap_frame)

    script.comment("the list before last still swaps in")
    script.segment("noise", 206)
    script.segments[-1]["schedule"].append((0, active))
    script.start()
    script.swap(fourth)
    script.wait_index(script.period() + 200)
    script.end_segment()
    return script


# The nine-lane names keep their suffix, under which earlier runs reported them.
WIDE = Params(lanes=9, tap_limit=104)

CASES = {
    "full_9": (case_full, WIDE),
    "beams_9": (case_beams, WIDE),
    "delay_edges_9": (case_delay_edges, WIDE),
    "ramp_9": (case_ramp, WIDE),
    "registers_9": (case_registers, WIDE),
    "tap_limit_9": (case_tap_limit, WIDE),
    "reset_9": (case_reset, WIDE),
    "wide": (case_wide, WIDE),
    "destinations_9": (case_destinations, WIDE),
    "reset_sweep_9": (case_reset_sweep, WIDE),
    "chain_width_9": (case_chain_width, WIDE),
    "arm_guard": (case_arm_guard, WIDE),
    "reset_build_9": (case_reset_build, WIDE),
    "reset_commit_9": (case_reset_commit, WIDE),
}


# FILES

def hex_lines(samples, bits):
    """One hex number per index, element 0 in the least significant {I, Q} field."""
    mask = (1 << bits) - 1
    digits = (2 * bits * PORTS + 3) // 4
    lines = []
    for row in samples:
        value = 0
        for element in reversed(range(PORTS)):
            value = (value << (2 * bits)) | ((int(row[element, 0]) & mask) << bits) | (int(row[element, 1]) & mask)
        lines.append(f"{value:0{digits}x}\n")
    return lines


def side_peak(beams, schedule, params):
    """Largest magnitude of a destination sum on one multiplier side, with the rounding bias on side 0."""
    peak = 0
    for side in range(2):
        side_schedule = []
        for index, compiled in schedule:
            numbers = [number for beam_numbers in split_replicas(compiled.taps)[side] for number in beam_numbers]
            side_schedule.append((index, CompiledList([compiled.taps[number] for number in numbers], None, params)))
        sums = engine.destination_sums(beams, side_schedule, params)
        if side == 0:
            sums = sums + (1 << 13)
        peak = max(peak, int(np.abs(sums).max()))
    return peak


def write_case(name, out, flip=None):
    build, params = CASES[name]
    script = build(params)
    script.finish()
    out.mkdir(parents=True, exist_ok=True)

    beam_lines, dsum_lines = [], []
    for segment in script.segments:
        if callable(segment["stream"]):
            ports = segment["stream"](segment["length"])
        else:
            ports = generator.port_stream(np.random.default_rng(segment["seed"]), segment["length"], segment["stream"])
        detail = engine.run_detail(ports, segment["schedule"], params=params)

        # A case that names a floor must drive a side chain past it, or it no longer tests the width.
        if script.side_floor is not None:
            peak = side_peak(detail["beams"], segment["schedule"], params)
            print(f"{name}: widest side sum {peak} (2^{np.log2(peak):.3f})")
            if peak < 1 << script.side_floor:
                raise RuntimeError(f"{name}: widest side sum {peak} is under 2^{script.side_floor}")

        base = len(beam_lines)
        beam_lines += hex_lines(detail["beams"], BEAM_BITS)
        dsum_lines += hex_lines(detail["dsums"], DSUM_BITS)
        script.lines[segment["line"]] = (f"SEGMENT {base} {segment['length']} "
                                         f"{segment['first_check']} {segment['check_end']}")
        swaps = ", ".join(f"{len(compiled)} taps at {index}" for index, compiled in segment["schedule"])
        print(f"{name}: segment of {segment['length']} samples, lists {swaps or 'none'}")

    if flip is not None:
        # One bit of one expected word, for proving that the testbench catches it.
        dsum_lines[flip] = f"{int(dsum_lines[flip], 16) ^ 1:0{len(dsum_lines[flip]) - 1}x}\n"

    (out / "beams.hex").write_text("".join(beam_lines))
    (out / "dsums.hex").write_text("".join(dsum_lines))
    (out / "script.txt").write_text("\n".join(script.lines) + "\n")
    (out / "params.txt").write_text(f"{params.lanes} {params.tap_limit}\n")


def main():
    parser = argparse.ArgumentParser(description="Write tap engine testbench vectors from the model.")
    parser.add_argument("case", nargs="?", choices=sorted(CASES))
    parser.add_argument("--out", type=Path, default=Path("build/unit/taps"))
    parser.add_argument("--list", action="store_true", help="print the case names")
    parser.add_argument("--flip", type=int, metavar="LINE", help="flip one bit of the expected dsums on LINE")
    arguments = parser.parse_args()
    if arguments.list:
        print(" ".join(CASES))
        return 0
    if arguments.case is None:
        parser.error("a case name is needed")
    write_case(arguments.case, arguments.out / arguments.case, arguments.flip)
    return 0


if __name__ == "__main__":
    sys.exit(main())
