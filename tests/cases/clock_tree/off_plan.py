#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# off_plan.py : offset check must fail on a moved plan
# -----------------------------------------------------------------------------
"""Usage: off_plan.py SCHEDULE_IN SCHEDULE_OUT

Copies the skew schedule with every planned offset moved 40 ps later, so
that no group meets its plan within the 15 ps tolerance."""

import sys

MOVE_PS = 40


def main(arguments):
    if len(arguments) != 2:
        print(__doc__.strip())
        return 2
    source, target = arguments
    moved = 0
    lines = []
    with open(source) as handle:
        for line in handle.read().split("\n"):
            fields = line.split("\t")
            if line and not line.startswith("#") and len(fields) == 4:
                fields[2] = "%g" % (float(fields[2]) + MOVE_PS)
                moved += 1
            lines.append("\t".join(fields))
    if moved == 0:
        print("off_plan: no group in %s" % source)
        return 1
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    print("off_plan: %d offsets moved by %d ps in %s" % (moved, MOVE_PS, target))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
