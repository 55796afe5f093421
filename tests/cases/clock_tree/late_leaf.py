#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# late_leaf.py : clock tree checks must fail on a slow leaf net
# -----------------------------------------------------------------------------
"""Usage: late_leaf.py SPEF_IN SPEF_OUT

Copies the parasitics with the resistance and capacitance of the largest
clk_core leaf net scaled up, which makes its registers late."""

import re
import sys

SCALE = 30.0
LEAF = re.compile(r"^clknet_leaf_")


def scaled(value):
    return "%g" % (float(value) * SCALE)


def main(arguments):
    if len(arguments) != 2:
        print(__doc__.strip())
        return 2
    source, target = arguments
    with open(source) as handle:
        lines = handle.read().split("\n")

    # leaf nets by their name-map index
    leaves = {}
    for line in lines:
        match = re.match(r"^\*(\d+) (\S+)$", line)
        if match and LEAF.match(match.group(2)):
            leaves["*" + match.group(1)] = match.group(2)
        if line.startswith("*D_NET"):
            break
    if not leaves:
        print("late_leaf: no clock leaf net in %s" % source)
        return 1

    # the leaf net with the most instance pins
    sinks = {}
    current = None
    for line in lines:
        if line.startswith("*D_NET"):
            name = line.split()[1]
            current = name if name in leaves else None
        elif current and line.startswith("*I "):
            sinks[current] = sinks.get(current, 0) + 1
    chosen = max(sinks, key=sinks.get)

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
    print("late_leaf: %s (%d sinks) scaled by %g in %s" % (leaves[chosen], sinks[chosen], SCALE, target))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
