#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_coupling.py : coupled share of the reset nets
# -----------------------------------------------------------------------------
"""Usage: reset_coupling.py DEF SPEF [RESET...]

Prints, for each reset pin (rst_core_n, rst_cfg_n and rst_host_n unless
named), the routed length of its pin net and of the net behind its input
buffer from the DEF, their total and coupling capacitance from the SPEF,
and their largest neighbours. Exits 1 when a pin, its buffer or a net is
not found, or when the SPEF cannot be read."""

import collections
import re
import sys

RESETS     = ["rst_core_n", "rst_cfg_n", "rst_host_n"]
NEIGHBOURS = 3
SUM_LIMIT  = 0.01

# SPEF capacitance units, in fF
CAP_UNITS  = {"FF": 1.0, "PF": 1000.0, "NF": 1e6, "UF": 1e9}


def fail(message):
    print("reset_coupling: FAIL %s" % message, file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# =============================================================================
# DEF
# =============================================================================

def net_statements(path):
    """Yields the text of each statement of the NETS section."""
    try:
        handle = open(path)
    except OSError as error:
        fail("cannot read the DEF %s (%s)" % (path, error.strerror))
    inside = False
    text = None
    with handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                inside = re.match(r"^NETS\s+\d+", stripped) is not None
                continue
            if stripped.startswith("END NETS"):
                return
            if stripped.startswith("- "):
                text = stripped
            elif text is not None:
                text += " " + stripped
            if text is not None and stripped.endswith(";"):
                yield text
                text = None
    if not inside:
        fail("the DEF %s has no NETS section" % path)
    fail("the DEF %s ends inside its NETS section" % path)


def connections(text):
    head = re.split(r"\s\+\s|;", text, maxsplit=1)[0]
    return head.split()[1], re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def wire_length(text):
    """Routed length in um by layer, the path of each wire point to point."""
    lengths = collections.Counter()
    start = text.find(" + ROUTED ")
    tokens = re.findall(r"\(|\)|[^\s()]+", text[start + 3:] if start >= 0 else "")
    layer = None
    previous = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD"):
            layer = tokens[index + 1]
            previous = None
            index += 2
            continue
        if token in ("RECT", "VIRTUAL"):
            end = tokens.index(")", index)
            if token == "VIRTUAL":
                previous = None
            index = end + 1
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3) or previous is None and "*" in values[:2]:
                fail("unread wire point in %s: ( %s )" % (text.split()[1], " ".join(values)))
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None:
                lengths[layer] += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            index = end + 1
            continue
        if token in ("+", ";"):
            break
        index += 1
    return lengths


def reset_nets(path, resets, units):
    """The pin net and the net behind the input buffer of each reset, with their lengths."""
    pins = collections.defaultdict(list)
    port_net = {}
    for text in net_statements(path):
        name, terms = connections(text)
        for instance, pin in terms:
            if instance == "PIN":
                port_net[pin] = name
            else:
                pins[instance].append((pin, name))
    wanted = {}
    for reset in resets:
        if reset not in port_net:
            fail("no net of the pin %s in the DEF" % reset)
        pin_net = port_net[reset]
        loads = [(instance, pin) for instance, terms in pins.items() for pin, net in terms if net == pin_net]
        if len(loads) != 1:
            fail("the pin net %s has %d cell pins, not one input buffer" % (pin_net, len(loads)))
        buffer = loads[0][0]
        behind = [net for pin, net in pins[buffer] if net != pin_net]
        if len(behind) != 1:
            fail("the input buffer %s of %s drives %d nets, not one" % (buffer, reset, len(behind)))
        wanted[reset] = (pin_net, buffer, behind[0])

    names = {net for pin_net, _, behind in wanted.values() for net in (pin_net, behind)}
    lengths = {}
    for text in net_statements(path):
        name = text.split()[1]
        if name in names:
            lengths[name] = {layer: value / units for layer, value in wire_length(text).items()}
    return wanted, lengths


def def_units(path):
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    return float(match.group(1))
                if line.startswith("COMPONENTS"):
                    break
    except OSError as error:
        fail("cannot read the DEF %s (%s)" % (path, error.strerror))
    fail("the DEF %s gives no UNITS DISTANCE MICRONS" % path)


# =============================================================================
# SPEF
# =============================================================================

