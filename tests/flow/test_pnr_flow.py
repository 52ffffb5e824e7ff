import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
PNR = ROOT / "flow" / "pnr.sh"
REPORT = ROOT / "flow" / "report_pnr.py"
COMPARE = ROOT / "flow" / "compare_runs.py"
PROBE = ROOT / "tests" / "cases" / "pnr_probe.sv"
PROBE_LPF = ROOT / "tests" / "cases" / "pnr_probe.lpf"
PROBE_FLOORPLAN = ROOT / "tests" / "cases" / "pnr_probe_floorplan.py"

CLOCK = "$glbnet$clk$TRELLIS_IO_IN"
LATE_CLOCK = "$glbnet$chain[16]"
CLOCKS = f"{CLOCK}=50"
LATE_CLOCKS = f"{CLOCK}=50 {LATE_CLOCK}=50"
RELEASE_ENV = ["EXPLORE", "ROUTE_TIMING", "ALLOW_FAIL", "RUN_TAG", "FLOORPLAN", "DENSITY",
               "TIMING_WEIGHT", "CRITICALITY_EXPONENT", "BOX_MARGIN", "OOC_FREQ", "CLOCKS", "REUSE_PLACEMENT",
               "OOC_PRE_ROUTE"]


def report(*folders, clocks=CLOCKS, release=False, out=None):
    command = [sys.executable, str(REPORT), *(str(f) for f in folders)]
    if clocks:
        command += ["--clocks", clocks]
    if release:
        command.append("--release")
    if out:
        command += ["--out", str(out)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)


def pnr(netlist, lpf, out, clocks=CLOCKS, seed=1, **variables):
    environment = {k: v for k, v in os.environ.items() if k not in RELEASE_ENV}
    environment.update(NETLIST=str(netlist), LPF=str(lpf), OUT=str(out), CLOCKS=clocks,
                       FLOORPLAN="none", THREADS="1", TMPDIR="/tmp")
    environment.update(variables)
    return subprocess.run(["bash", str(PNR), str(seed)], cwd=ROOT, env=environment,
                          capture_output=True, text=True, timeout=600)


# PROBE DESIGN THROUGH THE FLOW
@pytest.fixture(scope="module")
def probe(tmp_path_factory):
    work = tmp_path_factory.mktemp("probe")
    netlists = {}
    for variant, define in (("clean", ""), ("late", "-DLATE_LAUNCH")):
        netlist = work / f"{variant}.json"
        subprocess.run(["yosys", "-q", "-p", f"read_verilog -sv {define} {PROBE}; "
                        f"synth_ecp5 -top pnr_probe -json {netlist}"],
                       cwd=ROOT, check=True, capture_output=True, timeout=300,
                       env=dict(os.environ, TMPDIR="/tmp"))
        netlists[variant] = netlist
    base = PROBE_LPF.read_text()
    lpfs = {"slow": work / "slow.lpf", "fast": work / "fast.lpf", "late": work / "late.lpf"}
    lpfs["slow"].write_text(base)
    lpfs["fast"].write_text(base.replace('"clk" 50 MHz', '"clk" 800 MHz'))
    lpfs["late"].write_text(base + 'FREQUENCY NET "chain[16]" 50 MHz;\n')
    assert lpfs["fast"].read_text() != base

    runs = {
        "clean": pnr(netlists["clean"], lpfs["slow"], work / "clean"),
        "late": pnr(netlists["late"], lpfs["late"], work / "late", clocks=LATE_CLOCKS),
        "fast": pnr(netlists["clean"], lpfs["fast"], work / "fast", clocks=f"{CLOCK}=800"),
        "explore": pnr(netlists["clean"], lpfs["fast"], work / "explore", clocks=f"{CLOCK}=800",
                       EXPLORE="1", ROUTE_TIMING="0", ALLOW_FAIL="1"),
        "floorplan": pnr(netlists["clean"], lpfs["slow"], work / "floorplan",
                         FLOORPLAN=str(PROBE_FLOORPLAN)),
        "ooc": pnr(netlists["clean"], lpfs["slow"], work / "ooc", clocks="", OOC_FREQ="50",
                   RUN_NAME="pnr_probe"),
    }
    return {"work": work, "netlists": netlists, "lpfs": lpfs, "runs": runs}


