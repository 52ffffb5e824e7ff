import re
from collections import Counter
from pathlib import Path

import numpy as np
import pytest
import yaml

from conftest import (PORTS, SpecTap, first_mismatch, random_counts, register_write_errors,
                      schedule_errors, spec_run, taps_from_counts, to_model)
from korat_model import cli, compiler, engine, generator, params, taps

# BUILDS
PRODUCT = {"lanes": 9, "tap_limit": 104, "positions": 108, "register": 0x000C6809}
EIGHT = {"lanes": 8, "tap_limit": 96, "positions": 96, "register": 0x000C6008}
CI_LISTS = Path(__file__).resolve().parents[2] / "tests" / "cases" / "ci_lists.yaml"

SCENARIO = """\
seed: 21
samples: 1024
frame: 256
stream: noise
lists:
  - {kind: full, frame: 1}
  - {kind: full, frame: 2}
  - {kind: full, frame: 3, count: 96}
"""


def build_figures(config):
    return {"lanes": config.lanes, "tap_limit": config.tap_limit, "positions": config.positions,
            "register": config.register_value()}


def quiet(tap_list):
    # Small gains and steps keep 104 taps into one destination under the 18-bit limit.
    return [t._replace(gain=(int(t.gain[0]) >> 6, int(t.gain[1]) >> 6),
                       step=(int(t.step[0]) >> 8, int(t.step[1]) >> 8), ramp=int(t.ramp) % 300)
            for t in tap_list]


def model_taps(tap_list):
    return [to_model(taps, t) for t in tap_list]


def spec_taps(compiled):
    return [SpecTap(t.src, t.dst, t.delay, t.gain, t.step, t.ramp) for t in compiled.taps]


def port_noise(rng, count, amplitude=1000):
    return rng.integers(-amplitude, amplitude, size=(count, PORTS, 2))


def lanes_used(compiled):
    return sorted({int(key[0]) for key in compiled.positions})


def assert_runs_exact(ports, schedule, config=None, name="run"):
    compiled = [(t0, compiler.compile_list(model_taps(tap_list), config)) for t0, tap_list in schedule]
    detail = engine.run_detail(ports, compiled, params=config or params.Params())
    reference = spec_run(ports, schedule)
    for key in ("dsums", "outputs"):
        got = np.asarray(detail[key])
        assert np.array_equal(got, reference[key]), f"{name}, {key}: " + first_mismatch(got, reference[key])
    return detail, reference


def refusal(tap_list, config=None):
    try:
        compiler.compile_list(model_taps(tap_list), config)
    except compiler.ListError as error:
        return str(error)
    return None


# DEFAULTS
def test_product_defaults():
    for config, want in ((params.Params(), PRODUCT), (params.Params(lanes=9), PRODUCT),
                         (params.Params(lanes=8, tap_limit=96), EIGHT)):
        assert build_figures(config) == want, f"{config}: {build_figures(config)}, expected {want}"

    for extra, want in (("", PRODUCT), ("lanes: 9\n", PRODUCT), ("lanes: 8\ntap_limit: 96\n", EIGHT)):
        scenario = cli.Scenario(SCENARIO + extra).build()
        where = f"scenario with {extra.strip() or 'no lanes'}"
        assert build_figures(scenario.params) == want, f"{where}: {build_figures(scenario.params)}"
        counts = [len(compiled) for _, compiled in scenario.schedule]
        assert counts == [want["tap_limit"], want["tap_limit"], 96], f"{where}: lists of {counts} taps"
        assert lanes_used(scenario.schedule[0][1]) == list(range(want["lanes"])), \
            f"{where}: full list uses lanes {lanes_used(scenario.schedule[0][1])}"

    # Only the nine-lane build has a default tap limit.
    for extra in ("lanes: 8\n", "lanes: 8\ntap_limit: 104\n", "lanes: 10\n"):
        with pytest.raises(cli.ScenarioError, match="lanes"):
            cli.Scenario(SCENARIO + extra)
    with pytest.raises(ValueError, match="no build has 8 lanes"):
        params.Params(lanes=8)

    rng = np.random.default_rng(40)
    full = generator.tap_list(rng, "full")
    assert len(full) == 104, f"default full list has {len(full)} taps"
    compiled = compiler.compile_list(full)
    assert compiled.params == params.Params(lanes=9, tap_limit=104), f"compiled for {compiled.params}"
    assert lanes_used(compiled) == list(range(9)), f"default full list uses lanes {lanes_used(compiled)}"


