#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# slow_hold_clear.py : reset check must fail on a slow divider hold
# -----------------------------------------------------------------------------
"""Usage: slow_hold_clear.py SPEF_IN SPEF_OUT

Copies the parasitics with the resistance and capacitance of the net at the
clear pins of the divider hold synchronizer scaled up, which makes the path
from the reset pins to the divider slower than its bound. The net drives
nothing else that the check bounds."""

import re
import sys

SCALE = 300.0
HOLD = re.compile(r"^u_clock_root\\?\.u_hold_sync\\?\.stage")


def scaled(value):
    return "%g" % (float(value) * SCALE)


def main(arguments):
    if len(arguments) != 2:
        print(__doc__.strip())
        return 2
    source, target = arguments
    with open(source) as handle:
        lines = handle.read().split("\n")

    # synchronizer flip-flops by their name-map index
    stages = set()
    names = {}
    for line in lines:
        match = re.match(r"^\*(\d+) (\S+)$", line)
        if match:
            names["*" + match.group(1)] = match.group(2)
        if match and HOLD.match(match.group(2)):
            stages.add("*" + match.group(1))
        if line.startswith("*D_NET"):
            break
    if not stages:
        print("slow_hold_clear: no divider hold synchronizer in %s" % source)
        return 1

    # the net at their clear pins
    chosen = set()
    current = None
    for line in lines:
        if line.startswith("*D_NET"):
            current = line.split()[1]
        elif current and line.startswith("*I "):
            instance, _, pin = line.split()[1].rpartition(":")
            if instance in stages and pin == "RESETN":
                chosen.add(current)
    if len(chosen) != 1:
        print("slow_hold_clear: %d nets at the clear pins in %s, expected one" % (len(chosen), source))
        return 1
    chosen = chosen.pop()

    # scale its total, ground capacitances and resistances
    section = None
    for index, line in enumerate(lines):
        fields = line.split()
        if line.startswith("*D_NET"):
            inside = fields[1] == chosen
            section = "head" if inside else None
            if inside:
                lines[index] = "*D_NET %s %s" % (fields[1], scaled(fields[2]))
        elif section and line.startswith("*END"):
            section = None
        elif section and line in ("*CAP", "*RES", "*CONN"):
            section = line
        elif section == "*CAP" and len(fields) == 3:
            lines[index] = "%s %s %s" % (fields[0], fields[1], scaled(fields[2]))
        elif section == "*RES" and len(fields) == 4:
            lines[index] = "%s %s %s %s" % (fields[0], fields[1], fields[2], scaled(fields[3]))

    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    print("slow_hold_clear: %s scaled by %g in %s" % (names.get(chosen, chosen), SCALE, target))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
