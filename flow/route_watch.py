#!/usr/bin/env python3
import argparse
import os
import re
import signal
import sys
import time

ROUTER_PASS = re.compile(r"^Info:\s+iter=(\d+) wires=\d+ overused=(\d+) overuse=\d+ archfail=\S+$", re.M)

# THE RULE
# router2 prints the count of overused wires after every pass. The routes that did not converge in
# runs/012 to runs/019 fell to a lowest count and then grew at every pass until they were stopped,
# so the route is stopped once its count has turned and grown well past its lowest.
# A route is taken as diverged at pass p when all of these hold:
#   p >= FIRST_PASS                         early passes swing widely on every seed
#   p - (pass of the lowest count) >= QUIET the lowest count is that many passes old
#   count(p) > max(RISE * lowest, lowest + MARGIN)
# Against the route logs of runs/016 to runs/019: no route that converged crosses the bound at
# any pass (the largest late count is 3 overused wires after a lowest of 1), and the rule fires,
# at passes 40 to 59, on each of the five routes that ran past pass 40 and were then stopped by
# hand with their overuse growing.
FIRST_PASS = 40
QUIET = 15
RISE = 2.0
MARGIN = 100
POLL_SECONDS = 5


def passes_of(text):
    """Return [(pass, overused wires)] in log order."""
    return [(int(match.group(1)), int(match.group(2))) for match in ROUTER_PASS.finditer(text)]


def diverged(passes):
    """Return (pass, overused, lowest, lowest pass) at the first pass where the rule fires, or None."""
    lowest = None
    lowest_pass = None
    for number, overused in passes:
        if lowest is None or overused < lowest:
            lowest, lowest_pass = overused, number
        if (number >= FIRST_PASS and number - lowest_pass >= QUIET
                and overused > max(RISE * lowest, lowest + MARGIN)):
            return number, overused, lowest, lowest_pass
    return None


def alive(pid):
    try:
        os.kill(pid, 0)
    except ProcessLookupError:
        return False
    except PermissionError:
        return True
    return True


def main():
    parser = argparse.ArgumentParser(description="stop a router2 route whose overuse grows again")
    parser.add_argument("log", help="route log that nextpnr is writing")
    parser.add_argument("pid", type=int, help="process to stop, watched until it ends")
    parser.add_argument("--note", help="file for the verdict (default: LOG.diverged)")
    args = parser.parse_args()
    note = args.note or args.log + ".diverged"
    while alive(args.pid):
        time.sleep(POLL_SECONDS)
        try:
            text = open(args.log, errors="replace").read()
        except FileNotFoundError:
            continue
        verdict = diverged(passes_of(text))
        if verdict:
            number, overused, lowest, lowest_pass = verdict
            with open(note, "w") as handle:
                handle.write(f"diverged at pass {number}: {overused} overused wires, "
                             f"lowest {lowest} at pass {lowest_pass}\n")
            try:
                os.kill(args.pid, signal.SIGTERM)
            except ProcessLookupError:
                pass
            break
    return 0


if __name__ == "__main__":
    sys.exit(main())