# LISTS OF 104 TAPS
def test_104_taps_into_one_destination():
    rng = np.random.default_rng(41)
    tap_list = quiet(taps_from_counts(rng, [7] * 8 + [6] * 8, dst=11, delay_max=40))
    assert len(tap_list) == 104

    compiled = compiler.compile_list(model_taps(tap_list))
    errors = schedule_errors(tap_list, compiled.positions, 9)
    assert not errors, "104 taps into beam 11: illegal schedule\n" + "\n".join(errors[:20])
    assert 8 in lanes_used(compiled), "104 taps placed without the ninth lane"

    ports = port_noise(rng, 220)
    schedule = [(10, tap_list)]
    detail, _ = assert_runs_exact(ports, schedule, name="104 taps into beam 11")
    dsums = np.asarray(detail["dsums"])
    others = [beam for beam in range(PORTS) if beam != 11]
    assert (dsums[:, others] == 0).all(), "a destination other than 11 gets a sum"
    assert (dsums[10:, 11] != 0).any(axis=-1).all(), "destination 11 is zero after the swap"
    unsaturated = spec_run(ports, schedule, saturate_sums=False)["dsums"]
    assert np.abs(unsaturated).max() < 1 << 17, "sums saturate, so a lost tap could go unseen"


def test_register_writes_at_104():
    rng = np.random.default_rng(46)
    compiled = compiler.compile_list(model_taps(taps_from_counts(rng, random_counts(rng, 104))))
    writes = compiled.register_writes()
    errors = register_write_errors(writes, compiled.positions)
    assert not errors, "104-tap register writes\n" + "\n".join(errors[:20])

    entries = [address for address, _ in writes[1:]]
    assert max(entries) <= 0x135D, f"write to 0x{max(entries):04X}, past the last of 108 positions"
    assert max(entries) >= 0x1300, "no write to a position of the ninth lane"
    assert len(entries) == 6 * 104, f"{len(entries)} entry writes for 104 taps"


def test_twelve_taps_on_one_beam():
    rng = np.random.default_rng(42)
    cases = {
        "beam 0 with 12 of 104": [12, 7, 7] + [6] * 13,
        "eight beams with 12 of 104": [12] * 8 + [1] * 8,
        "beam 15 with 12 of 104": [6] * 13 + [7, 7, 12],
    }
    for name, counts in cases.items():
        assert sum(counts) == 104 and max(counts) == 12
        tap_list = taps_from_counts(rng, counts)
        compiled = compiler.compile_list(model_taps(tap_list))
        errors = schedule_errors(tap_list, compiled.positions, 9)
        assert not errors, f"{name}: illegal schedule\n" + "\n".join(errors[:20])
        for beam in (beam for beam, count in enumerate(counts) if count == 12):
            ports = Counter((int(key[1]), int(key[2])) for key, tap in compiled.positions.items()
                            if tap.src == beam)
            assert len(ports) == 12 and set(ports.values()) == {1}, \
                f"{name}: beam {beam} uses read ports {dict(ports)}, not all twelve once"

    tap_list = quiet(taps_from_counts(rng, cases["beam 0 with 12 of 104"], delay_max=30))
    assert_runs_exact(port_noise(rng, 120), [(5, tap_list)], name="beam 0 with 12 of 104")


def test_limits_refused_at_104():
    rng = np.random.default_rng(43)

    full = taps_from_counts(rng, [12] * 8 + [8] + [0] * 7)
    assert refusal(full) is None, f"104 taps refused: {refusal(full)}"
    extra = full + [SpecTap(9, 3, 100, (1000, 0), (0, 0), 0)]
    message = refusal(extra)
    assert message is not None, "105th tap accepted"
    assert re.search(r"\b105\b", message) and re.search(r"\b104\b", message), \
        f"105 taps refused with {message!r}, which gives no count and limit"

    counts = [0, 0, 0, 0, 0, 12] + [8] * 10
    twelve = taps_from_counts(rng, counts)
    assert refusal(twelve) is None, f"12 taps on beam 5 refused: {refusal(twelve)}"
    thirteen = twelve + [SpecTap(5, 0, 7, (1000, 0), (0, 0), 0)]
    message = refusal(thirteen)
    assert message is not None, "13th tap on beam 5 accepted"
    assert re.search(r"\bbeam 5\b", message) and re.search(r"\b13\b", message) and \
        re.search(r"\b12\b", message), f"13 taps on beam 5 refused with {message!r}"


