import importlib.util
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "check_crossings.py"
LIST = ROOT / "tests" / "cases" / "xing_list.rst"

spec = importlib.util.spec_from_file_location("xing_fixture", ROOT / "tests" / "cases" / "xing_fixture.py")
fixture = importlib.util.module_from_spec(spec)
spec.loader.exec_module(fixture)


def run(folder, listing=LIST):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder), "--list", str(listing)],
                          capture_output=True, text=True)


def planted(tmp_path, fault=None):
    fixture.build(fault).write(tmp_path)
    return run(tmp_path)


def test_listed_crossings_pass(tmp_path):
    result = planted(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "skew 0.200 ns" in result.stdout
    assert "worst first to second flop 0.700 ns" in result.stdout
    assert "latest arrival 1.500 ns, bound 4.000 ns, window 4.500 ns" in result.stdout


def test_unlisted_crossing_fails(tmp_path):
    result = planted(tmp_path, "unlisted")
    assert result.returncode != 0
    assert "unlisted crossing a -> b: flag (flag_TRELLIS_FF_Q) -> status (status_TRELLIS_FF_Q.DI)" in result.stdout


def test_wide_select_output_is_traced(tmp_path):
    result = planted(tmp_path, "wide_select")
    assert result.returncode != 0
    assert "unlisted crossing a -> b: gray (gray_TRELLIS_FF_Q) -> picked (picked_TRELLIS_FF_Q.DI)" in result.stdout


def test_logic_in_front_of_a_synchroniser_fails(tmp_path):
    result = planted(tmp_path, "logic_before_synchroniser")
    assert result.returncode != 0
    assert "is not fed straight from flag" in result.stdout


def test_distant_second_flop_fails(tmp_path):
    result = planted(tmp_path, "far_second_flop")
    assert result.returncode != 0
    assert "flag_meta -> flag_sync takes 4.000 ns, above 3.125 ns" in result.stdout


def test_first_flop_without_second_fails(tmp_path):
    result = planted(tmp_path, "no_second_flop")
    assert result.returncode != 0
    assert "first flop flag_meta (flag_meta_TRELLIS_FF_Q) has no second flop" in result.stdout


def test_second_flop_built_twice_fails(tmp_path):
    result = planted(tmp_path, "two_second_flops")
    assert result.returncode != 0
    assert ("flag: first flop flag_meta (flag_meta_TRELLIS_FF_Q) feeds 2 flops of its clock "
            "(flag_copy, flag_sync), not one second flop") in result.stdout


def test_reset_copies_on_the_first_flop_fail(tmp_path):
    result = planted(tmp_path, "reset_copies_on_first_flop")
    assert result.returncode != 0
    assert ("release: first flop run_meta (run_meta_TRELLIS_FF_Q) feeds 3 flops of its clock "
            "(run_copy, run_copy, run_sync), not one second flop") in result.stdout


# STRUCTURE OF A PACKED NETLIST
def packed(tmp_path, fault=None):
    fixture.build(fault).write(tmp_path)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "routed.json"), "--packed",
                           "--list", str(LIST)], capture_output=True, text=True)


def test_packed_netlist_structure_passes(tmp_path):
    result = packed(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "release                      reset         1 first flops, at most 1 second flops each" in result.stdout
    assert "every synchroniser has one second flop" in result.stdout


@pytest.mark.parametrize("fault, message", [
    ("two_second_flops", "flag: first flop flag_meta (flag_meta_TRELLIS_FF_Q) feeds 2 flops"),
    ("reset_copies_on_first_flop", "release: first flop run_meta (run_meta_TRELLIS_FF_Q) feeds 3 flops"),
    ("no_second_flop", "flag: first flop flag_meta (flag_meta_TRELLIS_FF_Q) has no second flop"),
    ("unlisted", "unlisted crossing a -> b: flag"),
])
def test_packed_netlist_structure_fails(tmp_path, fault, message):
    result = packed(tmp_path, fault)
    assert result.returncode != 0
    assert message in result.stdout


def test_packed_netlist_missing_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "packed.json"), "--packed",
                             "--list", str(LIST)], capture_output=True, text=True)
    assert result.returncode != 0
    assert "packed.json: file missing" in result.stdout