def read_spef(path, nets):
    """Total and coupling capacitance in fF and the coupled neighbours of each net."""
    try:
        handle = open(path)
    except OSError as error:
        fail("cannot read the SPEF %s (%s)" % (path, error.strerror))
    wanted = {plain(net) for net in nets}
    names = {}
    ids = {}
    scale = None
    found = {}
    net_ids = set()
    current = None
    section = None
    with handle:
        first = handle.readline()
        if not first.startswith("*SPEF"):
            fail("%s is not a SPEF file (first line %r)" % (path, first.strip()[:40]))
        for number, line in enumerate(handle, 2):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            if keyword == "*C_UNIT":
                if len(words) != 3 or words[2].upper() not in CAP_UNITS:
                    fail("unread capacitance unit in %s line %d: %s" % (path, number, line.strip()))
                scale = float(words[1]) * CAP_UNITS[words[2].upper()]
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*D_NET":
                if current is not None:
                    fail("net %s has no *END in %s before line %d" % (current["name"], path, number))
                if scale is None:
                    fail("%s gives no *C_UNIT before its first net" % path)
                section = None
                net_ids.add(words[1])
                name = plain(names.get(words[1], words[1]))
                if name in wanted:
                    if len(words) != 3:
                        fail("unread net header in %s line %d: %s" % (path, number, line.strip()))
                    current = {"name": name, "id": words[1], "total": float(words[2]) * scale,
                               "ground": 0.0, "coupling": collections.Counter(), "pins": set()}
                    ids[words[1]] = name
            elif current is not None:
                if keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    section = keyword
                elif keyword == "*END":
                    found[current["name"]] = current
                    current = None
                    section = None
                elif section == "*CONN" and keyword in ("*I", "*P"):
                    current["pins"].add(words[1])
                elif section == "*CAP":
                    if len(words) == 3:
                        current["ground"] += float(words[2]) * scale
                    elif len(words) == 4:
                        own = lambda node: node.split(":")[0] == current["id"] or node in current["pins"]
                        if own(words[1]):
                            other = words[2]
                        elif own(words[2]):
                            other = words[1]
                        else:
                            fail("coupling of net %s joins no node of it in %s line %d" % (current["name"], path, number))
                        current["coupling"][other] += float(words[3]) * scale
                    else:
                        fail("unread capacitance of net %s in %s line %d: %s" % (current["name"], path, number, line.strip()))
                elif section == "*CONN":
                    fail("unread connection of net %s in %s line %d: %s" % (current["name"], path, number, line.strip()))
            elif section == "names" and keyword.startswith("*") and len(words) == 2 and keyword[1:].isdigit():
                names[keyword] = words[1]
    if current is not None:
        fail("the SPEF %s ends inside net %s" % (path, current["name"]))
    if not net_ids:
        fail("the SPEF %s holds no net" % path)

    results = {}
    for net in nets:
        entry = found.get(plain(net))
        if entry is None:
            fail("net %s has no parasitics in the SPEF %s" % (net, path))
        coupling = sum(entry["coupling"].values())
        if abs(entry["ground"] + coupling - entry["total"]) > SUM_LIMIT * max(entry["total"], 1e-6):
            fail("net %s: its capacitances add to %.3f fF, its header gives %.3f fF"
                 % (net, entry["ground"] + coupling, entry["total"]))

        # neighbours by net, or by cell pin where the node is one
        by_neighbour = collections.Counter()
        for node, value in entry["coupling"].items():
            key, _, pin = node.partition(":")
            owner = plain(names.get(key, key))
            if key not in net_ids and pin:
                owner = "%s/%s" % (owner, pin)
            by_neighbour[owner] += value
        results[net] = (entry["total"], coupling, by_neighbour.most_common(NEIGHBOURS))
    return results


# =============================================================================
# Table
# =============================================================================

def share(coupling, total):
    if coupling < 0.005:
        return "0 of %.2f fF" % total
    return "%.2f of %.2f fF (%.0f%%)" % (coupling, total, 100.0 * coupling / total)


def table(rows, widths):
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def main(arguments):
    if len(arguments) < 2:
        print(__doc__.strip())
        return 2
    def_path, spef_path = arguments[:2]
    resets = arguments[2:] or RESETS
    units = def_units(def_path)
    wanted, lengths = reset_nets(def_path, resets, units)
    nets = [net for reset in resets for net in (wanted[reset][0], wanted[reset][2])]
    values = read_spef(spef_path, nets)

    rows = [("Reset", "Net", "Name", "Length", "Layers", "Coupling")]
    for reset in resets:
        pin_net, buffer, behind = wanted[reset]
        for title, net in (("pin net", pin_net), ("behind the input buffer", behind)):
            layers = lengths.get(net, {})
            length = sum(layers.values())
            spread = ", ".join("%s %.1f" % (layer, value) for layer, value in sorted(layers.items())
                               if value >= 0.5) or "none"
            total, coupling, _ = values[net]
            rows.append((reset if title == "pin net" else "", title, net, "%.1f um" % length, spread,
                         share(coupling, total)))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    print(table(rows, widths))
    print()

    rows = [("Net", "Neighbour", "Coupling")]
    for net in nets:
        listed = [(neighbour, value) for neighbour, value in values[net][2] if value >= 0.005]
        for index, (neighbour, value) in enumerate(listed):
            rows.append((net if index == 0 else "", neighbour, "%.2f fF" % value))
    if len(rows) > 1:
        widths = [max(len(row[column]) for row in rows) for column in range(3)]
        print(table(rows, widths))
    for reset in resets:
        print("reset_coupling: %s drives %s through %s" % (reset, wanted[reset][2], wanted[reset][1]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