def copy_run(probe, name, target):
    shutil.copytree(probe["work"] / name, target, ignore=shutil.ignore_patterns("*.json", "korat.config"))
    shutil.copy(probe["work"] / name / "report.json", target / "report.json")
    info = (target / "run.info").read_text()
    (target / "run.info").write_text(info.replace(str(probe["work"] / name), str(target)))
    return target


def edit(path, old, new, count=1):
    text = path.read_text()
    assert old in text, old
    path.write_text(text.replace(old, new, count))


def test_clean_probe_meets_timing(probe):
    result = probe["runs"]["clean"]
    assert result.returncode == 0, result.stdout + result.stderr
    assert "| seed 1 | release | yes |" in result.stdout
    log = (probe["work"] / "clean" / "route.log").read_text()
    assert "Hold/min" not in log
    assert (probe["work"] / "clean" / "korat.bit").is_file()


def test_hold_violation_fails_the_run(probe):
    result = probe["runs"]["late"]
    log = (probe["work"] / "late" / "route.log").read_text()
    count = int(re.search(r"^Info: (\d+) Hold/min time violations", log, re.M).group(1))
    assert count == 4
    assert len(re.findall(r"^ERROR: Hold/min time violation for path ", log, re.M)) == count
    assert result.returncode != 0
    assert f"{count} hold violations" in result.stdout
    assert re.search(r"\| seed 1 \| release \| yes \| \d+ \|  \| [\d.]+ \| 4 \|", result.stdout), result.stdout


def test_failing_clock_fails_but_keeps_its_reports(probe):
    result = probe["runs"]["fast"]
    folder = probe["work"] / "fast"
    assert result.returncode != 0
    assert re.search(r"\| \$glbnet\$clk\$TRELLIS_IO_IN \| 800 \| [\d.]+ \(-[\d.]+ ns\) MISSED \|", result.stdout), result.stdout
    assert "target 800 MHz" in result.stdout
    for name in ("report.json", "routed.json", "korat.bit", "run.info"):
        assert (folder / name).is_file(), name
    assert "--timing-allow-fail" not in (folder / "run.info").read_text()
    assert re.search(r"^ERROR: Max frequency for clock .*FAIL at 800", (folder / "route.log").read_text(), re.M)


def test_exploration_run_is_marked(probe):
    result = probe["runs"]["explore"]
    folder = probe["work"] / "explore"
    info = (folder / "run.info").read_text()
    assert "mode=explore" in info and "--no-tmdriv" in info and "--no-timing-driven --allow-fail" in info
    assert re.search(r"^Warning: Max frequency for clock .*FAIL", (folder / "route.log").read_text(), re.M)
    assert "| seed 1 | explore |" in result.stdout
    assert "exploration run, not a release result" in result.stdout
    assert result.returncode != 0


def test_floorplan_regions_steer_placement(probe):
    result = probe["runs"]["floorplan"]
    folder = probe["work"] / "floorplan"
    assert result.returncode == 0, result.stdout + result.stderr
    assert f"floorplan={PROBE_FLOORPLAN}" in (folder / "run.info").read_text()
    cells = next(iter(json.loads((folder / "routed.json").read_text())["modules"].values()))["cells"]
    placed = [cell["attributes"]["NEXTPNR_BEL"] for name, cell in cells.items() if name.startswith("capture")]
    assert len(placed) == 4
    for bel in placed:
        x, y = map(int, re.match(r"X(\d+)/Y(\d+)/", bel).groups())
        assert 10 <= x <= 20 and 10 <= y <= 20, bel


