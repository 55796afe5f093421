#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# moved_pin.py : pin comparison must fail on a moved pin
# -----------------------------------------------------------------------------
"""Usage: moved_pin.py LEF

Moves the rectangle of req_valid by one track (0.048 um) in a copy of the
abstract and compares the copy with the abstract, which must fail on that
pin alone."""

import os
import re
import subprocess
import sys
import tempfile

PIN = "req_valid"
SHIFT = 0.048


def moved(text):
    pattern = re.compile(r"(^\s*PIN %s\s*$.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)" % re.escape(PIN), re.S | re.M)

    def shift(match):
        lx, ly, ux, uy = [float(value) for value in match.groups()[1:]]
        return match.group(1) + "%g %g %g %g" % (lx, ly + SHIFT, ux, uy + SHIFT)

    result, count = pattern.subn(shift, text, count=1)
    if count != 1:
        raise SystemExit("pin %s not found in the abstract" % PIN)
    return result


def main(arguments):
    if len(arguments) != 1:
        print(__doc__.strip())
        return 2
    with open(arguments[0]) as handle:
        text = handle.read()
    compare = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "compare_lef_pins.py")
    with tempfile.TemporaryDirectory() as folder:
        bad = os.path.join(folder, "moved_pin.lef")
        with open(bad, "w") as handle:
            handle.write(moved(text))
        run = subprocess.run([sys.executable, compare, arguments[0], bad], capture_output=True, text=True)
    lines = run.stdout.splitlines()
    print(run.stdout.strip())
    differences = [line for line in lines if line.startswith("DIFF ")]
    if run.returncode == 1 and len(differences) == 1 and differences[0].startswith("DIFF pin %s: " % PIN):
        print("moved_pin: the comparison failed on the moved pin, as it must")
        return 0
    print("moved_pin: the comparison did not fail on the moved pin alone (exit %d)" % run.returncode)
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
