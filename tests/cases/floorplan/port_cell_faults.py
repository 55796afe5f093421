#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# port_cell_faults.py : floorplan check must fail on bad port cells
# -----------------------------------------------------------------------------
"""Usage: port_cell_faults.py FLOORPLAN_DEF PLACED_DEF

Runs the floorplan check on two copies of the placed DEF: one with the port
cell of req_data[420] moved 30 um inward, and one in which a load of the
req_valid cell is wired to the port net as well. Each must fail on that
port."""

import os
import re
import subprocess
import sys
import tempfile

MOVED_PORT = "req_data[420]"
MOVE_UM = 30.0
LOADED_PORT = "req_valid"


def port_net(text, port):
    match = re.search(r"^\s*- (\S+) \( PIN %s \)(.*?);" % re.escape(port), text, re.S | re.M)
    if not match:
        raise SystemExit("no net of port %s in the DEF" % port)
    return match


def port_cell(text, port):
    cells = [inst for inst, pin in re.findall(r"\( (\S+) (\S+) \)", port_net(text, port).group(2))]
    if len(cells) != 1:
        raise SystemExit("port %s has %d cells in the placed DEF, not one" % (port, len(cells)))
    return cells[0]


def moved(text):
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cell = port_cell(text, MOVED_PORT)
    pattern = re.compile(r"(^\s*- %s \S+ .*?\+ FIXED \( )(-?\d+)( -?\d+ \))" % re.escape(cell), re.M)
    result, count = pattern.subn(lambda match: match.group(1) + str(int(match.group(2)) + int(MOVE_UM * scale))
                                 + match.group(3), text, count=1)
    if count != 1:
        raise SystemExit("port cell %s is not fixed in the DEF" % cell)
    return result, "FAIL: port %s: cell %s is " % (MOVED_PORT, cell)


def loaded(text):
    cell = port_cell(text, LOADED_PORT)
    inner = re.search(r"^\s*- \S+ ([^;]*?\( %s Y \)[^;]*);" % re.escape(cell), text, re.M)
    loads = [load for load in re.findall(r"\( (\S+) (\S+) \)", inner.group(1)) if load[0] != cell] if inner else []
    if not loads:
        raise SystemExit("the cell of %s drives no load in the DEF" % LOADED_PORT)
    net = port_net(text, LOADED_PORT)
    wired = "%s ( %s %s )" % (net.group(0)[:-1].rstrip(), loads[0][0], loads[0][1])
    return text.replace(net.group(0), wired + " ;", 1), "FAIL: port %s has 2 cells on its net" % LOADED_PORT


def main(arguments):
    if len(arguments) != 2:
        print(__doc__.strip())
        return 2
    floorplan, placed = arguments
    with open(placed) as handle:
        text = handle.read()
    check = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "check_floorplan")
    passed = 0
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for case, change in (("port_cell_moved_inward", moved), ("port_net_second_load", loaded)):
            bad_text, expected = change(text)
            bad = os.path.join(folder, case + ".def")
            with open(bad, "w") as handle:
                handle.write(bad_text)
            run = subprocess.run([sys.executable, check, floorplan, bad], capture_output=True, text=True)
            hits = [line for line in run.stdout.splitlines() if line.startswith(expected)]
            for line in hits:
                print(line)
            if run.returncode == 1 and hits:
                print("%s: the check failed on the port, as it must" % case)
                passed += 1
            else:
                print(run.stdout.strip())
                print("%s: the check did not fail on the port (exit %d)" % (case, run.returncode))
                failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
