import argparse
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def edit_lines(target, edits, name, shown):
    lines = target.read_text().split("\n")
    for anchor, replacement in edits:
        hits = [index for index, line in enumerate(lines) if line == anchor]
        if len(hits) != 1:
            raise RuntimeError(f"{name}: anchor found {len(hits)} times in {shown}: {anchor.strip()}")
        lines[hits[0]] = replacement
    target.write_text("\n".join(lines))


def arguments(tool, description, faults, default_out):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--out", default=str(default_out))
    parser.add_argument("--only", help="comma-separated fault names")
    args = parser.parse_args()
    names = args.only.split(",") if args.only else list(faults)
    unknown = [name for name in names if name not in faults]
    if unknown:
        sys.exit(f"{tool}: no fault named {', '.join(unknown)}")
    if shutil.which("verilator") is None:
        sys.exit(f"{tool}: no verilator on PATH")
    return names, Path(args.out).resolve()


# Each check returns the fault's name, whether it was caught, its report lines and its time.
def run_faults(tool, names, folder, check, summary):
    with ThreadPoolExecutor(max_workers=len(names)) as pool:
        results = list(pool.map(lambda name: check(name, folder), names))

    missed = []
    for name, caught, lines, took in results:
        print(f"{name}: {'caught' if caught else 'MISSED'} ({took:.0f} s)")
        for line in lines:
            print(f"    {line}")
        if not caught:
            missed.append(name)
    if missed:
        sys.exit(f"{tool}: not caught as expected: {', '.join(missed)}")
    print(f"{tool}: {summary}")
