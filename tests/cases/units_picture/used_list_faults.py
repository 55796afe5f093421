#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# used_list_faults.py : unit map must refuse a bad used spare list
# -----------------------------------------------------------------------------
"""Usage: used_list_faults.py DEF USED_LIST LEF...

Draws the unit map of the DEF three times, with a copy of the used spare list
that names a cell the DEF lacks, with a copy that gives a used cell the wrong
type, and with a list that cannot be read. Each run must exit 1 with exactly
the expected line."""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
DRAW = os.path.join(ROOT, "scripts", "draw_units.py")


def first_carrier(rows):
    for number, row in enumerate(rows, 1):
        fields = row.split("\t")
        if row.strip() and not row.startswith("#") and fields[0] != "net" and len(fields) == 3:
            return number, fields
    raise SystemExit("used_list_faults: the list names no used spare cell")


def run(definition, used, lefs, folder):
    command = [sys.executable, DRAW, definition, os.path.join(folder, "units.ppm"),
               os.path.join(folder, "units.mvg")] + lefs
    environment = dict(os.environ, UNITS_USED=used)
    environment.pop("UNITS_MARK", None)
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    return result.returncode, [line for line in result.stderr.splitlines() if "FAIL" in line]


def main(arguments):
    if len(arguments) < 3:
        print(__doc__.strip())
        return 2
    definition, listing, lefs = arguments[0], arguments[1], arguments[2:]
    with open(listing) as handle:
        rows = handle.read().splitlines()
    number, (carrier, master, function) = first_carrier(rows)

    passed = 0
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        cases = []

        # a carrier that the DEF lacks
        absent = carrier + "_absent"
        path = os.path.join(folder, "absent.tsv")
        bad = list(rows)
        bad[number - 1] = "\t".join((absent, master, function))
        with open(path, "w") as handle:
            handle.write("\n".join(bad) + "\n")
        cases.append(("absent cell", path,
                      "draw_units: FAIL used spare cell %s (%s line %d) is not in the DEF" % (absent, path, number)))

        # a carrier listed with another type
        other = "BUFx2_ASAP7_75t_R" if master != "BUFx2_ASAP7_75t_R" else "INVx2_ASAP7_75t_R"
        path = os.path.join(folder, "wrong_type.tsv")
        bad = list(rows)
        bad[number - 1] = "\t".join((carrier, other, function))
        with open(path, "w") as handle:
            handle.write("\n".join(bad) + "\n")
        cases.append(("wrong type", path, "draw_units: FAIL used spare cell %s (%s line %d) is %s in the DEF, not %s"
                      % (carrier, path, number, master, other)))

        # no list at the path
        path = os.path.join(folder, "missing.tsv")
        cases.append(("unreadable list", path,
                      "draw_units: FAIL cannot read the used spare list %s (No such file or directory)" % path))

        for title, path, expected in cases:
            code, failures = run(definition, path, lefs, folder)
            if code == 1 and failures == [expected]:
                print("used_list_faults: %s, the unit map failed with '%s', as it must" % (title, expected))
                passed += 1
            else:
                print("used_list_faults: %s, exit %d with %s, expected '%s'" % (title, code, failures, expected))
                failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
