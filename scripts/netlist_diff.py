#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# netlist_diff.py : logic difference between two synthesized netlists
# -----------------------------------------------------------------------------
"""Finds the cells that a new netlist adds to an old one.

Both netlists are flat and come from the same synthesis settings. Registers,
macros, clock gates and ports keep their names, but synthesis numbers gates
and nets afresh and restructures logic far from any change. Both netlists
are simulated over the same random values of the registers, macro outputs
and input ports, and a register, macro or clock-gate input whose value
differs marks a changed register. The new netlist's cone of each changed or
new register is then copied, cell by cell, down to nets whose exact name
(Netlist.cone_names) some net of the old netlist has. Simulated values alone
do not match nets, since a term that random values never reach would make
two different nets look alike.

The layout that the change file builds is proved equal to the new RTL
afterwards.

Usage: netlist_diff.py [--inserted REGEX] [--prefix NAME] OLD.v NEW.v LAYOUT.def CHANGE.tsv LIBERTY...

Output ports whose names match REGEX, such as the scan outputs that the
layout stitches, are added after synthesis and are not compared, and neither
are the scan inputs (SI) of registers. New cells and nets are named
NAME_cell_N and NAME_net_N (NAME is change by default).

OLD.v is the netlist of the layout that the change goes into, and LAYOUT.def
that layout, whose cells the kept nets are found by. The layout's netlist,
not its synthesized one, is the old netlist, because layout repair may move
an inversion through a gate, so that a net of the synthesized netlist and the
net of the same name in the layout carry opposite values.

CHANGE.tsv lists, one line each:
  cell     NAME TYPE             a cell to add
  pin      NAME PIN NET          a pin of an added cell and its net
  endpoint NAME PIN NET          an input of a kept register, macro or port that moves to NET
  net      NET new               a net that the change adds
  net      NET old CELL PIN      a kept net, found by an old cell's output pin
  net      NET port PORT         a kept net, an input port
  net      NET clock CELL PIN    a kept clock net, found by the clock pin of an old register
  unused   CELL TYPE             an old cell whose output no longer reaches any endpoint
The script exits 1 when a netlist or a Liberty function cannot be read, or
when a net of the change has no driver.
"""

import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

PATTERNS = 4096
SEED = 1
MASK = (1 << PATTERNS) - 1
STITCHED_PINS = {"SI"}


# =============================================================================
# Liberty: pin directions, functions and sequential cells
# =============================================================================

def read_liberty(paths):
    outputs = defaultdict(set)
    functions = defaultdict(dict)
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)", text)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"(pin|bus)\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)", text)
                if match:
                    pin = match.group(2)
                    continue
                if cell is None:
                    continue
                if re.match(r"(ff|latch|statetable)\s*\(", text) or text.startswith("clock_gating_integrated_cell") \
                        or text.startswith("memory"):
                    sequential.add(cell)
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
                if match and pin is not None and match.group(1) == "output":
                    outputs[cell].add(pin)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match and pin is not None:
                    functions[cell][pin] = match.group(1)
    if not outputs:
        sys.exit("netlist_diff: no cell found in the Liberty files")
    return outputs, functions, sequential


def evaluator(function, inputs):
    """A Python function of the inputs' pattern words for a Liberty function."""
    if "^" in function:
        sys.exit(f"netlist_diff: function {function} uses an operator that is not read")
    expression = re.sub(r"[A-Za-z_]\w*", lambda m: f"v[{inputs.index(m.group(0))}]", function)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(?<!\[)\b1\b(?!\])", "M", expression)
    return eval(f"lambda v, M: ({expression.strip()}) & M")


def table_of(function, inputs):
    """Truth table of a Liberty function, first input as the low bit."""
    evaluate = evaluator(function, inputs)
    words = []
    for position in range(len(inputs)):
        word = 0
        for row in range(1 << len(inputs)):
            if row >> position & 1:
                word |= 1 << row
        words.append(word)
    value = evaluate(words, (1 << (1 << len(inputs))) - 1)
    return "".join("1" if value >> row & 1 else "0" for row in range(1 << len(inputs)))


def is_output(outputs, kind, pin):
    return pin in outputs[kind] or pin.split("[")[0] in outputs[kind]


