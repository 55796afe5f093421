#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# bad_cells.py : layouts on which the cell checks must fail
# -----------------------------------------------------------------------------
"""Usage: bad_cells.py DEF OUT_DIR LEF...

Writes three copies of the layout into OUT_DIR:
  hold_area.def     hold buffers copied to 12 % of standard-cell area or more
  hold_renamed.def  hold buffers renamed, so that the hold rule finds none
  slvt.def          every second non-SLVT standard cell swapped to SLVT"""

import math
import os
import re
import sys

HOLD = re.compile(r"^hold\d+$")
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
HOLD_AREA_TARGET = 0.12


def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            if size and kind:
                masters[name] = (float(size.group(1)) * float(size.group(2)), kind.group(1).split())
    return masters


def standard(master, masters):
    if master not in masters or PHYSICAL.match(master):
        return False
    kind = masters[master][1]
    return kind[0] == "CORE" and (len(kind) == 1 or kind[1] in ("TIEHIGH", "TIELOW"))


def components(text):
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise SystemExit("bad_cells: no COMPONENTS section")
    return match


def hold_area(text, masters):
    section = components(text)
    lines = section.group(2).split("\n")
    total = 0.0
    hold_lines = []
    for line in lines:
        fields = line.split()
        if len(fields) < 3 or fields[0] != "-" or not standard(fields[2], masters):
            continue
        total += masters[fields[2]][0]
        if HOLD.match(fields[1]) and "+ SOURCE TIMING" in line:
            hold_lines.append(line)
    if not hold_lines:
        raise SystemExit("bad_cells: no hold buffers in the layout")
    hold = sum(masters[line.split()[2]][0] for line in hold_lines)
    # copies of every hold buffer that lift its share to the target
    copies = math.ceil((HOLD_AREA_TARGET * total - hold) / (hold * (1 - HOLD_AREA_TARGET)))
    added = []
    for copy in range(1, copies + 1):
        for line in hold_lines:
            name = line.split()[1]
            added.append(line.replace("- %s " % name, "- %s%03d " % (name, copy), 1))
    count = int(section.group(1)) + len(added)
    body = section.group(2) + "\n".join(added) + "\n"
    return text[:section.start()] + "COMPONENTS %d ;\n%s" % (count, body) + text[section.end(2):], copies


def hold_renamed(text):
    renamed = re.sub(r"(^\s*- )hold(\d+)( )", r"\1hbuf\2\3", text, flags=re.M)
    return re.sub(r"(\( )hold(\d+)( )", r"\1hbuf\2\3", renamed)


def slvt(text, masters):
    section = components(text)
    lines = section.group(2).split("\n")
    flip = False
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) < 3 or fields[0] != "-" or not standard(fields[2], masters):
            continue
        twin = re.sub(r"_(R|L)$", "_SL", fields[2])
        if twin != fields[2] and twin in masters:
            flip = not flip
            if flip:
                lines[index] = line.replace(" %s " % fields[2], " %s " % twin, 1)
    return text[:section.start(2)] + "\n".join(lines) + text[section.end(2):]


def main(arguments):
    if len(arguments) < 3:
        print(__doc__.strip())
        return 2
    source, folder, lefs = arguments[0], arguments[1], arguments[2:]
    masters = read_lefs(lefs)
    with open(source) as handle:
        text = handle.read()
    os.makedirs(folder, exist_ok=True)

    more_hold, copies = hold_area(text, masters)
    layouts = {"hold_area.def": more_hold, "hold_renamed.def": hold_renamed(text), "slvt.def": slvt(text, masters)}
    for name, layout in layouts.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(layout)
    print("bad_cells: hold buffers copied %d times, renamed, and SLVT swapped, in %s" % (copies, folder))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
