#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_patch.py : netlist difference as logic for the spare cells
# -----------------------------------------------------------------------------
"""Turns the change file of netlist_diff.py into logic for spare cells.

  spare_patch.py logic CHANGE.tsv PATCH.v LIBERTY...
      writes the change's gates as a module of plain expressions, with the
      kept nets and the outputs of the new registers as inputs, and the new
      registers' D nets and the changed endpoints as outputs, for synthesis
      onto the spare cell types alone

  spare_patch.py spares CHANGE.tsv MAPPED.v SPARES.tsv TYPE...
      reads that synthesis and writes the spare change file, whose gates
      are of the spare types given, for flow/eco_spares.tcl

SPARES.tsv lists, one line each:
  gate     NAME TYPE        a gate of the change, to be carried by a spare of TYPE
  register NAME TYPE        a new register, to be carried by a spare flip-flop
  pin      NAME PIN NET     a pin of a gate or register and its net
  endpoint NAME PIN NET     as in CHANGE.tsv
  net      NET ...          as in CHANGE.tsv, with the mapped gates' nets new
The script exits 1 on a line that it cannot read, a cell type outside the
list, or a change that keeps no gate or register.
"""

import re
import sys

from netlist_diff import read_liberty


# =============================================================================
# Change file
# =============================================================================

