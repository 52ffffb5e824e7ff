import argparse
import os
import sys

import numpy as np
import yaml

from . import capture, engine, generator, hexio
from .compiler import ListError, compile_list
from .params import Params, MARKER_PERIOD, REG_LIST_ARM

SCENARIO_KEYS = {"seed", "samples", "frame", "stream", "lists", "converter", "events", "first_check",
                 "lanes", "tap_limit"}
LIST_OPTIONS = ("count", "ramp", "saturate", "clusters", "destination", "level")
LIST_KEYS = {"kind", "frame", "seed", "late", *LIST_OPTIONS}
CONVERTER_KEYS = {"delay_ps", "wander_ps"}
EVENT_KEYS = {"at_index", "group", "kind", "samples"}
SWAP_SETTLE = 32                # samples after a swap before SWAP_FRAME is read


class ScenarioError(ValueError):
    pass


def _integer(value, where):
    if isinstance(value, bool) or not isinstance(value, int):
        raise ScenarioError(f"{where}: expected an integer, got {value!r}")
    return value


def _mapping(value, where, keys, required=()):
    if not isinstance(value, dict):
        raise ScenarioError(f"{where}: expected a mapping, got {value!r}")
    unknown = set(value) - keys
    if unknown:
        raise ScenarioError(f"{where}: unknown keys {', '.join(sorted(map(str, unknown)))}")
    missing = [key for key in required if key not in value]
    if missing:
        raise ScenarioError(f"{where}: missing keys {', '.join(missing)}")
    return value


# SCENARIO

class Scenario:
    def __init__(self, text):
        data = _mapping(yaml.safe_load(text), "scenario", SCENARIO_KEYS,
                        ("seed", "samples", "frame", "lists"))
        self.seed = _integer(data["seed"], "seed")
        self.samples = _integer(data["samples"], "samples")
        self.frame = _integer(data["frame"], "frame")
        self.stream = data.get("stream", "noise")
        self.params = self._params(data)
        if self.samples < 1:
            raise ScenarioError("samples must be positive")
        if self.frame < 1 or self.frame % MARKER_PERIOD:
            raise ScenarioError(f"frame {self.frame} must be a positive multiple of the marker period {MARKER_PERIOD}")
        if self.stream not in generator.STREAM_KINDS:
            raise ScenarioError(f"stream: unknown kind {self.stream!r}")

        self.lists = self._lists(data["lists"])
        first_swap = self.lists[0]["frame"] * self.frame
        self.first_check = _integer(data.get("first_check", first_swap), "first_check")
        if not 0 <= self.first_check < self.samples:
            raise ScenarioError(f"first_check {self.first_check} outside 0 to {self.samples - 1}")

        converter = _mapping(data.get("converter", {}), "converter", {"a", "b"})
        self.converter = {}
        for group in "ab":
            settings = _mapping(converter.get(group, {}), f"converter {group}", CONVERTER_KEYS)
            self.converter[group] = {key: _integer(settings.get(key, 0), f"converter {group} {key}")
                                     for key in ("delay_ps", "wander_ps")}

        self.events = []
        for number, event in enumerate(data.get("events") or []):
            where = f"event {number}"
            event = _mapping(event, where, EVENT_KEYS, tuple(sorted(EVENT_KEYS)))
            at_index = _integer(event["at_index"], f"{where} at_index")
            samples = _integer(event["samples"], f"{where} samples")
            if event["group"] not in ("a", "b"):
                raise ScenarioError(f"{where}: group must be a or b")
            kind = str(event["kind"])
            if not kind.replace("_", "").isalnum():
                raise ScenarioError(f"{where}: kind {kind!r} is not one word")
            if not 0 <= at_index < self.samples or samples < 0:
                raise ScenarioError(f"{where}: index {at_index} or length {samples} out of range")
            self.events.append((at_index, event["group"], kind, samples))

    @staticmethod
    def _params(data):
        # Without tap_limit the lane count picks its build, which only nine lanes have.
        lanes = _integer(data.get("lanes", 9), "lanes")
        tap_limit = data.get("tap_limit")
        if tap_limit is not None:
            tap_limit = _integer(tap_limit, "tap_limit")
        try:
            return Params(lanes=lanes, tap_limit=tap_limit)
        except ValueError as error:
            raise ScenarioError(f"lanes {lanes}: {error}") from None

    def _lists(self, entries):
        if not isinstance(entries, list) or not entries:
            raise ScenarioError("lists: expected a non-empty list")
        lists = []
        previous = 0
        for number, entry in enumerate(entries):
            entry = _mapping(entry, f"list {number}", LIST_KEYS, ("kind", "frame"))
            frame = _integer(entry["frame"], f"list {number} frame")
            if frame <= previous:
                raise ScenarioError(f"list {number}: frame {frame} must be after frame {previous}")
            if frame * self.frame >= self.samples:
                raise ScenarioError(f"list {number}: frame {frame} starts past the last sample")
            previous = frame
            lists.append(dict(entry))
        return lists

    def build(self):
        stream_rng = np.random.default_rng([self.seed, 0])
        self.ports = generator.port_stream(stream_rng, self.samples, self.stream)

        self.schedule = []
        for number, entry in enumerate(self.lists):
            seed = entry.get("seed", None)
            rng = np.random.default_rng(seed if seed is not None else [self.seed, 1, number])
            options = {key: entry[key] for key in LIST_OPTIONS if key in entry}
            taps = generator.tap_list(rng, entry["kind"], self.params, **options)
            self.schedule.append((entry["frame"] * self.frame, compile_list(taps, self.params)))

        if self.events and any(tap.delay for _, compiled in self.schedule for tap in compiled.taps):
            raise ScenarioError("a scenario with events needs lists whose taps all have delay 0")
        return self

    def outputs(self, live=None):
        return engine.run(self.ports, self.schedule, live=live, params=self.params)

    def live(self, dead_group=None):
        live = np.ones((self.samples, 2), dtype=bool)
        if dead_group is not None:
            live[:, "ab".index(dead_group)] = False
        return live

    def host_script(self):
        lines = ["WAIT_LIVE"]
        for (t0, compiled), entry in zip(self.schedule, self.lists):
            frame = entry["frame"]
            lines.append(f"# {entry['kind']} list, {len(compiled)} taps, swap at frame {frame}")
            lines += [f"W {address:04x} {data:08x}" for address, data in compiled.register_writes()]
            lines.append(f"WAIT_FRAME {frame - 1}")
            lines.append(f"W {REG_LIST_ARM:04x} 00000001")
            lines.append(f"WAIT_FRAME {frame}")
            lines.append(f"WAIT_INDEX {t0 + SWAP_SETTLE}")
            lines.append(f"CHECK_SWAP {frame}")
        return "\n".join(lines) + "\n"

    def settings(self):
        lines = [f"samples {self.samples}", f"frame {self.frame}", f"first_check {self.first_check}"]
        for group in "ab":
            for key in ("delay_ps", "wander_ps"):
                lines.append(f"converter_{group}_{key} {self.converter[group][key]}")
        for at_index, group, kind, samples in self.events:
            lines.append(f"event {at_index} {group} {kind} {samples}")
        return "\n".join(lines) + "\n"


