#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_lef_pins.py : pins of two block abstracts compared
# -----------------------------------------------------------------------------
"""Usage: compare_lef_pins.py REFERENCE_LEF LEF

Compares the signal and supply pins of the first macro of each abstract by
name, layer and rectangle. Exits 0 with LEF_PINS PASS when they are equal,
1 with a DIFF line for each pin that differs, and 2 when a file can't be
read."""

import re
import sys


class Unreadable(Exception):
    pass


def read_pins(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(str(error))
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        raise Unreadable("%s: no macro" % path)
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(2), re.S | re.M):
        shapes = set()
        layer = None
        for line in match.group(2).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 5:
                    raise Unreadable("%s: pin %s: unparsed line: %s" % (path, match.group(1), line.strip()))
                shapes.add((layer,) + tuple(round(float(value), 4) for value in words[1:]))
            elif words[0] in ("POLYGON", "VIA"):
                raise Unreadable("%s: pin %s: %s is not read" % (path, match.group(1), words[0]))
        if not shapes:
            raise Unreadable("%s: pin %s has no rectangle" % (path, match.group(1)))
        pins[match.group(1)] = shapes
    if not pins:
        raise Unreadable("%s: macro %s has no pins" % (path, macro.group(1)))
    return macro.group(1), pins


def shape_text(shapes):
    return ", ".join("%s (%g %g %g %g)" % shape for shape in sorted(shapes))


def main(arguments):
    if len(arguments) != 2:
        print(__doc__.strip())
        return 2
    try:
        reference_name, reference = read_pins(arguments[0])
        name, pins = read_pins(arguments[1])
    except Unreadable as error:
        print("LEF_PINS ERROR: %s" % error)
        return 2
    differences = []
    if name != reference_name:
        differences.append("macro %s, reference %s" % (name, reference_name))
    for pin in sorted(set(reference) | set(pins)):
        if pin not in pins:
            differences.append("pin %s is missing" % pin)
        elif pin not in reference:
            differences.append("pin %s is not in the reference" % pin)
        elif pins[pin] != reference[pin]:
            differences.append("pin %s: %s, reference %s" % (pin, shape_text(pins[pin]), shape_text(reference[pin])))
    for difference in differences:
        print("DIFF %s" % difference)
    if differences:
        print("LEF_PINS FAIL: %d differences in %d pins of the reference" % (len(differences), len(reference)))
        return 1
    print("LEF_PINS PASS: %d pins equal in name, layer and rectangle" % len(reference))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