# FOREIGN CLEARS USED AS DATA
def test_one_register_behind_a_foreign_clear_passes(tmp_path):
    result = packed(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "4 flops cleared from another clock, at most 1 registers each" in result.stdout


@pytest.mark.parametrize("fault, users", [
    ("second_decision_flop", "2 registers (decided, pending)"),
    ("decision_through_lut", "3 registers (decided, state)"),
    ("clock_enable", "2 registers (decided, held)"),
    ("synchronous_clear", "2 registers (cleared, decided)"),
    ("copies_not_cleared", "3 registers (decided, run_copy)"),
])
def test_foreign_clear_used_as_data_twice_fails(tmp_path, fault, users):
    message = f"run_sync (run_sync_TRELLIS_FF_Q) on b is cleared asynchronously from a and is data to {users}, not one"
    result = packed(tmp_path, fault)
    assert result.returncode != 0
    assert f"crossings: FAIL: {message}" in result.stdout
    result = run(tmp_path)
    assert result.returncode != 0
    assert f"crossings: FAIL: {message}" in result.stdout


def test_foreign_clear_used_as_a_reset_passes(tmp_path):
    result = packed(tmp_path, "asynchronous_clear")
    assert result.returncode == 0, result.stdout


def test_synchroniser_cleared_by_its_own_reset_passes(tmp_path):
    result = packed(tmp_path, "own_reset")
    assert result.returncode == 0, result.stdout
    result = packed(tmp_path, "foreign_reset")
    assert result.returncode != 0
    assert ("flag_sync (flag_sync_TRELLIS_FF_Q) on b is cleared asynchronously from a and is data to "
            "3 registers (flag_use, state), not one") in result.stdout


# SYNCHRONISER PAIRS, AS THE FLOORPLAN FINDS THEM
def pairs(tmp_path, fault=None):
    checker = importlib.util.module_from_spec(importlib.util.spec_from_file_location("check_crossings", SCRIPT))
    checker.__spec__.loader.exec_module(checker)
    fixture.build(fault).write(tmp_path)
    domains, pins, crossings = checker.read_list(LIST)
    netlist = checker.Netlist(tmp_path / "routed.json", domains, pins)
    checker.find_paths(netlist, crossings, [])
    errors, found = [], {}
    for crossing in crossings:
        if crossing["method"] in checker.SYNCHRONISERS:
            found[crossing["name"]] = checker.synchroniser_pairs(crossing, netlist, errors)
    return found, errors


def test_synchroniser_pairs_found_by_name(tmp_path):
    found, errors = pairs(tmp_path)
    assert errors == []
    assert {name: {first: sorted(sink for sink, _ in seconds) for first, seconds in members.items()}
            for name, members in found.items()} == {
        "count": {"gray_meta_TRELLIS_FF_Q": ["gray_sync_TRELLIS_FF_Q"],
                  "gray_meta_TRELLIS_FF_Q_1": ["gray_sync_TRELLIS_FF_Q_1"]},
        "flag": {"flag_meta_TRELLIS_FF_Q": ["flag_sync_TRELLIS_FF_Q"]},
        "release": {"run_meta_TRELLIS_FF_Q": ["run_sync_TRELLIS_FF_Q"]},
    }


def test_synchroniser_pair_without_second_flop_is_reported(tmp_path):
    found, errors = pairs(tmp_path, "no_second_flop")
    assert found["flag"] == {}
    assert errors == ["flag: first flop flag_meta (flag_meta_TRELLIS_FF_Q) has no second flop"]


def test_synchroniser_pair_with_two_second_flops_is_reported(tmp_path):
    found, errors = pairs(tmp_path, "two_second_flops")
    assert sorted(sink for sink, _ in found["flag"]["flag_meta_TRELLIS_FF_Q"]) == [
        "flag_copy_TRELLIS_FF_Q", "flag_sync_TRELLIS_FF_Q"]
    assert errors == ["flag: first flop flag_meta (flag_meta_TRELLIS_FF_Q) feeds 2 flops of its clock "
                      "(flag_copy, flag_sync), not one second flop"]


def test_gray_skew_fails(tmp_path):
    result = planted(tmp_path, "gray_skew")
    assert result.returncode != 0
    assert "count: skew 12.200 ns is not below 10.000 ns" in result.stdout


def test_late_fixed_phase_path_fails(tmp_path):
    result = planted(tmp_path, "fixed_phase_late")
    assert result.returncode != 0
    assert ("write: routed delay 4.300 ns from word_fall to u_pad (u_pad$IOL.TXDATA0) is not below "
            "4.000 ns of the 4.500 ns window") in result.stdout


def test_registered_multiplier_in_another_domain_fails(tmp_path):
    result = planted(tmp_path, "multiplier_crossing")
    assert result.returncode != 0
    assert "unlisted crossing a -> b: gray (gray_TRELLIS_FF_Q) -> u_dsp (u_dsp.A0)" in result.stdout
    assert "unlisted crossing b -> a: u_dsp (u_dsp) -> product (product_TRELLIS_FF_Q.DI)" in result.stdout


def test_multiplier_with_pipeline_register_only_fails(tmp_path):
    result = planted(tmp_path, "multiplier_pipeline")
    assert result.returncode != 0
    assert "cell u_dsp: multiplier registers ['NONE', 'NONE', 'CLK0', 'NONE'] not modelled" in result.stdout


def listed(tmp_path, old, new):
    fixture.build().write(tmp_path)
    listing = LIST.read_text()
    assert old in listing
    (tmp_path / "list.rst").write_text(listing.replace(old, new, 1))
    return run(tmp_path, tmp_path / "list.rst")


def test_fixed_phase_between_unrelated_clocks_fails(tmp_path):
    result = listed(tmp_path, "     - two-flop\n     - none", "     - fixed phase\n     - routed delay below 5.0 ns, window 6.0 ns")
    assert result.returncode != 0
    assert "flag: flag -> flag_meta (flag_meta_TRELLIS_FF_Q.M) is not between two outputs of one PLL" in result.stdout


def test_fixed_phase_without_window_fails(tmp_path):
    result = listed(tmp_path, "below 4.0 ns, window 4.5 ns", "below 4.0 ns")
    assert result.returncode != 0
    assert "crossing write: fixed phase bound 'routed delay below 4.0 ns' lacks" in result.stdout


def test_pad_instance_is_named_by_its_pin(tmp_path):
    result = listed(tmp_path, "   * - ``dq``\n     - ``q``\n     - none\n", "")
    assert result.returncode != 0
    assert "input pin dq[0] is not in the input pin table" in result.stdout


@pytest.mark.parametrize("fault, message", [("undriven", "net floating has no driver"),
                                            ("gated_clock", "clock net $glbnet$gated cannot be attributed")])
def test_unattributed_net_fails(tmp_path, fault, message):
    result = planted(tmp_path, fault)
    assert result.returncode != 0
    assert message in result.stdout


@pytest.mark.parametrize("name", ["routed.json", "report.json"])
def test_missing_file_fails(tmp_path, name):
    fixture.build().write(tmp_path)
    (tmp_path / name).unlink()
    result = run(tmp_path)
    assert result.returncode != 0
    assert f"{name}: file missing" in result.stdout


def test_missing_report_section_fails(tmp_path):
    fixture.build().write(tmp_path)
    report = json.loads((tmp_path / "report.json").read_text())
    del report["detailed_net_timings"]
    (tmp_path / "report.json").write_text(json.dumps(report))
    result = run(tmp_path)
    assert result.returncode != 0
    assert "no detailed_net_timings section" in result.stdout


def test_missing_routed_delay_fails(tmp_path):
    design = fixture.build()
    del design.timings[("flag_meta_TRELLIS_FF_Q", "M")]
    design.write(tmp_path)
    result = run(tmp_path)
    assert result.returncode != 0
    assert "report has no routed delay for flag_meta_TRELLIS_FF_Q.M" in result.stdout


def test_listed_crossing_absent_fails(tmp_path):
    fixture.build().write(tmp_path)
    listing = LIST.read_text().replace("``flag``\n     - ``a``", "``flag``\n     - ``b``", 1)
    (tmp_path / "list.rst").write_text(listing)
    result = run(tmp_path, tmp_path / "list.rst")
    assert result.returncode != 0
    assert "unlisted crossing a -> b: flag" in result.stdout
    assert "flag: listed crossing not found in the netlist" in result.stdout


def test_missing_table_fails(tmp_path):
    fixture.build().write(tmp_path)
    (tmp_path / "list.rst").write_text(LIST.read_text().replace("Input pins", "Pins"))
    result = run(tmp_path, tmp_path / "list.rst")
    assert result.returncode != 0
    assert "table 'Input pins' missing" in result.stdout


# HOPS FOR THE POST-ROUTE REPAIR
def violations(tmp_path, fault=None):
    fixture.build(fault).write(tmp_path)
    path = tmp_path / "violations.json"
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path), "--list", str(LIST), "--violations", str(path)],
                            capture_output=True, text=True)
    return result, json.loads(path.read_text()) if path.exists() else None