def os_common(first, second):
    return os.path.commonprefix([first, second])


def register_name(name):
    """An RTL register keeps its name, while the suffix after $ names the cell that synthesis inferred."""
    return name.split("$")[0]


def read_components(path):
    """Instance names of a DEF's COMPONENTS section."""
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    if not names:
        sys.exit(f"netlist_diff: {path} has no COMPONENTS section")
    return names


# =============================================================================
# Netlist
# =============================================================================

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(.+?);\s*$")


def unescape(net):
    if net.startswith("\\"):
        net = net[1:].strip()
    return net if net else None


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.outputs, self.functions, self.sequential = library
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.output_ports = set()
        self.read(path)
        for name, (kind, pins) in self.cells.items():
            if kind not in self.outputs:
                sys.exit(f"netlist_diff: {path}: cell type {kind} of {name} is in no Liberty file")
            for pin, net in pins.items():
                if net is None:
                    continue
                if is_output(self.outputs, kind, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {register_name(n): n for n, (k, _) in self.cells.items() if k in self.sequential}

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        # one connection a line, also where a layout tool writes the first
        # beside the instance or a bus across lines
        text = re.sub(r"\{[^}]*\}", lambda m: m.group(0).replace("\n", " "), text)
        text = re.sub(r"\s\(\.", " (\n    .", text)
        text = re.sub(r"\)\);", ")\n  );", text)
        lines = text.split("\n")
        index = 0
        while index < len(lines):
            line = lines[index]
            match = PORT.match(line)
            if match:
                width = match.group(2)
                for name in match.group(3).split(","):
                    name = name.strip()
                    if width:
                        high, low = [int(x) for x in re.findall(r"\d+", width)]
                        bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    (self.inputs if match.group(1) == "input" else self.output_ports).update(bits)
                index += 1
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                kind, name = match.group(1), unescape(match.group(2))
                pins = {}
                index += 1
                while not lines[index].strip().startswith(");"):
                    connection = CONNECTION.match(lines[index])
                    if not connection:
                        sys.exit(f"netlist_diff: {path}:{index + 1}: unread line: {lines[index].strip()}")
                    value = connection.group(2).strip()
                    if value.startswith("{"):
                        # a bus pin, most significant bit first
                        bits = [b.strip() for b in value.strip("{} ").split(",")]
                        for position, bit in enumerate(bits):
                            pins[f"{connection.group(1)}[{len(bits) - 1 - position}]"] = unescape(bit)
                    else:
                        pins[connection.group(1)] = unescape(value)
                    index += 1
                self.cells[name] = (kind, pins)
            elif line.strip().startswith("assign"):
                sys.exit(f"netlist_diff: {path}:{index + 1}: assign statements are not read")
            index += 1

    def is_leaf(self, kind):
        return kind in self.sequential

    def input_pins(self, kind, pins):
        return sorted((p, n) for p, n in pins.items() if n is not None and not is_output(self.outputs, kind, p))

    def cone_names(self):
        """Exact name of every driven net: its cells' functions over the names of their inputs.

        Inputs are ordered by name before a function is tabulated, so that
        pins which a function treats alike may be swapped, and buffers and
        inverter pairs take the name of their input. Two nets with one name
        compute one function of the same leaves.
        """
        name = {}
        for port in self.inputs:
            name[port] = "port:" + port
        for net, (cell, pin) in self.driver.items():
            if self.is_leaf(self.cells[cell][0]):
                name[net] = f"leaf:{register_name(cell)}:{pin}"
        tables = {}
        for net in list(self.driver):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in name:
                    stack.pop()
                    continue
                if current not in self.driver:
                    name[current] = "undriven:" + current
                    stack.pop()
                    continue
                cell, pin = self.driver[current]
                kind, pins = self.cells[cell]
                inputs = self.input_pins(kind, pins)
                missing = [n for _, n in inputs if n not in name]
                if missing:
                    stack.extend(missing)
                    continue
                ordered = sorted((name[n], p) for p, n in inputs)
                key = (kind, pin, tuple(p for _, p in ordered))
                if key not in tables:
                    tables[key] = table_of(self.functions[kind][pin], [p for _, p in ordered])
                table = tables[key]
                if table == "01":
                    name[current] = ordered[0][0]
                elif table == "10":
                    inner = ordered[0][0]
                    name[current] = inner[4:] if inner.startswith("not:") else "not:" + inner
                else:
                    text = table + "(" + ",".join(n for n, _ in ordered) + ")"
                    name[current] = hashlib.sha1(text.encode()).hexdigest()
                stack.pop()
        return name

    def simulate(self, leaf_value):
        """Pattern words of every net, with leaves valued by leaf_value(key)."""
        value = {}
        for port in self.inputs:
            value[port] = leaf_value("port:" + port)
        for net, (name, pin) in self.driver.items():
            if self.is_leaf(self.cells[name][0]):
                value[net] = leaf_value(f"leaf:{register_name(name)}:{pin}")
        compiled = {}
        for net in list(self.driver):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in value:
                    stack.pop()
                    continue
                if current not in self.driver:
                    value[current] = leaf_value("undriven:" + current)
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                kind, pins = self.cells[name]
                inputs = self.input_pins(kind, pins)
                missing = [n for _, n in inputs if n not in value]
                if missing:
                    if len(stack) > len(self.driver):
                        sys.exit(f"netlist_diff: {self.path}: combinational loop near {current}")
                    stack.extend(missing)
                    continue
                key = (kind, pin, tuple(p for p, _ in inputs))
                if key not in compiled:
                    function = self.functions[kind].get(pin)
                    if function is None:
                        sys.exit(f"netlist_diff: {self.path}: output {pin} of {kind} has no function")
                    compiled[key] = evaluator(function, [p for p, _ in inputs])
                value[current] = compiled[key]([value[n] for _, n in inputs], MASK)
                stack.pop()
        return value


# =============================================================================
# Proof of matched nets
# =============================================================================

def cone_verilog(netlist, roots, prefix, leaf_key, lines, wires):
    """Continuous assignments for the cones of roots, with wires named prefix+index."""
    names = {}
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in names:
            continue
        key = leaf_key(netlist, net)
        if key is not None:
            names[net] = key
            continue
        names[net] = f"{prefix}{len(names)}"
        cell, pin = netlist.driver[net]
        kind, pins = netlist.cells[cell]
        for _, input_net in netlist.input_pins(kind, pins):
            stack.append(input_net)
    for net, wire in names.items():
        if not wire.startswith(prefix):
            continue
        cell, pin = netlist.driver[net]
        kind, pins = netlist.cells[cell]
        inputs = netlist.input_pins(kind, pins)
        expression = re.sub(r"[A-Za-z_]\w*",
                            lambda m: names[dict(inputs)[m.group(0)]], netlist.functions[kind][pin])
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        # constants in one pass, since a second one would read the 1 of 1'b0
        expression = re.sub(r"(?<![\w'])([01])(?![\w'])", r"1'b\1", expression)
        wires.append(wire)
        lines.append(f"  assign {wire} = {expression};")
    return names


def prove_pairs(old, new, pairs, folder, inverted=()):
    """Pairs (new net, old net) that a SAT proof does not show equal, for all leaf values.

    A new net in inverted is proved equal to the complement of its old net.
    """
    leaves = {}

    def leaf_key(netlist, net):
        if net in netlist.inputs:
            text = "port:" + net
        elif net not in netlist.driver:
            text = "undriven:" + net
        else:
            cell, pin = netlist.driver[net]
            if not netlist.is_leaf(netlist.cells[cell][0]):
                return None
            text = f"leaf:{register_name(cell)}:{pin}"
        return leaves.setdefault(text, f"leaf_{len(leaves)}")

    lines = []
    wires = []
    new_names = cone_verilog(new, [n for n, _ in pairs], "n_", leaf_key, lines, wires)
    old_names = cone_verilog(old, [o for _, o in pairs], "o_", leaf_key, lines, wires)
    module = ["module pairs(" + ", ".join(list(leaves.values()) + [f"d_{i}" for i in range(len(pairs))]) + ");"]
    module += [f"  input {leaf};" for leaf in leaves.values()]
    module += [f"  output d_{i};" for i in range(len(pairs))]
    module += [f"  wire {wire};" for wire in wires]
    module += lines
    module += [f"  assign d_{i} = {new_names[n]} ^ {'~' if n in inverted else ''}{old_names[o]};"
               for i, (n, o) in enumerate(pairs)]
    module.append("endmodule")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "pairs.v"), "w") as handle:
        handle.write("\n".join(module) + "\n")
    with open(os.path.join(folder, "pairs.ys"), "w") as handle:
        handle.write("read_verilog pairs.v\nhierarchy -top pairs\nopt_clean\n")
        for index in range(len(pairs)):
            handle.write(f"tee -o d_{index}.log sat -prove d_{index} 0\n")
    result = subprocess.run(["yosys", "-q", "pairs.ys"], cwd=folder, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"netlist_diff: the proof of matched nets did not run: {result.stderr[-400:]}")
    failing = []
    for index, pair in enumerate(pairs):
        with open(os.path.join(folder, f"d_{index}.log")) as handle:
            text = handle.read()
        if "SUCCESS!" in text:
            continue
        if "FAIL!" not in text:
            sys.exit(f"netlist_diff: no verdict in the proof of {pair}")
        failing.append(pair)
    return failing


