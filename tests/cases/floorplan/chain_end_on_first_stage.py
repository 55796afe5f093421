#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# chain_end_on_first_stage.py : floorplan check must fail on a bad chain end
# -----------------------------------------------------------------------------
"""Usage: chain_end_on_first_stage.py FLOORPLAN_DEF PLACED_DEF

Swaps the last cell of a scan chain with a synchronizer's first stage on the
same chain, in a copy of the placed DEF, and runs the floorplan check on it,
which must fail on that chain end and on nothing else."""

import importlib.machinery
import importlib.util
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
CHECK = os.path.join(ROOT, "scripts", "check_floorplan")
CONNECTION = re.compile(r"\( (\S+) (SI|QN) \)")


def load_check():
    loader = importlib.machinery.SourceFileLoader("check_floorplan", CHECK)
    module = importlib.util.module_from_spec(importlib.util.spec_from_loader("check_floorplan", loader))
    loader.exec_module(module)
    return module


def pick(check, path):
    """The first chain that holds a first stage, its first such stage and its end."""
    placed = check.read_def(path)
    scan_cells = {name for name, entry in placed["components"].items() if check.SCAN_CELL.match(entry["master"])}
    chains, failures = check.trace_chains(placed, scan_cells)
    if failures:
        raise SystemExit("the placed DEF has broken chains: %s" % failures[0])
    for chain, cells in enumerate(chains):
        stages = [cell for cell in cells[:-1] if check.FIRST_STAGE.search(cell)]
        if stages:
            return chain, stages[0], cells[-1]
    raise SystemExit("no chain of the placed DEF holds a synchronizer first stage")


def swapped(check, text, first, second):
    """The DEF with the scan input and output pins of two cells exchanged."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    raw = {}
    for match in CONNECTION.finditer(text, start, end):
        raw.setdefault(check.unescape(match.group(1)), match.group(1))
    if first not in raw or second not in raw:
        raise SystemExit("scan pins of %s or %s not found in the DEF" % (first, second))
    other = {first: raw[second], second: raw[first]}
    count = 0

    def exchange(match):
        nonlocal count
        name = check.unescape(match.group(1))
        if name not in other:
            return match.group(0)
        count += 1
        return "( %s %s )" % (other[name], match.group(2))

    nets = CONNECTION.sub(exchange, text[start:end])
    if count != 4:
        raise SystemExit("expected 4 scan pins of the two cells, found %d" % count)
    return text[:start] + nets + text[end:]


def main(arguments):
    if len(arguments) != 2:
        print(__doc__.strip())
        return 2
    floorplan, placed = arguments
    check = load_check()
    chain, stage, end = pick(check, placed)
    expected = "FAIL: chain %d ends on %s, the first stage of a synchronizer" % (chain, stage)
    with open(placed) as handle:
        text = handle.read()
    with tempfile.TemporaryDirectory() as folder:
        bad = os.path.join(folder, "chain_end_on_first_stage.def")
        with open(bad, "w") as handle:
            handle.write(swapped(check, text, stage, end))
        run = subprocess.run([sys.executable, CHECK, floorplan, bad], capture_output=True, text=True)
    print(run.stdout.strip())
    print("chain_end_on_first_stage: %s moved to the end of chain %d in place of %s" % (stage, chain, end))
    failures = [line for line in run.stdout.splitlines() if line.startswith("FAIL:")]
    if run.returncode == 1 and failures == [expected]:
        print("chain_end_on_first_stage: the check failed on the chain end alone, as it must")
        print("1 passed, 0 failed")
        return 0
    print("chain_end_on_first_stage: the check did not fail on the chain end alone (exit %d)" % run.returncode)
    print("0 passed, 1 failed")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