def read_change(path):
    change = {"cell": [], "pin": [], "endpoint": [], "net": [], "other": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("cell", "pin", "endpoint", "net"):
                change[fields[0]].append(fields[1:])
            elif fields[0] in ("unused", "removed"):
                change["other"].append(fields)
            else:
                sys.exit(f"spare_patch: {path}:{number}: unread line: {line.strip()}")
    return change


def port_name(net):
    return "n_" + re.sub(r"\W", "_", net)


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if "^" in text:
        sys.exit(f"spare_patch: function {function} uses an operator that is not read")
    return text


# =============================================================================
# Sums of products of a cone
# =============================================================================

LIMIT = 4096


def parse(function):
    """Expression tree of a Liberty function: ('or'|'and', [..]), ('not', x) or a pin name."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+()]|\S", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def sum_():
        terms = [product()]
        while peek() == "+":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def product():
        factors = [factor()]
        while peek() == "*":
            take()
            factors.append(factor())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            inner = sum_()
            if take() != ")":
                raise ValueError(function)
            return inner
        if re.match(r"[A-Za-z_]\w*$", token):
            return token
        raise ValueError(function)

    tree = sum_()
    if position != len(tokens):
        raise ValueError(function)
    return tree


def simplify(terms):
    terms = {t for t in terms if not any((net, not value) in t for net, value in t)}
    kept = set()
    for term in sorted(terms, key=len):
        if not any(other <= term for other in kept):
            kept.add(term)
    if len(kept) > LIMIT:
        raise OverflowError
    return kept


def conjoin(first, second):
    return simplify({a | b for a in first for b in second})


def sop(net, value, gate_of, pins, functions, memo):
    """Terms (frozensets of (net, value)) whose sum is the net at the value."""
    key = (net, value)
    if key in memo:
        return memo[key]
    if net not in gate_of:
        memo[key] = {frozenset([(net, value)])}
        return memo[key]
    name, kind, pin = gate_of[net]

    def walk(tree, positive):
        if isinstance(tree, str):
            return sop(pins[name][tree], positive, gate_of, pins, functions, memo)
        if tree[0] == "not":
            return walk(tree[1], not positive)
        parts = [walk(child, positive) for child in tree[1]]
        if (tree[0] == "or") == positive:
            return simplify(set().union(*parts))
        result = {frozenset()}
        for part in parts:
            result = conjoin(result, part)
        return result

    memo[key] = walk(parse(functions[kind][pin]), value)
    return memo[key]


# =============================================================================
# logic: the change as expressions
# =============================================================================

def write_logic(change_path, patch_path, liberty_paths):
    outputs, functions, sequential = read_liberty(liberty_paths)
    change = read_change(change_path)
    kinds = {name: kind for name, kind in change["cell"]}
    pins = {}
    for name, pin, net in change["pin"]:
        pins.setdefault(name, {})[pin] = net

    # gates by output net, and the outputs of the new registers
    gate_of = {}
    register_outputs = {}
    for name, kind in kinds.items():
        for pin, net in pins[name].items():
            if pin in outputs[kind]:
                if kind in sequential:
                    register_outputs[net] = pin
                else:
                    gate_of[net] = (name, kind, pin)

    inputs, results, assigns, wires = set(register_outputs), set(), [], set()

    def emit(net, suffix, constant):
        """Expression net of a cone, with the new registers' outputs constant where asked."""
        if net in register_outputs:
            if constant:
                return "1'b1" if register_outputs[net] == "QN" else "1'b0"
            return port_name(net)
        if net not in gate_of:
            inputs.add(net)
            return port_name(net)
        name, kind, pin = gate_of[net]
        target = port_name(net) + suffix
        if target not in wires:
            wires.add(target)
            text = re.sub(r"[A-Za-z_]\w*", lambda m: emit(pins[name][m.group(0)], suffix, constant),
                          expression(functions[kind][pin]))
            assigns.append(f"  assign {target} = {text};")
        return target

    # new registers: their next state as the new netlist has it
    for name, kind in kinds.items():
        if kind in sequential:
            for pin, net in pins[name].items():
                if pin == "D":
                    results.add(port_name(net) + "_next")
                    assigns.append(f"  assign {port_name(net)}_next = {emit(net, '', False)};")

    # A changed endpoint keeps its old net where the new function only adds
    # terms that a new register enables. The sum of products of the new cone
    # then splits into terms that read no new register, which with the new
    # registers in reset (Q low) are the old net's function, and terms that
    # read a register's Q, which are the whole difference. Where a term reads
    # a register's QN, or the cone is too large to expand, the endpoint takes
    # the whole new cone.
    for index, (name, pin, net) in enumerate(change["endpoint"]):
        result = port_name(net) + "_result"
        results.add(result)
        try:
            terms = sop(net, True, gate_of, pins, functions, {})
        except OverflowError:
            terms = None
        if terms is not None and all((n, True) not in t for t in terms for n in register_outputs):
            added = sorted(" & ".join((port_name(n) if v else "~" + port_name(n)) for n, v in sorted(t))
                           for t in terms if any(n in register_outputs for n, _ in t))
            for term in terms:
                inputs.update(n for n, _ in term if n not in register_outputs)
            inputs.add(f"old_{index}")
            assigns.append(f"  assign {result} = {port_name(f'old_{index}')} | " +
                           " | ".join(f"({a})" for a in added) + ";")
            print(f"spare_patch: {name or '(port)'}/{pin} keeps its old net and adds {len(added)} terms")
        else:
            assigns.append(f"  assign {result} = {emit(net, '', False)};")
            print(f"spare_patch: {name or '(port)'}/{pin} takes the whole new cone")

    if not results:
        sys.exit("spare_patch: the change holds no register and no endpoint")
    ports = sorted({port_name(n) for n in inputs} | results)
    if len(set(ports)) != len(ports):
        sys.exit("spare_patch: two nets of the change give one port name")
    with open(patch_path, "w") as handle:
        handle.write("// generated by scripts/spare_patch.py from the change file of scripts/netlist_diff.py\n")
        handle.write(f"module rmc_change ({', '.join(ports)});\n")
        for net in sorted(inputs):
            handle.write(f"  input {port_name(net)};\n")
        for net in sorted(results):
            handle.write(f"  output {net};\n")
        for net in sorted(wires - results):
            handle.write(f"  wire {net};\n")
        handle.write("\n".join(sorted(assigns)) + "\nendmodule\n")


# =============================================================================
# spares: the synthesized logic as the spare change file
# =============================================================================

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_mapped(path):
    cells, assigns = [], []
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith(("module", "endmodule", "input", "output", "wire")):
            if statement.startswith("endmodule"):
                continue
            if statement and not statement.startswith(("module", "input", "output", "wire")):
                sys.exit(f"spare_patch: {path}: unread statement: {statement}")
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                sys.exit(f"spare_patch: {path}: unread assign: {statement}")
            assigns.append((match.group(1), match.group(2)))
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"spare_patch: {path}: unread statement: {statement}")
        pins = {pin: net.lstrip("\\").strip() for pin, net in CONNECTION.findall(statement)}
        cells.append((match.group(1), match.group(2).lstrip("\\"), pins))
    return cells, assigns


