#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py : trace the scan chains of a netlist
# -----------------------------------------------------------------------------
"""Usage: scan_chains.py NETLIST CHAINS SVH

Follows each chain from scan_in[N] through the SI and QN pins of the scan
cells, and through buffers and inverters, to scan_out[N]. Writes one line a
chain to CHAINS and the lengths and output polarities to SVH for the shift
testbench. Exits 1 when a chain is broken, branches or ends on the wrong
pin, or when a scan cell is on no chain."""

import re
import sys

CHAINS = 16

SCAN_CELL = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


def name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return text


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"^module\s.*?;(.*)^endmodule", text, re.S | re.M)
    if body is None:
        raise SystemExit("FAIL: no module found in %s" % path)
    text = body.group(1)
    if re.search(r"^\s*assign\s", text, re.M):
        raise SystemExit("FAIL: %s has assign statements, which this trace does not follow" % path)

    masters = {}
    pins = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        master, instance, connections = match.group(1), name(match.group(2)), match.group(3)
        if master in ("input", "output", "inout", "wire"):
            continue
        masters[instance] = master
        pins[instance] = {}
        for pin, net in PIN.findall(connections):
            if net.startswith("{") or not net:
                continue
            net = name(net)
            pins[instance][pin] = net
            if (SCAN_CELL.match(master) and pin == "SI") or \
               ((BUFFER.match(master) or INVERTER.match(master)) and pin == "A"):
                loads.setdefault(net, []).append((instance, pin))
    if not masters:
        raise SystemExit("FAIL: no cell instances parsed from %s" % path)
    return masters, pins, loads


def reached(net, masters, pins, loads):
    """Scan inputs and scan outputs reached from net through buffers and inverters."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.fullmatch(r"scan_out\[\d+\]", current):
            found.append(("port", current, inversions))
        for instance, pin in loads.get(current, []):
            master = masters[instance]
            if SCAN_CELL.match(master):
                found.append(("cell", instance, inversions))
                continue
            output = pins[instance].get("Y")
            if output is None:
                raise SystemExit("FAIL: %s (%s) has no Y pin" % (instance, master))
            stack.append((output, inversions + (1 if INVERTER.match(master) else 0)))
    return found


def trace(chain, masters, pins, loads, taken):
    net = "scan_in[%d]" % chain
    cells = []
    inversions = 0
    while True:
        found = reached(net, masters, pins, loads)
        where = "after %s" % cells[-1] if cells else "at scan_in[%d]" % chain
        if not found:
            raise SystemExit("FAIL: chain %d is broken %s, %d cells in" % (chain, where, len(cells)))
        if len(found) > 1:
            targets = ", ".join(target for _, target, _ in found[:4])
            raise SystemExit("FAIL: chain %d branches %s to %s" % (chain, where, targets))
        kind, target, count = found[0]
        inversions += count
        if kind == "port":
            if target != "scan_out[%d]" % chain:
                raise SystemExit("FAIL: chain %d ends on %s" % (chain, target))
            return cells, inversions
        if target in taken:
            raise SystemExit("FAIL: chain %d meets %s, already on chain %d" % (chain, target, taken[target]))
        taken[target] = chain
        cells.append(target)
        inversions += 1
        net = pins[target].get("QN")
        if net is None:
            raise SystemExit("FAIL: chain %d stops at %s, whose QN is open" % (chain, target))


def main(arguments):
    if len(arguments) != 3:
        print(__doc__.strip())
        return 2
    netlist, chain_file, svh_file = arguments
    masters, pins, loads = read_netlist(netlist)

    taken = {}
    lengths = []
    inverts = []
    lines = []
    for chain in range(CHAINS):
        cells, inversions = trace(chain, masters, pins, loads, taken)
        lengths.append(len(cells))
        inverts.append(inversions % 2)
        lines.append("chain %2d  %5d cells  %5d inversions  first %s  last %s"
                     % (chain, len(cells), inversions, cells[0] if cells else "-", cells[-1] if cells else "-"))

    # every scan cell must sit on exactly one chain
    scan_cells = [instance for instance, master in masters.items() if SCAN_CELL.match(master)]
    missing = [instance for instance in scan_cells if instance not in taken]
    for line in lines:
        print(line)
    print("scan cells %d, on chains %d" % (len(scan_cells), len(taken)))
    if missing:
        raise SystemExit("FAIL: %d scan cells are on no chain, such as %s" % (len(missing), missing[0]))
    if min(lengths) == 0:
        raise SystemExit("FAIL: chain %d has no scan cells" % lengths.index(0))

    with open(chain_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(svh_file, "w") as handle:
        handle.write("localparam int CHAIN_LENGTH [%d] = '{%s};\n" % (CHAINS, ", ".join(map(str, lengths))))
        handle.write("localparam bit CHAIN_INVERT [%d] = '{%s};\n" % (CHAINS, ", ".join(map(str, inverts))))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
