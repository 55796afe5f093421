#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_off_plan.py : floorplan check must fail on bad spare cells
# -----------------------------------------------------------------------------
"""Usage: spare_off_plan.py FLOORPLAN_DEF PLACED_DEF

Writes two copies of the placed DEF, one with a spare gate no longer fixed and
one with a spare flip-flop taken out of its chain, whose neighbours are joined
around it. The floorplan check must fail on each copy with exactly the
expected lines."""

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
CHECK = os.path.join(ROOT, "scripts", "check_floorplan")
STATEMENT = re.compile(r"^    - (\S+) (.*?);$", re.S | re.M)


def unfixed(text):
    """The DEF with the first spare NAND2 placed rather than fixed."""
    match = re.search(r"^    - (spare_\w+\.g_nand2\\\[0\\\]\.u_cell) (\S+) \+ FIXED", text, re.M)
    if not match:
        raise SystemExit("no fixed spare NAND2 found in the DEF")
    start, end = match.span()
    return text[:start] + match.group(0).replace("+ FIXED", "+ PLACED") + text[end:], match.group(1).replace("\\", "")


def unchained(text):
    """The DEF with the first spare flip-flop left out of its chain."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end]
    flop = re.search(r"\( (spare_\w+\.u_flop_\d+) SI \)", nets)
    if not flop:
        raise SystemExit("no spare flip-flop on a chain in the DEF")
    name = flop.group(1)
    into = out = None
    for match in STATEMENT.finditer(nets):
        if "( %s SI )" % name in match.group(2):
            into = match
        if "( %s QN )" % name in match.group(2):
            out = match
    if into is None or out is None or into.start() == out.start():
        raise SystemExit("scan nets of %s not found" % name)
    following = [pair for pair in re.findall(r"\( \S+ \S+ \)", out.group(2)) if pair != "( %s QN )" % name]
    if not following:
        raise SystemExit("%s drives nothing on its chain" % name)

    # the chain's next cells go onto the net into the spare, which loses it
    joined = into.group(0).replace("( %s SI )" % name, " ".join(following))
    left = "    - %s ( %s QN ) + USE SIGNAL ;" % (out.group(1), name)
    edits = sorted([(into.span(), joined), (out.span(), left)], reverse=True)
    for (low, high), replacement in edits:
        nets = nets[:low] + replacement + nets[high:]
    return text[:start] + nets + text[end:], name


def run(floorplan, text, label):
    with tempfile.TemporaryDirectory() as folder:
        bad = os.path.join(folder, label + ".def")
        with open(bad, "w") as handle:
            handle.write(text)
        result = subprocess.run([sys.executable, CHECK, floorplan, bad], capture_output=True, text=True)
    return result.returncode, [line for line in result.stdout.splitlines() if line.startswith("FAIL:")]


def main(arguments):
    if len(arguments) != 2:
        print(__doc__.strip())
        return 2
    floorplan, placed = arguments
    with open(placed) as handle:
        text = handle.read()

    passed = 0
    failed = 0
    cases = []
    bad, gate = unfixed(text)
    cases.append(("unfixed", bad, ["FAIL: spare cell %s is not fixed" % gate]))
    bad, flop = unchained(text)
    cases.append(("unchained", bad, ["FAIL: spare flip-flop %s is on no chain" % flop,
                                     "FAIL: 1 scan cells are on no chain, such as %s" % flop]))
    for label, bad, expected in cases:
        code, failures = run(floorplan, bad, label)
        if code == 1 and sorted(failures) == sorted(expected):
            print("spare_off_plan: %s, the check failed with %s, as it must" % (label, "; ".join(expected)))
            passed += 1
        else:
            print("spare_off_plan: %s, exit %d with %s, expected %s" % (label, code, failures, expected))
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
