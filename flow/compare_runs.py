#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FIELDS = ["seed", "netlist_sha256", "place_options", "route_options", "host_cpu", "nextpnr_sha256",
          "nextpnr_version", "route_pass1"]
HASH_KEY = "sha256:"


class CompareError(Exception):
    pass


def read_record(folder):
    path = Path(folder) / "run.info"
    if not path.is_file():
        raise CompareError(f"{path}: missing")
    record = {}
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        key, equals, value = line.partition("=")
        if not equals or not key:
            raise CompareError(f"{path}:{number}: not understood: {line!r}")
        if key in record:
            raise CompareError(f"{path}:{number}: {key} given twice")
        record[key] = value.strip()

    # A field that is absent or empty can match nothing, so it stops the comparison.
    missing = [field for field in FIELDS if not record.get(field)]
    hashes = {key: value for key, value in record.items() if key.startswith(HASH_KEY)}
    if not any(key.endswith("pnr.sh") for key in hashes):
        missing.append(f"{HASH_KEY}<flow script>")
    missing += [key for key, value in hashes.items() if not re.fullmatch(r"[0-9a-f]{64}", value)]
    if missing:
        raise CompareError(f"{path}: no {', '.join(missing)}")
    if record["route_pass1"] != "none" and not record["route_pass1"].startswith("iter=1 "):
        raise CompareError(f"{path}: route_pass1 is not a first router pass: {record['route_pass1']!r}")

    # The heatmap prefix names the run's own folder.
    for field in ("place_options", "route_options"):
        record[field] = " ".join(re.sub(r"--router2-heatmap \S+", "--router2-heatmap", record[field]).split())
    return record


def compare(first, second):
    rows = []
    keys = FIELDS + sorted({key for key in list(first) + list(second) if key.startswith(HASH_KEY)})
    for key in keys:
        one, other = first.get(key, "(not used)"), second.get(key, "(not used)")
        if one != other:
            rows.append((key, one, other))
    return keys, rows


def main():
    parser = argparse.ArgumentParser(description="fields of two run records that differ")
    parser.add_argument("first", help="run folder with run.info")
    parser.add_argument("second", help="run folder with run.info")
    args = parser.parse_args()
    try:
        first, second = read_record(args.first), read_record(args.second)
    except CompareError as error:
        print(f"compare_runs: FAIL: {error}")
        return 2
    keys, rows = compare(first, second)
    for key, one, other in rows:
        print(f"{key}\n  {args.first}: {one}\n  {args.second}: {other}")
    if rows:
        print(f"compare_runs: {len(rows)} of {len(keys)} fields differ")
        return 1
    print(f"compare_runs: all {len(keys)} fields match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