# =============================================================================
# Difference
# =============================================================================

def main():
    arguments = sys.argv[1:]
    inserted = None
    prefix = "change"
    while arguments[:1] in (["--inserted"], ["--prefix"]):
        if arguments[0] == "--inserted":
            inserted = re.compile(arguments[1])
        else:
            prefix = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 5:
        sys.exit(__doc__)
    old_path, new_path, layout_path, change_path = arguments[:4]
    library = read_liberty(arguments[4:])
    placed = read_components(layout_path)
    old = Netlist(old_path, library)
    new = Netlist(new_path, library)
    outputs = library[0]

    generator = random.Random(SEED)
    leaves = {}

    def leaf_value(key):
        if key not in leaves:
            leaves[key] = generator.getrandbits(PATTERNS)
        return leaves[key]

    # the old netlist's leaves first, so that a seed gives the same words
    old_value = old.simulate(leaf_value)
    new_value = new.simulate(leaf_value)

    # A net of the new netlist is matched to an old net with the same exact
    # name (Netlist.cone_names), or else with the same simulated values. A
    # match by values alone is only a candidate, since a term that random
    # values never reach, such as a snoop issued while no fill or abort
    # waits, makes two different nets look alike: each one that the change
    # reads is proved below, and a net whose proof fails is copied instead.
    # A net that an input port or a placed cell drives is matched first.
    old_names = old.cone_names()
    new_names = new.cone_names()
    old_by_name = {}
    old_by_value = {}
    old_by_complement = {}
    for net in old_value:
        if net not in old.inputs and (net not in old.driver or old.driver[net][0] not in placed):
            continue
        old_by_name.setdefault(old_names.get(net), net)
        if old_value[net] not in (0, MASK):
            old_by_value.setdefault(old_value[net], net)
            old_by_complement.setdefault(MASK ^ old_value[net], net)

    # registers, macros and clock gates whose inputs changed, and new ones
    changed = []
    new_registers = [name for base, name in sorted(new.registers.items()) if base not in old.registers]

    # An input that a new register reaches through gates has changed too,
    # because random values may never select that term, such as a read at
    # the new register's own address.
    reached = set()
    stack = [net for name in new_registers for pin, net in new.cells[name][1].items()
             if net is not None and is_output(outputs, new.cells[name][0], pin)]
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        for cell, _ in new.loads.get(net, []):
            kind, pins = new.cells[cell]
            if not new.is_leaf(kind):
                stack.extend(n for p, n in pins.items() if n is not None and is_output(outputs, kind, p))

    by_reach = []
    for base, name in sorted(new.registers.items()):
        kind, pins = new.cells[name]
        if base not in old.registers:
            continue
        old_name = old.registers[base]
        old_pins = old.cells[old_name][1]
        for pin, net in new.input_pins(kind, pins):
            # The spare flip-flops of the RTL reach the new netlist with SI
            # tied, and the layout has stitched them into the chains since.
            if pin in STITCHED_PINS:
                continue
            old_net = old_pins.get(pin)
            if old_net is None or old_value.get(old_net) != new_value.get(net):
                changed.append((old_name, pin, net))
            elif net in reached:
                changed.append((old_name, pin, net))
                by_reach.append(f"{old_name}/{pin}")
    for port in sorted(new.output_ports):
        if inserted is not None and inserted.match(port):
            continue
        if old_value.get(port) != new_value.get(port):
            changed.append(("", port, port))
        elif port in reached:
            changed.append(("", port, port))
            by_reach.append(f"/{port}")
    if by_reach:
        print(f"netlist_diff: {len(by_reach)} inputs equal in simulation but reached by a new register: " +
              ", ".join(by_reach[:8]) + (" ..." if len(by_reach) > 8 else ""))
    removed = sorted(name for base, name in old.registers.items() if base not in new.registers)

    # cells to add: each changed cone down to nets that the old netlist has
    refused = set()
    for attempt in range(20):
        added = {}
        new_nets = {}
        kept = {}
        candidates = {}
        inverters = {}

        def take(net):
            if net in new_nets or net in kept:
                return
            text = new_names.get(net)
            if text in old_by_name:
                kept[net] = old_by_name[text]
                return
            if net not in refused and new_value.get(net) in old_by_value:
                kept[net] = old_by_value[new_value[net]]
                candidates[net] = kept[net]
                return
            # an old net of the complement value, behind an added inverter
            if net not in refused and new_value.get(net) in old_by_complement:
                inverters[net] = old_by_complement[new_value[net]]
                candidates[net] = inverters[net]
                new_nets[net] = None
                return
            if net not in new.driver:
                sys.exit(f"netlist_diff: net {net} of the change has no driver")
            name, pin = new.driver[net]
            kind, pins = new.cells[name]
            new_nets[net] = name
            if new.is_leaf(kind) and register_name(name) in old.registers:
                sys.exit(f"netlist_diff: {name} is kept, but its output {pin} is not in the old netlist")
            if name not in added:
                added[name] = kind
                work.extend(n for _, n in new.input_pins(kind, pins))

        work = [net for _, _, net in changed]
        for name in new_registers:
            added[name] = new.cells[name][0]
            work.extend(n for _, n in new.input_pins(*new.cells[name]))
        while work:
            take(work.pop())
        for name in added:
            kind, pins = new.cells[name]
            for pin, net in pins.items():
                if net is not None and is_output(outputs, kind, pin):
                    new_nets.setdefault(net, name)

        pairs = sorted(candidates.items())
        failing = prove_pairs(old, new, pairs, os.path.join(os.path.dirname(os.path.abspath(change_path)), "proof"),
                              set(inverters))
        print(f"netlist_diff: round {attempt + 1}: {len(pairs)} nets matched by values, {len(failing)} of them unequal")
        if not failing:
            break
        refused.update(net for net, _ in failing)
    else:
        sys.exit("netlist_diff: the matched nets did not settle in 20 rounds")

    # old cells that only served the changed inputs
    live = set()
    stack = []
    changed_inputs = {(name, pin) for name, pin, _ in changed}
    for name, (kind, pins) in old.cells.items():
        if old.is_leaf(kind):
            stack.extend(n for p, n in old.input_pins(kind, pins) if (name, p) not in changed_inputs)
    stack.extend(p for p in old.output_ports if ("", p) not in changed_inputs)
    stack.extend(kept.values())
    stack.extend(inverters.values())
    while stack:
        net = stack.pop()
        if net in live or net not in old.driver:
            continue
        live.add(net)
        name, _ = old.driver[net]
        kind, pins = old.cells[name]
        if not old.is_leaf(kind):
            stack.extend(n for _, n in old.input_pins(kind, pins))
    unused = sorted(name for name, (kind, pins) in old.cells.items()
                    if not old.is_leaf(kind) and pins
                    and all(n not in live for p, n in pins.items() if n is not None and is_output(outputs, kind, p)))

    # =========================================================================
    # Change file
    # =========================================================================
    number = {}
    for index, name in enumerate(sorted(added)):
        number[name] = name if new.is_leaf(added[name]) else f"{prefix}_cell_{index}"
    net_name = {net: f"{prefix}_net_{index}" for index, net in enumerate(sorted(new_nets))}

    def reference(net):
        return net_name[net] if net in net_name else "kept:" + kept[net]

    inverter_kind = min((k for k, f in library[1].items() if list(f.values()) == ["!A"] and k.startswith("INVx1")),
                        default=None)
    if inverters and inverter_kind is None:
        sys.exit("netlist_diff: no inverter in the Liberty files")

    # The clock pin of a new register reads the leaf of the clock tree that
    # clocks the old register whose name shares the longest start with its
    # own, among those on a clock of the same value. The tree's nets all
    # carry that value, and its root would take the register at the top.
    clock_leaf = {}
    clocks = defaultdict(list)
    for register in old.registers.values():
        clock_net = old.cells[register][1].get("CLK")
        if clock_net is not None and clock_net in old_value:
            clocks[old_value[clock_net]].append((register, clock_net))
    for name in sorted(added):
        clock_net = new.cells[name][1].get("CLK")
        if not new.is_leaf(added[name]) or clock_net is None:
            continue
        siblings = clocks.get(new_value.get(clock_net), [])
        if not siblings:
            sys.exit(f"netlist_diff: no old register has the clock of {name}")
        sibling, leaf = max(sorted(siblings), key=lambda item: len(os_common(item[0], name)))
        clock_leaf[name] = (leaf, sibling)

    lines = []
    for name in sorted(added):
        lines.append(f"cell\t{number[name]}\t{added[name]}")
    for index, net in enumerate(sorted(inverters)):
        lines.append(f"cell\t{prefix}_inverter_{index}\t{inverter_kind}")
        lines.append(f"pin\t{prefix}_inverter_{index}\tA\tkept:{inverters[net]}")
        lines.append(f"pin\t{prefix}_inverter_{index}\tY\t{net_name[net]}")
    for name in sorted(added):
        kind, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            if net not in net_name and net not in kept:
                take(net)
            if net not in net_name and net not in kept:
                sys.exit(f"netlist_diff: pin {name}/{pin} reads net {net}, which is in neither netlist")
            if pin == "CLK" and name in clock_leaf:
                lines.append(f"pin\t{number[name]}\t{pin}\tkept:{clock_leaf[name][0]}")
            else:
                lines.append(f"pin\t{number[name]}\t{pin}\t{reference(net)}")
    for name, pin, net in changed:
        lines.append(f"endpoint\t{name}\t{pin}\t{reference(net)}")
    for net in sorted(net_name):
        lines.append(f"net\t{net_name[net]}\tnew")
    read_clock = {}
    for name, (leaf, sibling) in clock_leaf.items():
        read_clock[leaf] = sibling
    data_nets = set(kept[n] for name in added for pin, n in new.cells[name][1].items()
                    if n in kept and not (pin == "CLK" and name in clock_leaf))
    data_nets.update(kept[net] for _, _, net in changed if net in kept)
    data_nets.update(inverters.values())
    for leaf, sibling in sorted(read_clock.items()):
        lines.append(f"net\tkept:{leaf}\tclock\t{sibling}\tCLK")
    for net in sorted(data_nets - set(read_clock)):
        if net in old.inputs:
            lines.append(f"net\tkept:{net}\tport\t{net}")
        else:
            driver, pin = old.driver[net]
            lines.append(f"net\tkept:{net}\told\t{driver}\t{pin}")
    for name in unused:
        lines.append(f"unused\t{name}\t{old.cells[name][0]}")
    for name in removed:
        lines.append(f"removed\t{name}\t{old.cells[name][0]}")
    with open(change_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"netlist_diff: {len(old.cells)} cells before, {len(new.cells)} after, {PATTERNS} patterns")
    print(f"netlist_diff: {len(changed)} register or port inputs changed: " +
          ", ".join(f"{n}/{p}" for n, p, _ in changed[:8]) + (" ..." if len(changed) > 8 else ""))
    print(f"netlist_diff: {len(new_registers)} new registers: " + ", ".join(new_registers[:8]))
    print(f"netlist_diff: {len(added) + len(inverters)} cells to add ({len(inverters)} of them inverters of old nets), "
          f"{len(new_nets)} new nets, {len(set(kept.values()) | set(inverters.values()))} old nets read")
    print(f"netlist_diff: {len(unused)} old cells no longer used, {len(removed)} registers removed")


if __name__ == "__main__":
    main()
