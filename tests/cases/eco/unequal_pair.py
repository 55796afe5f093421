#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# unequal_pair.py : the proof of matched nets must refuse an unequal pair
# -----------------------------------------------------------------------------
"""Run as: unequal_pair.py OLD.v NEW.v FOLDER CHANGED SAME LIBERTY...

Pairs the new netlist's D input of register CHANGED, which the change
alters, with the old netlist's, and the D input of register SAME, which it
leaves alone, with its old twin. The proof must refuse the first pair and
accept the second. Exits 1 otherwise. For release 1.1 the pair was
u_pipe_arb.op_err_seen and u_pipe_arb.recirculate_err.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
import netlist_diff

old_path, new_path, folder, changed_register, same_register = sys.argv[1:6]
library = netlist_diff.read_liberty(sys.argv[6:])
old = netlist_diff.Netlist(old_path, library)
new = netlist_diff.Netlist(new_path, library)


def d_net(netlist, register):
    return netlist.cells[netlist.registers[register]][1]["D"]


changed = (d_net(new, changed_register), d_net(old, changed_register))
same = (d_net(new, same_register), d_net(old, same_register))
failing = netlist_diff.prove_pairs(old, new, [changed, same], folder)
if failing == [changed]:
    print("unequal_pair PASS: the changed input is refused and the unchanged one proved")
    sys.exit(0)
print(f"unequal_pair FAIL: the proof refused {failing}")
sys.exit(1)