def test_run_record_identifies_the_run(probe):
    info = dict(line.split("=", 1) for line in (probe["work"] / "clean" / "run.info").read_text().splitlines())
    assert info["host_cpu"]
    assert re.fullmatch(r"[0-9a-f]{64}", info["nextpnr_sha256"])
    assert "nextpnr-ecp5" in info["nextpnr_version"]
    assert re.fullmatch(r"iter=1 wires=\d+ overused=\d+ overuse=\d+ archfail=\S+", info["route_pass1"])
    hashed = [key[len("sha256:"):] for key in info if key.startswith("sha256:")]
    assert hashed == ["flow/pnr.sh", str(probe["lpfs"]["slow"]), "flow/route_clocks.py", "flow/route_settings.py",
                      "flow/route_watch.py"]
    floorplan = (probe["work"] / "floorplan" / "run.info").read_text()
    assert f"sha256:{PROBE_FLOORPLAN}=" in floorplan


def test_compared_runs_differ_in_the_constraint_file(probe):
    result = subprocess.run([sys.executable, str(COMPARE), str(probe["work"] / "clean"), str(probe["work"] / "fast")],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == 1, result.stdout
    changed = [line for line in result.stdout.splitlines() if not line.startswith((" ", "compare_runs"))]
    assert sorted(changed) == sorted(f"sha256:{probe['lpfs'][name]}" for name in ("slow", "fast")), result.stdout


def test_out_of_context_unit(probe):
    result = probe["runs"]["ooc"]
    folder = probe["work"] / "ooc"
    assert result.returncode == 0, result.stdout + result.stderr
    assert re.search(r"\| pnr_probe \| release \| yes \| \d+ \|  \| [\d.]+ \| 0 \| \d+, \d+ \| none \| met \|",
                     result.stdout), result.stdout
    assert re.search(r"\| clk \| 50 \| [\d.]+ \(\+[\d.]+ ns\) met \|", result.stdout), result.stdout
    assert not (folder / "korat.config").exists()
    assert not (folder / "korat.bit").exists()


def test_missing_floorplan_refused(probe, tmp_path):
    result = pnr(probe["netlists"]["clean"], probe["lpfs"]["slow"], tmp_path / "run",
                 FLOORPLAN=str(tmp_path / "floorplan.py"))
    assert result.returncode == 2
    assert not (tmp_path / "run" / "placed.json").exists()


def test_missing_pre_route_refused(probe, tmp_path):
    result = pnr(probe["netlists"]["clean"], probe["lpfs"]["slow"], tmp_path / "run", clocks="",
                 OOC_FREQ="50", OOC_PRE_ROUTE=str(tmp_path / "pre_route.py"))
    assert result.returncode == 2
    assert "pre-route script" in result.stderr
    assert not (tmp_path / "run" / "placed.json").exists()


@pytest.mark.parametrize("variables", [{"ROUTE_TIMING": "0"}, {"ALLOW_FAIL": "1"}],
                         ids=["no_timing_weights", "allow_fail"])
def test_exploration_settings_need_explore(probe, tmp_path, variables):
    result = pnr(probe["netlists"]["clean"], probe["lpfs"]["slow"], tmp_path / "run", **variables)
    assert result.returncode == 2
    assert "EXPLORE=1" in result.stderr
    assert not (tmp_path / "run").exists()


# REPORT ON BAD INPUTS
def bad_report(probe, tmp_path, change, name="clean", clocks=CLOCKS):
    folder = copy_run(probe, name, tmp_path / "run")
    assert report(folder, clocks=clocks).returncode == (1 if name != "clean" else 0)
    change(folder)
    result = report(folder, clocks=clocks)
    assert result.returncode != 0
    return result.stdout + result.stderr


def test_copied_run_still_passes(probe, tmp_path):
    folder = copy_run(probe, "clean", tmp_path / "run")
    result = report(folder)
    assert result.returncode == 0, result.stdout + result.stderr


def test_run_with_synchroniser_script_is_noted(probe, tmp_path):
    folder = copy_run(probe, "clean", tmp_path / "run")
    assert "synchronisers=\n" in (folder / "run.info").read_text()
    edit(folder / "run.info", "synchronisers=", "synchronisers=constraints/synchronisers.py")
    result = report(folder)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "no floorplan and constraints/synchronisers.py" in result.stdout


def test_missing_run_record(probe, tmp_path):
    text = bad_report(probe, tmp_path, lambda f: (f / "run.info").unlink())
    assert "run.info: missing" in text


def test_unknown_run_record_line(probe, tmp_path):
    text = bad_report(probe, tmp_path, lambda f: open(f / "run.info", "a").write("colour=blue\n"))
    assert "not understood" in text


def test_release_record_with_allow_fail(probe, tmp_path):
    text = bad_report(probe, tmp_path, lambda f: edit(f / "run.info", "route_options=", "route_options=--allow-fail "))
    assert "exploration options" in text


def test_missing_route_log(probe, tmp_path):
    text = bad_report(probe, tmp_path, lambda f: (f / "route.log").unlink())
    assert "route.log: missing" in text


def drop_lines(pattern):
    def change(folder):
        log = folder / "route.log"
        lines = log.read_text().splitlines(keepends=True)
        kept = [line for line in lines if not re.search(pattern, line)]
        assert len(kept) < len(lines)
        log.write_text("".join(kept))
    return change


def test_log_without_timing_summary(probe, tmp_path):
    text = bad_report(probe, tmp_path, drop_lines(r"Max frequency"))
    assert "no final timing summary" in text


def test_log_without_normal_finish(probe, tmp_path):
    text = bad_report(probe, tmp_path, drop_lines(r"Program finished normally"))
    assert "no final timing summary" in text


def test_unparsed_frequency_line(probe, tmp_path):
    text = bad_report(probe, tmp_path, lambda f: edit(f / "route.log", " MHz (PASS at", " MHz (OK at"))
    assert "frequency line not understood" in text


def test_unparsed_hold_line(probe, tmp_path):
    text = bad_report(probe, tmp_path, lambda f: edit(f / "route.log", "Hold/min time violation for path",
                                                      "Hold/min time violation on path"),
                      name="late", clocks=LATE_CLOCKS)
    assert "hold line not understood" in text


def test_hold_count_against_listed_paths(probe, tmp_path):
    text = bad_report(probe, tmp_path, lambda f: edit(f / "route.log", "Info: 4 Hold/min", "Info: 5 Hold/min"),
                      name="late", clocks=LATE_CLOCKS)
    assert "5 hold violations counted but 4 listed" in text


def test_hold_path_without_count(probe, tmp_path):
    text = bad_report(probe, tmp_path, drop_lines(r"Hold/min time violations \("), name="late", clocks=LATE_CLOCKS)
    assert "hold violation without a count" in text


def test_unknown_error_line(probe, tmp_path):
    def change(folder):
        edit(folder / "route.log", "Info: Program finished normally.",
             "ERROR: something else went wrong\nInfo: Program finished normally.")
    assert "error not understood" in bad_report(probe, tmp_path, change)


def test_timing_line_before_route_completed(probe, tmp_path):
    def change(folder):
        log = folder / "route.log"
        line = re.search(r"^Info: Max frequency for clock.*\n", log.read_text(), re.M).group(0)
        edit(log, "Info: Routing complete.", line + "Info: Routing complete.")
    assert "before the route completed" in bad_report(probe, tmp_path, change)


def test_missing_timing_report(probe, tmp_path):
    text = bad_report(probe, tmp_path, lambda f: (f / "report.json").unlink())
    assert "report.json: missing" in text


def rewrite_report(change):
    def apply(folder):
        path = folder / "report.json"
        content = json.loads(path.read_text())
        change(content)
        path.write_text(json.dumps(content))
    return apply


def test_report_without_fmax_section(probe, tmp_path):
    text = bad_report(probe, tmp_path, rewrite_report(lambda r: r.pop("fmax")))
    assert "no fmax or critical path section" in text


def test_report_without_fmax_entry(probe, tmp_path):
    text = bad_report(probe, tmp_path, rewrite_report(lambda r: r["fmax"].pop(CLOCK)))
    assert "no fmax entry" in text


def test_report_disagrees_with_log(probe, tmp_path):
    text = bad_report(probe, tmp_path, rewrite_report(lambda r: r["fmax"][CLOCK].update(achieved=40.0)))
    assert "in report.json but" in text


def test_unknown_clock(probe, tmp_path):
    text = bad_report(probe, tmp_path, rewrite_report(lambda r: r["fmax"].update({"$glbnet$spare": r["fmax"][CLOCK]})))
    assert "unknown clock '$glbnet$spare'" in text


def test_expected_clock_not_in_run(probe, tmp_path):
    folder = copy_run(probe, "clean", tmp_path / "run")
    result = report(folder, clocks=f"{CLOCKS} $glbnet$sdram_clk=133.12")
    assert result.returncode != 0
    assert "no fmax entry for $glbnet$sdram_clk" in result.stdout + result.stderr


def test_clock_timed_at_another_target(probe, tmp_path):
    folder = copy_run(probe, "clean", tmp_path / "run")
    result = report(folder, clocks=f"{CLOCK}=60")
    assert result.returncode != 0
    assert "timed at 50.00 MHz, not 60 MHz" in result.stdout + result.stderr


def test_korat_clocks_by_default(probe, tmp_path):
    folder = copy_run(probe, "clean", tmp_path / "run")
    result = report(folder, clocks=None)
    assert result.returncode != 0
    assert f"unknown clock '{CLOCK}'" in result.stdout + result.stderr


def test_missing_bitstream(probe, tmp_path):
    text = bad_report(probe, tmp_path, lambda f: (f / "korat.bit").unlink())
    assert "korat.bit missing" in text


def test_release_run_that_let_timing_fail(probe, tmp_path):
    folder = copy_run(probe, "explore", tmp_path / "run")
    edit(folder / "run.info", "mode=explore", "mode=release")
    edit(folder / "run.info", " --no-tmdriv", "")
    edit(folder / "run.info", " --no-timing-driven --allow-fail", "")
    result = report(folder, clocks=f"{CLOCK}=800")
    assert result.returncode != 0
    assert "a release run that let timing fail" in result.stdout + result.stderr


# RUNS THAT DID NOT ROUTE
def unrouted(probe, target, status, overuse=(5120, 2604, 2911)):
    folder = copy_run(probe, "clean", target)
    log = folder / "route.log"
    text = log.read_text()
    head = text[:text.index("Info: Running main router loop...")]
    passes = "".join(f"Info:     iter={number} wires=1100{number:03d} overused={wires} overuse={wires} archfail=NA\n"
                     for number, wires in enumerate(overuse, 1))
    log.write_text(head + "Info: Running main router loop...\n" + passes)
    (folder / "report.json").unlink()
    (folder / "korat.bit").unlink()
    edit(folder / "run.info", "route_status=0", f"route_status={status}")
    edit(folder / "run.info", f"bitstream={folder}/korat.bit", "bitstream=none")
    return folder


def test_stopped_route_is_reported_with_overuse(probe, tmp_path):
    folder = unrouted(probe, tmp_path / "run", 124)
    result = report(folder)
    assert result.returncode == 1
    assert "| seed 1 | release | no | 3 | 2,911 at pass 3 |" in result.stdout
    assert "not routed, stopped after 3600 s" in result.stdout


def test_failed_route_without_error_is_not_understood(probe, tmp_path):
    folder = unrouted(probe, tmp_path / "run", 1)
    result = report(folder)
    assert result.returncode != 0
    assert "stopped with exit code 1 and no error" in result.stdout + result.stderr


def test_unparsed_router_pass(probe, tmp_path):
    folder = unrouted(probe, tmp_path / "run", 124)
    edit(folder / "route.log", "overuse=2604", "overuse=lots")
    result = report(folder)
    assert "router pass not understood" in result.stdout + result.stderr


# RELEASE RULE
def release_runs(probe, tmp_path, names):
    folders = []
    for index, name in enumerate(names):
        folder = tmp_path / f"run{index}"
        if name == "unrouted":
            unrouted(probe, folder, 124)
        else:
            copy_run(probe, name, folder)
        edit(folder / "run.info", "name=seed 1", f"name=seed {index + 1}")
        folders.append(folder)
    return folders


def test_release_passes_on_committed_seed_and_one_other(probe, tmp_path):
    folders = release_runs(probe, tmp_path, ["clean", "unrouted", "unrouted", "clean"])
    out = tmp_path / "release" / "report.md"
    result = report(*folders, release=True, out=out)
    assert result.returncode == 0, result.stdout + result.stderr
    assert out.read_text() in result.stdout
    assert "release met" in result.stdout


@pytest.mark.parametrize("names,message", [
    (["unrouted", "clean", "clean", "clean"], "committed seed"),
    (["clean", "unrouted", "unrouted", "unrouted"], "no other seed"),
    (["clean", "clean", "clean"], "three others"),
    (["clean", "explore", "clean", "clean"], "exploration runs"),
], ids=["committed_fails", "others_fail", "three_runs", "exploration"])
def test_release_rule(probe, tmp_path, names, message):
    folders = release_runs(probe, tmp_path, names)
    clocks = f"{CLOCK}=800" if "explore" in names else CLOCKS
    if "explore" in names:
        for folder in folders:
            if "mode=release" in (folder / "run.info").read_text():
                shutil.rmtree(folder)
                copy_run(probe, "fast", folder)
                edit(folder / "run.info", "name=seed 1", f"name={folder.name}")
    result = report(*folders, clocks=clocks, release=True)
    assert result.returncode != 0
    assert message in result.stdout + result.stderr


def test_release_of_different_netlists(probe, tmp_path):
    folders = release_runs(probe, tmp_path, ["clean", "clean", "clean", "clean"])
    text = (folders[2] / "run.info").read_text()
    digest = re.search(r"netlist_sha256=(\w+)", text).group(1)
    edit(folders[2] / "run.info", digest, "0" * len(digest))
    result = report(*folders, release=True)
    assert result.returncode != 0
    assert "different netlists" in result.stdout + result.stderr


# CROSSING REPAIR IN THE RUN RECORD
def test_probe_run_has_no_crossing_repair(probe):
    assert "crossing_repair=off\n" in (probe["work"] / "clean" / "run.info").read_text()


def test_repaired_run_is_timed_from_its_repair_log(probe, tmp_path):
    folder = copy_run(probe, "clean", tmp_path / "run")
    edit(folder / "run.info", "crossing_repair=off", "crossing_repair=rerouted 1 nets")
    shutil.copy(folder / "route.log", folder / "repair.log")
    result = report(folder)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "crossing repair rerouted 1 nets after router2, timed again in repair.log" in result.stdout
    text = (folder / "repair.log").read_text()
    achieved = re.search(r"Max frequency for clock .*?: ([\d.]+) MHz", text).group(1)
    edit(folder / "repair.log", f": {achieved} MHz", f": {float(achieved) + 5:.2f} MHz")
    result = report(folder)
    assert result.returncode != 0
    assert "in report.json but" in result.stdout


def test_repaired_run_without_repair_log(probe, tmp_path):
    text = bad_report(probe, tmp_path, lambda f: edit(f / "run.info", "crossing_repair=off",
                                                      "crossing_repair=rerouted 1 nets"))
    assert "repair.log: missing" in text


def test_failed_crossing_repair_fails_the_run(probe, tmp_path):
    folder = copy_run(probe, "clean", tmp_path / "run")
    edit(folder / "run.info", "crossing_repair=off", "crossing_repair=failed: net hop: no free route")
    result = report(folder)
    assert result.returncode != 0
    assert "crossing repair failed: net hop: no free route" in result.stdout


def test_unknown_crossing_repair_verdict(probe, tmp_path):
    text = bad_report(probe, tmp_path, lambda f: edit(f / "run.info", "crossing_repair=off", "crossing_repair=maybe"))
    assert "crossing_repair is not understood" in text
