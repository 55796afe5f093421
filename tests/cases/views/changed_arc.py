#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# changed_arc.py : timing model with one setup arc made longer
# -----------------------------------------------------------------------------
"""Usage: changed_arc.py MODEL_IN MODEL_OUT [PIN] [PS]

Copies a Liberty timing model with every setup constraint of one input pin
(req_valid by default) raised by PS picoseconds (40 by default). The views
comparison must fail on it at that pin."""

import re
import sys

VALUES = re.compile(r'values\("([^)]*)"\)')


def shifted(text, amount):
    def number(match):
        return "%g" % (float(match.group(0)) + amount)
    return VALUES.sub(lambda found: 'values("%s")' % re.sub(r"-?[0-9.]+(?:e-?[0-9]+)?", number, found.group(1)), text)


def main(arguments):
    if len(arguments) not in (2, 3, 4):
        print(__doc__.strip())
        return 2
    source, target = arguments[:2]
    pin = arguments[2] if len(arguments) > 2 else "req_valid"
    amount = float(arguments[3]) if len(arguments) > 3 else 40.0
    with open(source) as handle:
        text = handle.read()

    start = text.find('pin("%s")' % pin)
    if start < 0:
        print("changed_arc: no pin %s in %s" % (pin, source))
        return 1
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    body = text[start:end]

    # every timing group of the pin whose type is setup_rising
    groups = body.split("timing() {")
    changed = 0
    for index, group in enumerate(groups[1:], start=1):
        if "timing_type : setup_rising;" in group:
            groups[index] = shifted(group, amount)
            changed += 1
    if not changed:
        print("changed_arc: pin %s has no setup arc" % pin)
        return 1

    with open(target, "w") as handle:
        handle.write(text[:start] + "timing() {".join(groups) + text[end:])
    print("changed_arc: %d setup arcs of %s raised by %g ps" % (changed, pin, amount))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
