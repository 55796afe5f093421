#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# rename_cells.py : new registers renamed after their spare flip-flops
# -----------------------------------------------------------------------------
"""Usage: rename_cells.py NETLIST.v SPARES_USED.tsv OUT.v

Writes a copy of a synthesized netlist in which each new register that a
metal-only change put on a spare flip-flop takes the spare's instance name,
so that a proof against the finished netlist pairs them by name.
SPARES_USED.tsv is flow/eco_spares.tcl's list (carrier, type, function); the
function of each spare flip-flop names a register, which must be one
instance of the netlist. Exits 1 when one is not, 2 when a file cannot be read."""

import re
import sys


def main(arguments):
    if len(arguments) != 3:
        print(__doc__.strip())
        return 2
    netlist_path, used_path, out_path = arguments
    try:
        text = open(netlist_path).read()
        lines = open(used_path).read().splitlines()
    except OSError as error:
        print(f"rename_cells: {error}")
        return 2
    renames = []
    for line in lines:
        fields = line.split("\t")
        if line.startswith("#") or fields[0] == "net":
            continue
        if len(fields) != 3:
            print(f"rename_cells: {used_path}: unread line: {line}")
            return 2
        carrier, kind, function = fields
        if kind.startswith("SDF"):
            renames.append((function, carrier))
    if not renames:
        print(f"rename_cells: {used_path} puts no register on a spare")
        return 1
    for register, carrier in renames:
        pattern = re.compile(r"(^\s*\S+\s+)\\" + re.escape(register) + r"(\s+\()", re.M)
        text, count = pattern.subn(lambda m: m.group(1) + carrier + m.group(2), text)
        if count != 1:
            print(f"rename_cells: register {register} is {count} instances of {netlist_path}, not one")
            return 1
        print(f"rename_cells: {register} named {carrier}")
    with open(out_path, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