def write_spares(change_path, mapped_path, spares_path, types):
    change = read_change(change_path)
    cells, assigns = read_mapped(mapped_path)
    prefix = re.sub(r"_net_\d+$", "", next((f[0] for f in change["net"] if f[1] == "new"), "change_net_0"))

    # ports of the logic module and the nets of the layout they stand for
    by_port = {}
    for fields in change["net"]:
        by_port[port_name(fields[0])] = fields[0]
    for name, pin, net in change["pin"]:
        by_port[port_name(net)] = net
        by_port[port_name(net) + "_next"] = net
    olds = []
    for index, (name, pin, net) in enumerate(change["endpoint"]):
        by_port[port_name(net) + "_result"] = net
        by_port[port_name(f"old_{index}")] = f"{prefix}_old_{index}"
        olds.append((f"{prefix}_old_{index}", name, pin))

    # an output joined straight to another port by an assign
    alias = {}
    for left, right in assigns:
        if right in ("1'b0", "1'b1", "1'h0", "1'h1"):
            sys.exit(f"spare_patch: {mapped_path}: {left} is tied to a constant, which no spare carries")
        alias[left] = right
    local = {}

    def net_of(name):
        if name in by_port:
            return by_port[name]
        if name not in local:
            local[name] = f"{prefix}_spare_net_{len(local)}"
        return local[name]

    gates = []
    for kind, name, pins in cells:
        if kind not in types:
            sys.exit(f"spare_patch: {mapped_path}: {name} is a {kind}, which is no spare type")
        gates.append((f"{prefix}_gate_{len(gates)}", kind, {pin: net_of(net) for pin, net in pins.items()}))
    joined = {net_of(left): net_of(right) for left, right in alias.items()}
    sequential = [(name, kind) for name, kind in change["cell"] if not name.startswith(prefix + "_")]
    registers = {name for name, _ in sequential}

    used = set()
    with open(spares_path, "w") as handle:
        for gate, kind, _ in gates:
            handle.write(f"gate\t{gate}\t{kind}\n")
        for name, kind in sequential:
            handle.write(f"register\t{name}\t{kind}\n")
        for gate, _, pins in gates:
            for pin, net in sorted(pins.items()):
                handle.write(f"pin\t{gate}\t{pin}\t{net}\n")
                used.add(net)
        for name, pin, net in change["pin"]:
            if name in registers:
                handle.write(f"pin\t{name}\t{pin}\t{joined.get(net, net)}\n")
                used.add(joined.get(net, net))
        for name, pin, net in change["endpoint"]:
            handle.write(f"endpoint\t{name}\t{pin}\t{joined.get(net, net)}\n")
            used.add(joined.get(net, net))
        for fields in change["net"]:
            if fields[0] in used:
                handle.write("net\t" + "\t".join(fields) + "\n")
        for net, name, pin in olds:
            if net in used:
                handle.write(f"net\t{net}\tendpoint\t{name}\t{pin}\n")
        for net in sorted(local.values()):
            handle.write(f"net\t{net}\tnew\n")
    print(f"spare_patch: {len(gates)} gates and {len(sequential)} registers for the spares, "
          + ", ".join(f"{sum(1 for g in gates if g[1] == t)} {t}" for t in types))


def main():
    if len(sys.argv) >= 5 and sys.argv[1] == "logic":
        write_logic(sys.argv[2], sys.argv[3], sys.argv[4:])
    elif len(sys.argv) >= 6 and sys.argv[1] == "spares":
        write_spares(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
