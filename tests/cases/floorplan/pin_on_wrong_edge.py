#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pin_on_wrong_edge.py : floorplan check must fail on a moved pin
# -----------------------------------------------------------------------------
"""Usage: pin_on_wrong_edge.py FLOORPLAN_DEF PLACED_DEF

Moves req_valid from the west edge to the east edge of a copy of the placed
DEF and runs the floorplan check on it, which must fail on that pin."""

import os
import re
import subprocess
import sys
import tempfile

PIN = "req_valid"
EXPECTED = "FAIL: pin %s is on the east edge, planned west" % PIN


def moved(text):
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    east = int(die.group(3))
    pattern = re.compile(r"(^\s*- %s \+ NET .*?\+ (?:PLACED|FIXED|FIRM) \( )(-?\d+)( -?\d+ \) )(\w+)" % re.escape(PIN), re.S | re.M)
    result, count = pattern.subn(lambda match: match.group(1) + str(east) + match.group(3) + "W", text, count=1)
    if count != 1:
        raise SystemExit("pin %s not found in the DEF" % PIN)
    return result


def main(arguments):
    if len(arguments) != 2:
        print(__doc__.strip())
        return 2
    floorplan, placed = arguments
    with open(placed) as handle:
        text = handle.read()
    check = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "check_floorplan")
    with tempfile.TemporaryDirectory() as folder:
        bad = os.path.join(folder, "pin_on_wrong_edge.def")
        with open(bad, "w") as handle:
            handle.write(moved(text))
        run = subprocess.run([sys.executable, check, floorplan, bad], capture_output=True, text=True)
    found = run.returncode == 1 and EXPECTED in run.stdout.splitlines()
    print(run.stdout.strip())
    if found:
        print("pin_on_wrong_edge: the check failed on the moved pin, as it must")
        print("1 passed, 0 failed")
        return 0
    print("pin_on_wrong_edge: the check did not fail on the moved pin (exit %d)" % run.returncode)
    print("0 passed, 1 failed")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
