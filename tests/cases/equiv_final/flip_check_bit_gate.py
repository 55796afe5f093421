#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flip_check_bit_gate.py : netlist with one tag check-bit gate changed
# -----------------------------------------------------------------------------
"""Usage: flip_check_bit_gate.py NETLIST BAD_NETLIST

Writes a copy of a routed netlist of rmc_slice in which one gate of the
SEC-DED encoder is changed: the first exclusive-or or full-adder cell found
behind check bit 0 of way 0 at the write data of the bank 0 tag macro. An
exclusive-or becomes the exclusive-nor of the same drive, and a full adder
has its sum and carry outputs swapped. The changed instance and the macro
pin are printed, so that the failing proof can be matched to them."""

import re
import sys
from collections import deque

TAG_MACRO = "u_lookup.u_tag_bank0.u_macro"
WRITE_BIT = 35
OUTPUT_PINS = {"Y", "SN", "CON", "Q", "QN", "GCLK", "H", "L"}
THROUGH = re.compile(r"^(BUF|INV|AND|OR|NAND|NOR|AO|OA|XOR|XNOR|FA|HA|MAJ)")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)


def instances(text):
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        yield cell, name.lstrip("\\"), pins, match


def find_write_net(cells):
    for cell, name, pins, _ in cells:
        if name == TAG_MACRO:
            bus = [net.strip() for net in pins["wd_in"].strip("{}").split(",")]
            return bus[len(bus) - 1 - WRITE_BIT]
    raise SystemExit("tag macro %s not found" % TAG_MACRO)


def first_encoder_gate(cells, start):
    drivers = {}
    for entry in cells:
        for pin, net in entry[2].items():
            if pin in OUTPUT_PINS:
                drivers[net] = entry
    seen = {start}
    queue = deque([start])
    while queue:
        net = queue.popleft()
        entry = drivers.get(net)
        if entry is None or not THROUGH.match(entry[0]):
            continue
        if entry[0].startswith(("XOR2", "XNOR2", "FA")):
            return entry
        for pin, source in entry[2].items():
            if pin not in OUTPUT_PINS and source not in seen:
                seen.add(source)
                queue.append(source)
    raise SystemExit("no exclusive-or or full adder behind %s" % start)


def changed(text, entry):
    cell, name, pins, match = entry
    original = match.group(0)
    if cell.startswith("XOR2"):
        replacement = original.replace(cell, "XNOR2" + cell[4:], 1)
    elif cell.startswith("XNOR2"):
        replacement = original.replace(cell, "XOR2" + cell[5:], 1)
    else:
        body = match.group(3)
        body = body.replace(".SN(", ".TEMP(").replace(".CON(", ".SN(").replace(".TEMP(", ".CON(")
        replacement = original.replace(match.group(3), body, 1)
    return text[:match.start()] + replacement + text[match.end():], replacement


def main(arguments):
    if len(arguments) != 2:
        print(__doc__.strip())
        return 2
    source, target = arguments
    with open(source) as handle:
        text = handle.read()
    cells = list(instances(text))
    net = find_write_net(cells)
    entry = first_encoder_gate(cells, net)
    result, replacement = changed(text, entry)
    with open(target, "w") as handle:
        handle.write(result)
    print("write data %s.wd_in[%d] on net %s" % (TAG_MACRO, WRITE_BIT, net))
    print("changed %s %s into:" % (entry[0], entry[1]))
    print(replacement)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
