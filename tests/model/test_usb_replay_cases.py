import random
import re
from pathlib import Path

import pytest
import yaml

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "usb_replay_cases.yaml"
RUN_SCRIPT = ROOT / "model" / "protocols" / "run.sh"
QUEUE = 4
DRAIN_CYCLES = 40


# BRIDGE WRITE RULE, EDGE BY EDGE
# The same registers and order as model/protocols/usb_replay.m. Bytes are
# plain integers, and the queue starts with bytes -4 to -1 as sent and confirmed.
def host_stream(txe_n, arrive, lag=1, spacing=1, gate=1, plant=0):
    cycles = max(len(txe_n), len(arrive)) + DRAIN_CYCLES

    def txe_high(cycle):
        return cycle < len(txe_n) and txe_n[cycle] == "H"

    txe = txe_high(0)
    seen = [True] * lag
    sent = [False] * lag
    strobe_on_pin, data = False, None
    queue = {slot: slot - QUEUE for slot in range(QUEUE)}
    head = send = tail = 0
    hold = False
    next_byte = 0
    waiting = 0
    host = []

    for cycle in range(1, cycles):
        if strobe_on_pin and not txe:
            host.append(data)

        confirmed = sent[-1] and not seen[-1]
        refused = sent[-1] and seen[-1]
        room = tail - (send if plant == 4 else head) < QUEUE
        later_in_flight = strobe_on_pin or any(sent[:-1])
        if confirmed:
            head += 1
            hold = False
        elif refused:
            if plant == 1:
                send = head + 1
            elif plant == 2:
                send = head - 1
            elif not (plant == 3 and not later_in_flight):
                send = head
            hold = plant == 5

        strobe = (send != tail and not hold and (not gate or not seen[-1])
                  and (spacing == 1 or not strobe_on_pin))
        sent = [strobe_on_pin] + sent[:-1]
        seen = [txe] + seen[:-1]
        strobe_on_pin, data = strobe, None
        if strobe:
            data = queue[send % QUEUE]
            send += 1

        if cycle < len(arrive) and arrive[cycle] == "1":
            waiting += 1
        if waiting and room:
            queue[tail % QUEUE] = next_byte
            next_byte += 1
            tail += 1
            waiting -= 1

        txe = txe_high(cycle)
    return host


def keeps_chip_rule(txe_n, lag):
    # The run already high in cycle 0 counts as long.
    later = txe_n.lstrip("H")
    return all(len(run) >= lag + 1 for run in re.findall(r"H+", later))


def load_cases():
    if not CASES.exists():
        pytest.fail(f"{CASES} is missing")
    cases = yaml.safe_load(CASES.read_text())["cases"]
    if not cases:
        pytest.fail("no replay cases")
    return cases


# CASE FILE
def test_cases_are_well_formed():
    for case in load_cases():
        assert re.fullmatch(r"H[HL]*", case["txe_n"]), case["name"]
        assert re.fullmatch(r"0[01]*", case["arrive"]), case["name"]
        assert case["lag"] in (1, 2), case["name"]
        assert case["host"] == list(range(case["arrive"].count("1"))), case["name"]
        assert case["chip"] == ("holds" if keeps_chip_rule(case["txe_n"], case["lag"]) else "violated"), \
            case["name"]


def test_found_by_names_model_variants():
    variants = set(re.findall(r'^  "(\w+)\s', RUN_SCRIPT.read_text(), re.M))
    assert variants, "no variants in run.sh"
    for case in load_cases():
        for name in case["found_by"]:
            assert name in variants, f"{case['name']}: no variant {name}"


# RULE ON THE CASES
def test_rule_delivers_every_byte_once_in_order():
    for case in load_cases():
        stream = host_stream(case["txe_n"], case["arrive"], lag=case["lag"])
        if case["chip"] == "holds":
            assert stream == case["host"], case["name"]
        else:
            assert stream == case["rule_host"] != case["host"], case["name"]


def test_each_fault_breaks_its_cases():
    caught = set()
    for case in load_cases():
        for fault in case.get("faults", []):
            settings = {key: value for key, value in fault.items() if key != "host"}
            stream = host_stream(case["txe_n"], case["arrive"], lag=case["lag"], **settings)
            assert stream == fault["host"] != case["host"], f"{case['name']} {settings}"
            caught.add(tuple(sorted(settings.items())))
    expected = {(("plant", plant),) for plant in range(1, 6)} | {(("gate", 0),)}
    assert expected <= caught, f"faults without a case: {expected - caught}"


def test_present_bridge_needs_no_chip_rule():
    for case in load_cases():
        if case["lag"] == 1:
            assert host_stream(case["txe_n"], case["arrive"], spacing=2, gate=0) == case["host"], case["name"]


# RANDOM PATTERNS
@pytest.mark.parametrize("lag", [1, 2])
def test_rule_on_random_patterns(lag):
    generator = random.Random(7 + lag)
    for _ in range(400):
        txe_n = "H"
        while len(txe_n) < 40:
            if generator.random() < 0.4:
                txe_n += "H" * generator.randint(lag + 1, lag + 4)
            txe_n += "L" * generator.randint(1, 4)
        arrive = "0" + "".join(generator.choice("0111") for _ in range(29))
        assert keeps_chip_rule(txe_n, lag)
        expected = list(range(arrive.count("1")))
        assert host_stream(txe_n, arrive, lag=lag) == expected, (txe_n, arrive)