def test_passing_run_lists_no_hop(tmp_path):
    result, listed = violations(tmp_path)
    assert result.returncode == 0
    assert listed == {"violations": [], "failures": 0}


def test_late_second_flop_is_listed(tmp_path):
    result, listed = violations(tmp_path, "far_second_flop")
    assert result.returncode != 0
    assert listed["violations"] == [{"crossing": "flag", "cell": "flag_sync_TRELLIS_FF_Q", "port": "M",
                                     "delay": 4.0, "bound": 3.125}]


def test_late_fixed_phase_path_is_listed(tmp_path):
    result, listed = violations(tmp_path, "fixed_phase_late")
    assert result.returncode != 0
    assert [(entry["cell"], entry["port"], entry["delay"], entry["bound"]) for entry in listed["violations"]] == \
        [("u_pad$IOL", "TXDATA0", 4.3, 4.0)]


def test_skew_is_not_a_hop_to_reroute(tmp_path):
    # the planted late bit fails twice, on its own bound and on the skew, and only the first is listed
    result, listed = violations(tmp_path, "gray_skew")
    assert result.returncode != 0
    assert "count: skew 12.200 ns is not below 10.000 ns" in result.stdout
    assert listed["failures"] == 2
    assert [(entry["cell"], entry["delay"], entry["bound"]) for entry in listed["violations"]] == \
        [("gray_meta_TRELLIS_FF_Q_1", 12.9, 10.0)]


def test_no_list_when_the_check_cannot_run(tmp_path):
    fixture.build(None).write(tmp_path)
    (tmp_path / "report.json").unlink()
    path = tmp_path / "violations.json"
    path.write_text("{}")
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path), "--list", str(LIST), "--violations", str(path)],
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert not path.exists()
