#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TESTS = "tests/flow/test_pnr_reuse.py"
PYTEST = [sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider"]

# FAULTS
# Each fault replaces whole lines of flow/pnr.sh, flow/report_pnr.py or the Makefile in a copy of
# the tree
CHECK = '  if [ ! -f "$out/placed.json" ] || [ -z "$earlier" ] || ! grep -q "^place_status=0$" "$out/run.info"; then'
READ = "  earlier=$(sed -n 's/^place_seconds=\\([0-9]*\\)$/\\1/p' \"$out/run.info\" 2>/dev/null || true)"
REFUSE = '    echo "pnr: no finished placement to reuse in $out" >&2'
CLEAR = '  rm -f "$out"/{run.info,route.log,report.json,routed.json,korat.config,korat.bit,placement.png}'
RECORD = 'cat > "$out/run.info" <<EOF'
RELEASE = ("RELEASE_ENV   := EXPLORE=0 ROUTE_TIMING=1 ALLOW_FAIL=0 RUN_TAG= OUT= NETLIST= LPF= OOC_FREQ= CLOCKS= "
           "REUSE_PLACEMENT= \\")
PNR = "flow/pnr.sh"
REPORT = "flow/report_pnr.py"
MATCH = '  if [ ! -f "$netlist" ] || ! grep -qx "seed=$seed" "$out/run.info" ||'
DIGEST = '     ! grep -qx "netlist_sha256=$(sha256sum "$netlist" | cut -c1-16)" "$out/run.info"; then'
MISMATCH = '    echo "pnr: the placement in $out is not of seed $seed and $netlist" >&2'
DEFAULT = "netlist=${NETLIST:-build/synth/korat_top.json}"
APPEND = 'if [ "$reuse" = 1 ]; then echo "placement=reused" >> "$out/run.info"; fi'
PLACEMENT_KEY = '                 "placement"]       # "reused" when the route took an earlier run\'s placement'
PLACEMENT_CHECK = '    if run.info.get("placement", "reused") != "reused":'
NOTE_CHECK = '    if run.info.get("placement") == "reused":'
NOTE = '        run.notes.append("routed again on the placement of an earlier run")'

FAULTS = {
    "no_status_check": [(PNR, CHECK, CHECK.replace(' || ! grep -q "^place_status=0$" "$out/run.info"', ""))],
    "no_placement_check": [(PNR, CHECK, CHECK.replace('[ ! -f "$out/placed.json" ] || ', ""))],
    "no_seconds_check": [(PNR, CHECK, CHECK.replace('[ -z "$earlier" ] || ', ""))],
    "refusal_exit_1": [(PNR, REFUSE, REFUSE + "\n    exit 1")],
    "clear_before_check": [(PNR, CLEAR, "  :"), (PNR, READ, CLEAR + "\n" + READ)],
    "delete_placement": [(PNR, CLEAR, CLEAR.replace("{run.info,", "{run.info,placed.json,"))],
    "delete_place_log": [(PNR, CLEAR, CLEAR.replace("{run.info,", "{run.info,place.log,"))],
    "keep_old_results": [(PNR, CLEAR, '  rm -f "$out/run.info"')],
    "append_run_record": [(PNR, CLEAR, CLEAR.replace("{run.info,", "{")),
                          (PNR, RECORD, RECORD.replace(">", ">>", 1))],
    "measure_place_seconds": [(PNR, "  place_seconds=$earlier", "  place_seconds=$((SECONDS - start))")],
    "place_again": [(PNR, "place_status=0", "place_status=0\nreuse=0")],
    "skip_route": [(PNR, 'if [ "$place_status" = 0 ]; then',
                    'if [ "$place_status" = 0 ] && [ "$reuse" != 1 ]; then')],
    "release_keeps_reuse": [("Makefile", RELEASE, RELEASE.replace(" REUSE_PLACEMENT=", ""))],
    "no_seed_check": [(PNR, MATCH, '  if [ ! -f "$netlist" ] ||')],
    "seed_prefix": [(PNR, MATCH, MATCH.replace('grep -qx "seed=', 'grep -q "^seed='))],
    "no_digest_check": [(PNR, DIGEST, "     false; then")],
    "digest_prefix": [(PNR, DIGEST, DIGEST.replace('grep -qx "netlist_sha256=', 'grep -q "^netlist_sha256='))],
    "digest_of_recorded_netlist": [(PNR, DIGEST, DIGEST.replace('sha256sum "$netlist"',
                                                                'sha256sum "$(sed -n \'s/^netlist=//p\' "$out/run.info")"'))],
    "digest_only_when_present": [(PNR, MATCH, '  if ! grep -qx "seed=$seed" "$out/run.info" || { [ -f "$netlist" ] &&'),
                                 (PNR, DIGEST, DIGEST.replace("; then", "; }; then"))],
    "mismatch_exit_1": [(PNR, MISMATCH, MISMATCH + "\n    exit 1")],
    "clear_before_match": [(PNR, CLEAR, "  :"), (PNR, MATCH, CLEAR + "\n" + MATCH)],
    "default_netlist": [(PNR, DEFAULT, DEFAULT.replace("build/synth/", "build/"))],
    "no_placement_line": [(PNR, APPEND, ":")],
    "placement_line_always": [(PNR, APPEND, 'echo "placement=reused" >> "$out/run.info"')],
    "placement_value": [(PNR, APPEND, APPEND.replace("placement=reused", "placement=$reuse"))],
    "placement_not_a_key": [(REPORT, PLACEMENT_KEY, "                 ]")],
    "any_placement": [(REPORT, PLACEMENT_CHECK, "    if False:")],
    "empty_placement": [(REPORT, PLACEMENT_CHECK, '    if run.info.get("placement") not in (None, "", "reused"):')],
    "placement_stripped": [(REPORT, PLACEMENT_CHECK, PLACEMENT_CHECK.replace('")', '").strip()', 1))],
    "placement_any_case": [(REPORT, PLACEMENT_CHECK, PLACEMENT_CHECK.replace('")', '").lower()', 1))],
    "no_reuse_note": [(REPORT, NOTE, "        pass")],
    "note_for_every_run": [(REPORT, NOTE_CHECK, "    if True:")],
}


def plant(name, folder):
    tree = folder / name / "tree"
    shutil.rmtree(tree, ignore_errors=True)
    shutil.copytree(ROOT, tree, symlinks=True,
                    ignore=shutil.ignore_patterns(".git", "build", "__pycache__", ".pytest_cache"))
    for file, anchor, replacement in FAULTS[name]:
        path = tree / file
        lines = path.read_text().split("\n")
        hits = [index for index, line in enumerate(lines) if line == anchor]
        if len(hits) != 1:
            sys.exit(f"pnr_reuse_faults: {name}: anchor found {len(hits)} times in {file}")
        lines[hits[0]] = replacement
        path.write_text("\n".join(lines))
    return tree


# Test ids by outcome, from the short summary of one pytest run
def outcomes(tree, basetemp):
    basetemp.parent.mkdir(parents=True, exist_ok=True)
    result = subprocess.run(PYTEST + ["-rfEx", f"--basetemp={basetemp}", TESTS], cwd=tree, capture_output=True,
                            text=True, timeout=900)
    if result.returncode not in (0, 1):
        sys.exit(f"pnr_reuse_faults: pytest could not run in {tree}:\n{result.stdout}\n{result.stderr}")
    found = {"FAILED": set(), "ERROR": set(), "XFAIL": set()}
    for match in re.finditer(r"^(FAILED|ERROR|XFAIL) \S+?::(\S+)", result.stdout, re.MULTILINE):
        found[match.group(1)].add(match.group(2))
    return found


def main():
    parser = argparse.ArgumentParser(description="run the placement reuse tests on broken copies of the flow")
    parser.add_argument("--out", default=str(ROOT / "build" / "pnr_reuse_faults"))
    parser.add_argument("--only", help="comma-separated fault names")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    names = args.only.split(",") if args.only else list(FAULTS)
    out = Path(args.out).resolve()

    collected = subprocess.run(PYTEST + ["--collect-only", TESTS], cwd=ROOT, capture_output=True, text=True,
                               check=True).stdout
    tests = re.findall(r"^\S+?::(\S+)$", collected, re.MULTILINE)

    # Unchanged tree
    baseline = outcomes(ROOT, out / "unchanged" / "tmp")
    failing = sorted(baseline["FAILED"] | baseline["ERROR"])
    if failing:
        sys.exit(f"pnr_reuse_faults: the unchanged flow fails {', '.join(failing)}")
    caught = {test: ["unchanged flow (strict xfail)"] for test in baseline["XFAIL"]}

    # Broken copies
    def run(name):
        return outcomes(plant(name, out), out / name / "tmp")

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run, names))
    missed = []
    for name, found in zip(names, results):
        failed = sorted(found["FAILED"] | found["ERROR"])
        print(f"{name}: {len(failed)} tests fail")
        for test in failed:
            print(f"    {test}")
            caught.setdefault(test, []).append(name)
        if not failed:
            missed.append(name)

    print()
    for test in tests:
        print(f"{test}: {', '.join(caught.get(test, ['NOT CAUGHT']))}")
    never = [test for test in tests if test not in caught]
    if missed:
        sys.exit(f"pnr_reuse_faults: no test fails on {', '.join(missed)}")
    if never and not args.only:
        sys.exit(f"pnr_reuse_faults: {len(never)} tests fail on no fault")
    if args.only:
        print("pnr_reuse_faults: every listed fault is caught")
    else:
        print("pnr_reuse_faults: every fault is caught and every test fails on at least one fault")


if __name__ == "__main__":
    main()