def test_delay_edges_at_104():
    rng = np.random.default_rng(44)
    tap_list = taps_from_counts(rng, random_counts(rng, 104))
    tap_list = [t._replace(delay=0 if number % 2 else 1536, dst=(number % 2) * 8 + number // 2 % 8)
                for number, t in enumerate(quiet(tap_list))]
    assert Counter(t.delay for t in tap_list) == {0: 52, 1536: 52}

    ports = port_noise(rng, 1536 + 64)
    detail, _ = assert_runs_exact(ports, [(0, tap_list)], name="delays 0 and 1536")
    dsums = np.asarray(detail["dsums"])
    far = list(range(8))
    near = list(range(8, 16))
    assert (dsums[:1536, far] == 0).all(), "delay 1536 gives a sum before index 1536"
    assert (dsums[1536:, far] != 0).any(axis=(1, 2)).all(), "delay 1536 gives no sum from index 1536"
    assert (dsums[:, near] != 0).any(axis=(1, 2)).all(), "delay 0 gives no sum from index 0"


# 96 TAPS ON NINE LANES
def test_96_taps_on_nine_lanes():
    rng = np.random.default_rng(45)
    tap_list = quiet(taps_from_counts(rng, random_counts(rng, 96), delay_max=50))

    compiled = compiler.compile_list(model_taps(tap_list))
    errors = schedule_errors(tap_list, compiled.positions, 9)
    assert not errors, "96 taps on nine lanes: illegal schedule\n" + "\n".join(errors[:20])

    ports = port_noise(rng, 200)
    detail, reference = assert_runs_exact(ports, [(12, tap_list)], name="96 taps on nine lanes")

    # A list compiled for eight lanes (release 1.1) fits the nine-lane build unchanged.
    eight = compiler.compile_list(model_taps(tap_list), params.Params(lanes=8, tap_limit=96))
    assert max(lanes_used(eight)) <= 7, f"eight-lane list uses lanes {lanes_used(eight)}"
    outputs = np.asarray(engine.run(ports, [(12, eight)], params=params.Params()))
    assert np.array_equal(outputs, reference["outputs"]), \
        "eight-lane list on the nine-lane build: " + first_mismatch(outputs, reference["outputs"])


def test_ci_lists_swaps_96_taps_on_nine_lanes():
    case = yaml.safe_load(CI_LISTS.read_text())
    case.pop("bench")
    scenario = cli.Scenario(yaml.safe_dump(case)).build()
    assert build_figures(scenario.params) == PRODUCT, f"ci_lists builds {build_figures(scenario.params)}"
    counts = [len(compiled) for _, compiled in scenario.schedule]
    assert counts[1:] == [96, 96] and counts[0] < 96, f"ci_lists swaps lists of {counts} taps"
    for _, compiled in scenario.schedule[1:]:
        errors = schedule_errors(spec_taps(compiled), compiled.positions, 9)
        assert not errors, "ci_lists: illegal schedule\n" + "\n".join(errors[:20])
        assert len(lanes_used(compiled)) == 9, f"96-tap list of ci_lists uses lanes {lanes_used(compiled)}"


# SWAP AT FRAME SYNC
def test_swap_104_104_96_at_frame_sync():
    scenario = cli.Scenario(SCENARIO).build()
    swaps = [t0 for t0, _ in scenario.schedule]
    assert swaps == [256, 512, 768], f"swap indices {swaps}, expected frame syncs 256, 512, 768"
    assert [len(compiled) for _, compiled in scenario.schedule] == [104, 104, 96]

    detail = engine.run_detail(scenario.ports, scenario.schedule, params=scenario.params)
    reference = spec_run(scenario.ports, [(t0, spec_taps(compiled)) for t0, compiled in scenario.schedule])
    for key in ("dsums", "outputs"):
        got = np.asarray(detail[key])
        assert np.array_equal(got, reference[key]), f"swaps, {key}: " + first_mismatch(got, reference[key])
    assert np.array_equal(np.asarray(scenario.outputs()), reference["outputs"]), "Scenario.outputs differs"

    # Each swap must change the sums on its own sample, neither earlier nor later.
    dsums = np.asarray(detail["dsums"])
    for number, t0 in enumerate(swaps[1:], start=1):
        without = engine.run_detail(scenario.ports, scenario.schedule[:number], params=scenario.params)
        changed = np.flatnonzero((np.asarray(without["dsums"]) != dsums).any(axis=(1, 2)))
        assert changed.size and changed[0] == t0, \
            f"swap {number} first changes the sums at {changed[:1]}, not at frame sync index {t0}"


def test_swap_with_ramps_at_104():
    rng = np.random.default_rng(47)
    frame = 64
    lists = [quiet(taps_from_counts(rng, random_counts(rng, count), delay_max=90)) for count in (104, 104, 96)]
    lists = [[t._replace(ramp=int(t.ramp) % 100 + 20) for t in tap_list] for tap_list in lists]
    schedule = [(frame, lists[0]), (3 * frame, lists[1]), (5 * frame, lists[2])]
    ports = port_noise(rng, 7 * frame)

    detail, _ = assert_runs_exact(ports, schedule, name="ramped lists of 104, 104 and 96 taps")
    dsums = np.asarray(detail["dsums"])
    for number, (t0, _) in enumerate(schedule[1:], start=1):
        earlier = [(t, compiler.compile_list(model_taps(tap_list))) for t, tap_list in schedule[:number]]
        without = np.asarray(engine.run_detail(ports, earlier, params=params.Params())["dsums"])
        changed = np.flatnonzero((without != dsums).any(axis=(1, 2)))
        assert changed.size and changed[0] == t0, \
            f"swap {number} first changes the sums at {changed[:1]}, not at index {t0}"
