#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# missing_net.py : reset coupling table must refuse a bad SPEF
# -----------------------------------------------------------------------------
"""Usage: missing_net.py DEF SPEF

Runs scripts/reset_coupling.py on three bad copies of the parasitics: one
without the net behind the rst_cfg_n buffer, one that ends inside that net,
and a path with no file. Each run must exit 1 with exactly the expected
line."""

import os
import subprocess
import sys
import tempfile

ROOT   = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
SCRIPT = os.path.join(ROOT, "scripts", "reset_coupling.py")
NET    = "rst_cfg_n_port"


def run(definition, spef):
    result = subprocess.run([sys.executable, SCRIPT, definition, spef], capture_output=True, text=True)
    return result.returncode, [line for line in result.stderr.splitlines() if "FAIL" in line]


def main(arguments):
    if len(arguments) != 2:
        print(__doc__.strip())
        return 2
    definition, spef = arguments
    with open(spef) as handle:
        lines = handle.read().split("\n")

    # the net's index in the name map and its section
    index = None
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[1] == NET and words[0][1:].isdigit():
            index = words[0]
            break
        if line.startswith("*D_NET"):
            break
    if index is None:
        print("missing_net: %s is not in the name map of %s" % (NET, spef))
        return 1
    start = next((number for number, line in enumerate(lines) if line.split()[:2] == ["*D_NET", index]), None)
    if start is None:
        print("missing_net: %s has no *D_NET in %s" % (NET, spef))
        return 1
    end = next(number for number in range(start, len(lines)) if lines[number].strip() == "*END")

    passed = 0
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        cases = []

        # the net's section left out
        path = os.path.join(folder, "missing_net.spef")
        with open(path, "w") as handle:
            handle.write("\n".join(lines[:start] + lines[end + 1:]))
        cases.append(("net removed", path,
                      "reset_coupling: FAIL net %s has no parasitics in the SPEF %s" % (NET, path)))

        # the file cut inside the net's capacitances
        path = os.path.join(folder, "cut.spef")
        cut = next(number for number in range(start, end) if lines[number].startswith("*CAP")) + 2
        with open(path, "w") as handle:
            handle.write("\n".join(lines[:cut]) + "\n")
        cases.append(("file cut", path, "reset_coupling: FAIL the SPEF %s ends inside net %s" % (path, NET)))

        # no file at the path
        path = os.path.join(folder, "absent.spef")
        cases.append(("no file", path,
                      "reset_coupling: FAIL cannot read the SPEF %s (No such file or directory)" % path))

        for title, path, expected in cases:
            code, failures = run(definition, path)
            if code == 1 and failures == [expected]:
                print("missing_net: %s, the table failed with '%s', as it must" % (title, expected))
                passed += 1
            else:
                print("missing_net: %s, exit %d with %s, expected '%s'" % (title, code, failures, expected))
                failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
