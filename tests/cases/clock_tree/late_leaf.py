#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# late_leaf.py : clock tree checks must fail on a slow leaf net
# -----------------------------------------------------------------------------
"""Usage: late_leaf.py SPEF_IN SPEF_OUT [SCHEDULE]

Copies the parasitics with the resistance and capacitance of the largest
clk_core leaf net scaled up, which makes its registers late. With the skew
schedule, a leaf that clocks a scheduled pin is passed over, because the
skew check leaves the scheduled groups out."""

import fnmatch
import re
import sys

SCALE = 30.0
LEAF = re.compile(r"^clknet_leaf_")


def scaled(value):
    return "%g" % (float(value) * SCALE)


def main(arguments):
    if len(arguments) not in (2, 3):
        print(__doc__.strip())
        return 2
    source, target = arguments[:2]
    patterns = []
    if len(arguments) == 3:
        with open(arguments[2]) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if line.startswith("#") or len(fields) < 2:
                    continue
                patterns.append(fields[1])
    with open(source) as handle:
        lines = handle.read().split("\n")

    # leaf nets by their name-map index, and the names of the map
    leaves = {}
    names = {}
    for line in lines:
        match = re.match(r"^\*(\d+) (\S+)$", line)
        if match:
            names["*" + match.group(1)] = match.group(2).replace("\\", "")
            if LEAF.match(match.group(2)):
                leaves["*" + match.group(1)] = match.group(2)
        if line.startswith("*D_NET"):
            break
    if not leaves:
        print("late_leaf: no clock leaf net in %s" % source)
        return 1

    # the leaf net with the most instance pins, none of them scheduled
    sinks = {}
    scheduled = set()
    current = None
    for line in lines:
        if line.startswith("*D_NET"):
            name = line.split()[1]
            current = name if name in leaves else None
        elif current and line.startswith("*I "):
            sinks[current] = sinks.get(current, 0) + 1
            node = line.split()[1]
            instance, _, pin = node.rpartition(":")
            path = names.get(instance, instance) + "/" + pin
            if any(fnmatch.fnmatchcase(path, pattern) for pattern in patterns):
                scheduled.add(current)
    free = [name for name in sinks if name not in scheduled]
    if not free:
        print("late_leaf: every clock leaf net of %s clocks a scheduled pin" % source)
        return 1
    chosen = max(free, key=sinks.get)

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