def load(path):
    with open(path, encoding="utf-8") as handle:
        return Scenario(handle.read())


# COMMANDS

def build(scenario_path, outdir):
    scenario = load(scenario_path).build()
    os.makedirs(outdir, exist_ok=True)

    hexio.write_hex(os.path.join(outdir, "ports.hex"), scenario.ports)
    hexio.write_hex(os.path.join(outdir, "expected.hex"), scenario.outputs(scenario.live()))
    hexio.write_hex(os.path.join(outdir, "expected_a0.hex"), scenario.outputs(scenario.live("a")))
    hexio.write_hex(os.path.join(outdir, "expected_b0.hex"), scenario.outputs(scenario.live("b")))
    with open(os.path.join(outdir, "host.txt"), "w", encoding="ascii") as handle:
        handle.write(scenario.host_script())
    with open(os.path.join(outdir, "scenario.txt"), "w", encoding="ascii") as handle:
        handle.write(scenario.settings())
    return scenario


def capture_image(scenario_path, outdir, select, start, length, dead_group=None):
    scenario = load(scenario_path).build()
    live = scenario.live(dead_group)
    detail = engine.run_detail(scenario.ports, scenario.schedule, live=live, params=scenario.params)
    words = capture.pack(capture.stream_set(detail), select, start, length)
    os.makedirs(outdir, exist_ok=True)
    with open(os.path.join(outdir, "capture.hex"), "w", encoding="ascii") as handle:
        handle.write(capture.format_words(words))
    return words


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python -m korat_model.cli")
    commands = parser.add_subparsers(dest="command", required=True)

    build_parser = commands.add_parser("build", help="write the testbench files of a scenario")
    build_parser.add_argument("scenario")
    build_parser.add_argument("outdir")

    image_parser = commands.add_parser("capture-image", help="write the capture image of a scenario")
    image_parser.add_argument("scenario")
    image_parser.add_argument("outdir")
    image_parser.add_argument("--select", required=True, help="stream numbers, comma separated")
    image_parser.add_argument("--start", type=int, required=True, help="first captured index")
    image_parser.add_argument("--length", type=int, required=True, help="samples per stream")
    image_parser.add_argument("--dead-group", choices=("a", "b"), help="group read as zeros throughout")

    args = parser.parse_args(argv)
    try:
        if args.command == "build":
            build(args.scenario, args.outdir)
        else:
            select = [int(number) for number in args.select.split(",")]
            capture_image(args.scenario, args.outdir, select, args.start, args.length, args.dead_group)
    except (ScenarioError, ListError, ValueError, OSError, yaml.YAMLError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
