#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# draw_units.py : unit map of the finished layout
# -----------------------------------------------------------------------------
"""Usage: draw_units.py DEF CELLS_PPM OVERLAY_MVG LEF...

Writes the placed cells, coloured by unit, as a raster to CELLS_PPM, and the
macros, pins, clock roots and legend as ImageMagick drawing commands to
OVERLAY_MVG. Prints the share of cells taken by each unit. Exits 1 when a
unit, a macro, a pin group or a clock root is not found in the DEF.

UNITS_MARK (a pattern of cell names) adds a marker on each cell it matches,
named in the legend by UNITS_MARK_LABEL."""

import collections
import math
import os
import re
import subprocess
import sys

SCALE          = 3.2
MARGIN         = 48
LEGEND_ROW     = 24
LEGEND_COLUMNS = 2
FONT           = "DejaVu-Sans"
COVER_GAIN     = 2.0
TEXT_WIDTH     = 0.58
LABEL_GAP      = 28

# markers, half sizes in pixels
MARK_COLOUR    = "#d000d0"
MARK_SIZE      = 5
ROOT_RADIUS    = 7

# clock root labels: searched in steps around the root, up to a reach
LABEL_STEP     = 3
LABEL_REACH    = 150
LABEL_CLEAR    = 3
LEADER_SHORT   = 8
LEADER_COST    = 15

# units by instance-name prefix: first match wins
UNITS = [
    ("request input",                   r"^u_req_in\.",                                      "#4e79a7"),
    ("pipeline arbiter",                r"^u_pipe_arb\.",                                    "#9c755f"),
    ("lookup",                          r"^u_lookup\.",                                      "#f28e2b"),
    ("miss file",                       r"^u_miss_file\.",                                   "#e15759"),
    ("atomic",                          r"^u_data_path\.u_atomic\.",                         "#59a14f"),
    ("data path",                       r"^u_data_path\.",                                   "#76b7b2"),
    ("response output",                 r"^u_rsp_out\.",                                     "#edc948"),
    ("host link",                       r"^u_host_link\.",                                   "#b07aa1"),
    ("cfg registers",                   r"^u_cfg_regs\.",                                    "#ff9da7"),
    ("clock root, reset synchronizers", r"^(u_clock_root\.|u_reset_|clone_\d+_u_clock_root_)", "#222222"),
]
UNIT_PATTERNS = [(name, re.compile(pattern)) for name, pattern, _ in UNITS]
COLOURS = {name: colour for name, _, colour in UNITS}

# buffers added by the layout steps keep one neutral colour
LAYOUT_BUFFER = re.compile(r"^(clkbuf_|clkload|hold\d|rebuffer\d|load_slew\d|input\d|output\d|"
                           r"split\d|wire\d|clkgate_enable\d|.*_port_buffer$)")
NEUTRAL       = "#9a9a9a"
NEUTRAL_LABEL = "clock tree, hold, repair and port buffers"

FILL            = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SEQUENTIAL_PINS = {"CLK", "clk"}
SCAN_PINS       = {"SI", "SE"}

# the atomic unit has no register, so no instance keeps its name after
# flattening: it is found as the logic fed by read_word that feeds the
# s6_data registers of more than one 64-bit word
ATOMIC_SOURCE = re.compile(r"^u_data_path\.read_word\\?\[")
MERGE_TARGET  = re.compile(r"^u_data_path\.s6_data\\?\[(\d+)\\?\]")
WORD_BITS     = 64

MACROS = [
    (r"^u_lookup\.u_tag_bank(\d)\.u_macro$",          "tag bank {0}",      "lookup",    False),
    (r"^u_data_path\.u_data_bank(\d)_(\d)\.u_macro$", "data bank {0}.{1}", "data path", True),
]
MACRO_COUNT = 10

# pin groups by port name: first match wins
PIN_GROUPS = [
    ("clocks",        r"^(clk_core|clk_host)$",          "#000000",                "clk_core, clk_host"),
    ("requests in",   r"^req_",                          COLOURS["request input"], "requests in (req_*)"),
    ("responses out", r"^rsp_",                          "#c9a227",                "responses out (rsp_*)"),
    ("host link",     r"^(host_|rst_host_n$)",           COLOURS["host link"],     "host link (host_*)"),
    ("scan",          r"^(scan_|clk_scan$)",             "#555555",                "scan"),
    ("control",       r"^(cfg_|rst_core_n$|rst_cfg_n$)", "#e0607e",                "cfg AXI4-Lite, resets"),
]

# the host mux has copies made by repair
CLOCK_ROOTS = [
    ("clk_core root",   r"^u_clock_root\.u_core_mux\.u_cell$"),
    ("clk_host root",   r"^(u_clock_root\.u_host_mux\.u_cell|clone_\d+_u_clock_root_u_host_mux_u_cell)$"),
    ("clk_cfg divider", r"^u_clock_root\.u_divider$"),
    ("clk_cfg root",    r"^u_clock_root\.u_cfg_mux\.u_cell$"),
]


def fail(message):
    print("draw_units: FAIL %s" % message, file=sys.stderr)
    sys.exit(1)


def rgb(colour):
    return tuple(int(colour[i:i + 2], 16) for i in (1, 3, 5))


def tint(colour, amount):
    return "#%02x%02x%02x" % tuple(round(c + (255 - c) * amount) for c in rgb(colour))


# =============================================================================
# LEF and DEF
# =============================================================================

def read_lefs(paths):
    sizes = {}
    outputs = {}
    clocked = set()
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, pin = words[1], None
                    outputs[master] = set()
                elif master and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[0] == "PIN":
                    pin = words[1]
                    if pin in SEQUENTIAL_PINS:
                        clocked.add(master)
                elif pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes, outputs, clocked


def next_line(handle):
    line = next(handle, None)
    if line is None:
        fail("the DEF ends inside a statement")
    return line


def statements(handle, first):
    text = first
    while ";" not in text:
        text += " " + next_line(handle)
    return text


def read_def(path):
    units = 1000.0
    die = None
    components = {}
    pins = {}
    nets = []
    section = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped:
                continue
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", stripped)]
                die = [n / units for n in numbers[:4]]
            elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s", stripped):
                section = stripped.split()[0]
            elif stripped.startswith("END "):
                section = None
            elif section == "COMPONENTS" and stripped.startswith("- "):
                text = statements(handle, stripped)
                place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
                name, master = text.split()[1:3]
                if place:
                    components[name] = (master, int(place.group(1)) / units,
                                        int(place.group(2)) / units, place.group(3))
            elif section == "PINS" and stripped.startswith("- "):
                text = statements(handle, stripped)
                place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if place and not re.search(r"\+\s*USE\s+(POWER|GROUND)", text):
                    pins[text.split()[1]] = (int(place.group(1)) / units, int(place.group(2)) / units)
            elif section == "NETS" and stripped.startswith("- "):
                # connections end at the first option, the routes follow
                words = stripped.split()[2:]
                while not any(word.startswith("+") or word == ";" for word in words):
                    words += next_line(handle).split()
                end = min(i for i, word in enumerate(words) if word.startswith("+") or word == ";")
                nets.append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[:end])))
    if die is None:
        fail("no DIEAREA in %s" % path)
    return die, components, pins, nets


# =============================================================================
# Units
# =============================================================================

def unit_of(name):
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return unit
    return None


def build_graph(components, nets, outputs):
    drivers = collections.defaultdict(set)
    loads = collections.defaultdict(set)
    for connections in nets:
        sources = [inst for inst, pin in connections
                   if inst != "PIN" and inst in components and pin in outputs.get(components[inst][0], ())]
        targets = [(inst, pin) for inst, pin in connections
                   if inst != "PIN" and inst in components and pin not in outputs.get(components[inst][0], ())]
        for source in sources:
            for inst, pin in targets:
                if pin in SCAN_PINS:
                    continue
                loads[source].add(inst)
                drivers[inst].add(source)
    return drivers, loads


def combinational(name, components, clocked):
    return components[name][0] not in clocked


def cone(starts, step, components, clocked):
    seen = set()
    stack = list(starts)
    while stack:
        inst = stack.pop()
        for nxt in step(inst):
            if nxt not in seen and combinational(nxt, components, clocked):
                seen.add(nxt)
                stack.append(nxt)
    return seen


def find_atomic(components, drivers, loads, clocked):
    sources = [name for name in components if ATOMIC_SOURCE.match(name)]
    words = collections.defaultdict(list)
    for name in components:
        match = MERGE_TARGET.match(name)
        if match:
            words[int(match.group(1)) // WORD_BITS].append(name)
    if not sources or len(words) < 2:
        fail("read_word or s6_data registers not found, so the atomic unit cannot be traced")
    forward = cone(sources, lambda inst: loads[inst], components, clocked)
    reach = collections.Counter()
    for targets in words.values():
        for inst in cone(targets, lambda inst: drivers[inst], components, clocked):
            reach[inst] += 1
    return {inst for inst in forward if reach[inst] >= 2 and unit_of(inst) is None}


def attribute(cells, drivers, loads, atomic):
    unit = {}
    for name in cells:
        unit[name] = unit_of(name)
    for name in atomic:
        unit[name] = "atomic"
    open_cells = {name for name in cells if unit[name] is None}

    # each cell takes the unit most of its loads belong to, decided from the
    # registers backwards, so a chain of logic takes the unit it drives
    pending = {name: sum(1 for load in loads[name] if load in open_cells) for name in open_cells}
    queue = collections.deque(sorted(name for name, count in pending.items() if count == 0))
    order = [unit for unit, _, _ in UNITS]

    def vote(name, neighbours):
        tally = collections.Counter(unit[n] for n in neighbours if n in unit and unit[n] is not None)
        if not tally:
            return None
        best = max(tally.values())
        return min((u for u, count in tally.items() if count == best), key=order.index)

    decided = set()
    while True:
        while queue:
            name = queue.popleft()
            unit[name] = vote(name, loads[name])
            decided.add(name)
            for driver in drivers[name]:
                if driver in pending and driver not in decided:
                    pending[driver] -= 1
                    if pending[driver] == 0:
                        queue.append(driver)
        rest = sorted(open_cells - decided)
        if not rest:
            break
        # a loop through logic: decide its first cell on the loads known so far
        queue.append(rest[0])
        pending[rest[0]] = 0

    # logic that drives only ports or undecided cells takes the unit of its drivers
    for _ in range(8):
        changed = False
        for name in sorted(open_cells):
            if unit[name] is None:
                unit[name] = vote(name, drivers[name])
                changed = changed or unit[name] is not None
        if not changed:
            break
    return unit


# =============================================================================
# Drawing
# =============================================================================

class Canvas:

    def __init__(self, die, legend_entries):
        self.die = die
        self.width = int(round((die[2] - die[0]) * SCALE)) + 2 * MARGIN
        self.layout_height = int(round((die[3] - die[1]) * SCALE))
        rows = (legend_entries + LEGEND_COLUMNS - 1) // LEGEND_COLUMNS
        self.height = self.layout_height + 2 * MARGIN + rows * LEGEND_ROW + 16
        size = self.width * self.height
        self.red = [0.0] * size
        self.green = [0.0] * size
        self.blue = [0.0] * size
        self.cover = [0.0] * size

    def x(self, value):
        return MARGIN + (value - self.die[0]) * SCALE

    def y(self, value):
        return MARGIN + (self.die[3] - value) * SCALE

    def add(self, box, colour):
        red, green, blue = rgb(colour)
        left, right = self.x(box[0]), self.x(box[2])
        top, bottom = self.y(box[3]), self.y(box[1])
        for row in range(int(top), int(bottom) + 1):
            height = min(bottom, row + 1) - max(top, row)
            if height <= 0:
                continue
            for column in range(int(left), int(right) + 1):
                area = height * (min(right, column + 1) - max(left, column))
                if area <= 0:
                    continue
                index = row * self.width + column
                self.red[index] += red * area
                self.green[index] += green * area
                self.blue[index] += blue * area
                self.cover[index] += area

    def write(self, path, background):
        data = bytearray(3 * self.width * self.height)
        back = rgb(background)
        outline = (self.x(self.die[0]), self.y(self.die[3]), self.x(self.die[2]), self.y(self.die[1]))
        for index, cover in enumerate(self.cover):
            row, column = divmod(index, self.width)
            inside = outline[0] <= column < outline[2] and outline[1] <= row < outline[3]
            base = back if inside else (255, 255, 255)
            if cover > 0:
                alpha = min(1.0, COVER_GAIN * cover)
                mean = (self.red[index] / cover, self.green[index] / cover, self.blue[index] / cover)
                pixel = [round(b + (m - b) * alpha) for b, m in zip(base, mean)]
            else:
                pixel = base
            data[3 * index:3 * index + 3] = bytes(pixel)
        with open(path, "wb") as handle:
            handle.write(b"P6\n%d %d\n255\n" % (self.width, self.height))
            handle.write(data)


def quote(text):
    return "'" + text.replace("'", "\\'") + "'"


def label(lines, x, y, text, size=15, anchor="start", rotate=0, colour="#111111", halo=True):
    lines.append("push graphic-context")
    lines.append("translate %.1f,%.1f" % (x, y))
    if rotate:
        lines.append("rotate %d" % rotate)
    lines.append("font-size %d" % size)
    lines.append("text-anchor %s" % anchor)
    if halo:
        lines.append("stroke #ffffff stroke-width 4 fill #ffffff")
        lines.append("text 0,0 %s" % quote(text))
    lines.append("stroke none fill %s" % colour)
    lines.append("text 0,0 %s" % quote(text))
    lines.append("pop graphic-context")


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def nearest_point(box, x, y):
    return min(max(x, box[0]), box[2]), min(max(y, box[1]), box[3])


def level(box, y, size):
    return abs((box[1] + box[3]) / 2 - y) <= size / 3


def text_width(text, size):
    command = ["convert", "-font", FONT, "-pointsize", str(size), "label:" + text, "-format", "%w", "info:"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail("cannot measure the label %s (%s)" % (text, error))
    if result.returncode != 0 or not result.stdout.strip().isdigit():
        fail("cannot measure the label %s: %s" % (text, result.stderr.strip()))
    return int(result.stdout)


def gap(box, point):
    nx, ny = nearest_point(box, *point)
    return math.hypot(nx - point[0], ny - point[1])


def needs_leader(box, point, size):
    return not level(box, point[1], size) or gap(box, point) > ROOT_RADIUS + LABEL_CLEAR + LABEL_STEP


def leader(box, point):
    """Points along the line from a root's circle to the near end of its label."""
    px, py = point
    if box[0] > px or box[2] < px:
        nx, ny = box[0] if box[0] > px else box[2], (box[1] + box[3]) / 2
    else:
        nx, ny = nearest_point(box, px, py)
    length = math.hypot(nx - px, ny - py)
    steps = max(1, int((length - ROOT_RADIUS) / 2))
    return [(px + (nx - px) * (ROOT_RADIUS + (length - ROOT_RADIUS) * i / steps) / length,
             py + (ny - py) * (ROOT_RADIUS + (length - ROOT_RADIUS) * i / steps) / length) for i in range(steps + 1)]


def free_spot(points, text, size, blocked, bounds):
    """Free label spot nearest to a root: baseline start, box and the root cell it names."""
    px, py = points[0]
    width = text_width(text, size)
    above, below = 0.8 * size + LABEL_CLEAR, 0.25 * size + LABEL_CLEAR
    near = [box for box in blocked
            if box[0] < px + LABEL_REACH + width and box[2] > px - LABEL_REACH - width
            and box[1] < py + LABEL_REACH + size and box[3] > py - LABEL_REACH - size]
    crossed = [box for box in near if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in points)]
    best = None
    for top in range(int(py - LABEL_REACH), int(py + LABEL_REACH) + 1, LABEL_STEP):
        for left in range(int(px - LABEL_REACH - width), int(px + LABEL_REACH) + 1, LABEL_STEP):
            box = (left - LABEL_CLEAR, top, left + width + LABEL_CLEAR, top + above + below)
            if box[0] < bounds[0] or box[1] < bounds[1] or box[2] > bounds[2] or box[3] > bounds[3]:
                continue
            distance, point = min((gap(box, point), point) for point in points)
            if distance > LABEL_REACH:
                continue

            # Level with the root and to its right reads best. Any other spot
            # needs a leader line, which is kept long enough to be seen.
            if not level(box, point[1], size):
                if distance < ROOT_RADIUS + LEADER_SHORT:
                    continue
                distance += LEADER_COST
            key = (round(distance / LABEL_STEP), abs((box[1] + box[3]) / 2 - point[1]), left < point[0])
            if best is not None and key >= best[0]:
                continue
            if any(overlaps(box, other) for other in near):
                continue
            if needs_leader(box, point, size) and any(other[0] <= x <= other[2] and other[1] <= y <= other[3]
                                                      for x, y in leader(box, point) for other in crossed):
                continue
            best = (key, (left, top + above), box, point)
    if best is None:
        return None
    return best[1:]


def main(argv):
    if len(argv) < 5:
        print(__doc__)
        return 2
    def_path, cells_path, overlay_path, lef_paths = argv[1], argv[2], argv[3], argv[4:]
    sizes, outputs, clocked = read_lefs(lef_paths)
    die, components, pins, nets = read_def(def_path)

    cells = []
    macros = []
    for name, (master, _, _, _) in components.items():
        if FILL.match(master):
            continue
        if master not in sizes:
            fail("no LEF size for %s (%s)" % (master, name))
        if master.startswith("fakeram"):
            macros.append(name)
        else:
            cells.append(name)
    if len(macros) != MACRO_COUNT:
        fail("%d macros found, %d expected" % (len(macros), MACRO_COUNT))

    drivers, loads = build_graph(components, nets, outputs)
    atomic = find_atomic(components, drivers, loads, clocked)
    unit = attribute(cells, drivers, loads, atomic)

    # shares
    named = collections.Counter(unit_of(name) for name in cells)
    drawn = collections.Counter()
    for name in cells:
        drawn[NEUTRAL_LABEL if LAYOUT_BUFFER.match(name) else unit[name] or "unattributed"] += 1
    total = len(cells)
    print("%-40s %8s %8s %8s %7s" % ("unit", "named", "traced", "drawn", "share"))
    for name, _, _ in UNITS:
        traced = sum(1 for cell in cells if unit[cell] == name)
        print("%-40s %8d %8d %8d %6.1f%%" % (name, named[name], traced - named[name], drawn[name],
                                              100.0 * drawn[name] / total))
        if not traced:
            fail("unit %s matches no cell" % name)
    for name in (NEUTRAL_LABEL, "unattributed"):
        print("%-40s %8s %8s %8d %6.1f%%" % (name, "", "", drawn[name], 100.0 * drawn[name] / total))
    print("%-40s %8s %8s %8d" % ("placed cells, macros and fill aside", "", "", total))

    # cells that UNITS_MARK names, such as the spare cell groups
    mark = os.environ.get("UNITS_MARK")
    marked = []
    if mark:
        marked = [name for name in cells if re.match(mark, name)]
        if not marked:
            fail("no cell matches UNITS_MARK %s" % mark)

    # legend entries
    entries = [(name, COLOURS[name], drawn[name]) for name, _, _ in UNITS]
    entries.append((NEUTRAL_LABEL, NEUTRAL, drawn[NEUTRAL_LABEL]))
    entries.append(("SRAM macro, tinted by its unit", None, None))
    entries.append(("clock root cell", "marker", None))
    if mark:
        entries.append((os.environ.get("UNITS_MARK_LABEL", "marked cell"), "square", None))

    # cells
    canvas = Canvas(die, len(entries))
    for name in cells:
        master, x, y, orient = components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        colour = NEUTRAL if LAYOUT_BUFFER.match(name) else COLOURS.get(unit[name], NEUTRAL)
        canvas.add((x, y, x + width, y + height), colour)
    canvas.write(cells_path, "#f4f4f4")

    lines = ["viewbox 0 0 %d %d" % (canvas.width, canvas.height),
             "image over 0,0 %d,%d %s" % (canvas.width, canvas.height, quote(cells_path)),
             "font %s" % FONT]

    # die outline
    lines.append("fill none stroke #444444 stroke-width 1.5")
    lines.append("rectangle %.1f,%.1f %.1f,%.1f" % (canvas.x(die[0]), canvas.y(die[3]),
                                                    canvas.x(die[2]), canvas.y(die[1])))

    # macro row
    blocked = []
    for name in sorted(macros):
        master, x, y, orient = components[name]
        width, height = sizes[master]
        for pattern, title, owner, vertical in MACROS:
            match = re.match(pattern, name)
            if match:
                break
        else:
            fail("macro %s has no label" % name)
        left, top, right, bottom = canvas.x(x), canvas.y(y + height), canvas.x(x + width), canvas.y(y)
        blocked.append((left, top, right, bottom))
        lines.append("fill %s stroke %s stroke-width 1.5" % (tint(COLOURS[owner], 0.65), "#333333"))
        lines.append("rectangle %.1f,%.1f %.1f,%.1f" % (left, top, right, bottom))
        text = title.format(*match.groups())
        if vertical:
            label(lines, (left + right) / 2 + 5, (top + bottom) / 2, text, size=14, anchor="middle",
                  rotate=-90, halo=False)
        else:
            label(lines, (left + right) / 2, (top + bottom) / 2 + 5, text, size=14, anchor="middle",
                  halo=False)

    # pins by interface
    groups = [(title, re.compile(pattern), colour, text) for title, pattern, colour, text in PIN_GROUPS]
    spans = {}
    for name, (x, y) in pins.items():
        for title, pattern, colour, text in groups:
            if pattern.match(name.replace("\\", "")):
                break
        else:
            fail("pin %s is in no interface group" % name)
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        px, py = canvas.x(x), canvas.y(y)
        length, stroke = (18, 2.5) if title == "clocks" else (12, 1)
        lines.append("stroke %s stroke-width %.1f fill none" % (colour, stroke))
        if side == "west":
            lines.append("line %.1f,%.1f %.1f,%.1f" % (px - length, py, px, py))
        elif side == "east":
            lines.append("line %.1f,%.1f %.1f,%.1f" % (px, py, px + length, py))
        elif side == "south":
            lines.append("line %.1f,%.1f %.1f,%.1f" % (px, py, px, py + length))
        else:
            lines.append("line %.1f,%.1f %.1f,%.1f" % (px, py - length, px, py))
        along = py if side in ("west", "east") else px
        low, high, _, _ = spans.get((title, side), (along, along, colour, text))
        spans[(title, side)] = (min(low, along), max(high, along), colour, text)
    for title, _, _, _ in PIN_GROUPS:
        if not any(key[0] == title for key in spans):
            fail("no pin of group %s" % title)

    # one row of labels a side, in the order of their pins along it
    patterns = {title: re.compile(pattern) for title, pattern, _, _ in PIN_GROUPS}
    for side in ("west", "east", "south", "north"):
        row = sorted(((low + high) / 2, title, text) for (title, where), (low, high, _, text) in spans.items()
                     if where == side)
        if not row:
            fail("no pin on the %s edge" % side)
        texts = []
        for _, title, text in row:
            count = sum(1 for name in pins if patterns[title].match(name.replace("\\", "")))
            texts.append("%s, %d pins" % (text, count) if count > 2 else text)
        # text on the west edge reads upwards, so its positions count down
        sign = -1 if side == "west" else 1
        middles = [sign * position for position, _, _ in row]
        widths = [TEXT_WIDTH * 15 * len(text) for text in texts]
        if len(row) == 1:
            along = middles[0] - widths[0] / 2
        else:
            # centre the gaps between labels on the pins they separate
            starts = []
            for index in range(len(row) - 1):
                offset = sum(widths[:index + 1]) + LABEL_GAP * (index + 0.5)
                starts.append((middles[index] + middles[index + 1]) / 2 - offset)
            along = sum(starts) / len(starts)
        for text, width in zip(texts, widths):
            centre = sign * (along + width / 2)
            if side == "west":
                label(lines, canvas.x(die[0]) - 18, centre, text, anchor="middle", rotate=-90)
            elif side == "east":
                label(lines, canvas.x(die[2]) + 18, centre, text, anchor="middle", rotate=90)
            elif side == "south":
                label(lines, centre, canvas.y(die[1]) + 32, text, anchor="middle")
            else:
                label(lines, centre, canvas.y(die[3]) - 20, text, anchor="middle")
            along += width + LABEL_GAP

    # markers of the marked cells
    def centre(name):
        master, x, y, _ = components[name]
        width, height = sizes[master]
        return canvas.x(x + width / 2), canvas.y(y + height / 2)

    for name in marked:
        px, py = centre(name)
        lines.append("fill none stroke %s stroke-width 2" % MARK_COLOUR)
        lines.append("rectangle %.1f,%.1f %.1f,%.1f" % (px - MARK_SIZE, py - MARK_SIZE, px + MARK_SIZE, py + MARK_SIZE))
        blocked.append((px - MARK_SIZE - 1, py - MARK_SIZE - 1, px + MARK_SIZE + 1, py + MARK_SIZE + 1))

    # clock roots
    roots = []
    for title, pattern in CLOCK_ROOTS:
        found = [name for name in cells if re.match(pattern, name)]
        if not found:
            fail("clock root %s not found" % title)
        points = [centre(name) for name in sorted(found, key=lambda n: (not n.startswith("u_"), n))]
        for px, py in points:
            for stroke, width in (("#ffffff", 4), ("#000000", 2)):
                lines.append("fill none stroke %s stroke-width %d" % (stroke, width))
                lines.append("circle %.1f,%.1f %.1f,%.1f" % (px, py, px + ROOT_RADIUS, py))
            reach = ROOT_RADIUS + 2
            blocked.append((px - reach, py - reach, px + reach, py + reach))
        roots.append((title if len(points) == 1 else "%s (%d cells)" % (title, len(points)), points))

    # Each root label takes the free spot nearest to its root, clear of every
    # marker, macro and earlier label. A label that is not level with its
    # root and next to it gets a leader line.
    outline = (canvas.x(die[0]), canvas.y(die[3]), canvas.x(die[2]), canvas.y(die[1]))
    for text, points in roots:
        spot = free_spot(points, text, 15, blocked, outline)
        if spot is None:
            fail("no free place within %d pixels for the label %s" % (LABEL_REACH, text))
        (x, y), box, root = spot
        if needs_leader(box, root, 15):
            line = leader(box, root)
            for stroke, width in (("#ffffff", 3), ("#000000", 1.2)):
                lines.append("fill none stroke %s stroke-width %.1f" % (stroke, width))
                lines.append("line %.1f,%.1f %.1f,%.1f" % (line[0] + line[-1]))
            blocked.extend((px - 1, py - 1, px + 1, py + 1) for px, py in line)
        label(lines, x, y, text, size=15, colour="#000000")
        blocked.append(box)

    # legend
    top = canvas.y(die[1]) + MARGIN + 8
    column_width = (canvas.width - 2 * MARGIN) / LEGEND_COLUMNS
    rows = (len(entries) + LEGEND_COLUMNS - 1) // LEGEND_COLUMNS
    for index, (name, colour, count) in enumerate(entries):
        column, row = divmod(index, rows)
        x = MARGIN + column * column_width
        y = top + row * LEGEND_ROW
        if colour == "square":
            lines.append("fill none stroke %s stroke-width 2" % MARK_COLOUR)
            lines.append("rectangle %.1f,%.1f %.1f,%.1f" % (x + 4, y + 4, x + 14, y + 14))
        elif colour == "marker":
            lines.append("fill none stroke #000000 stroke-width 2")
            lines.append("circle %.1f,%.1f %.1f,%.1f" % (x + 9, y + 9, x + 16, y + 9))
        elif colour is None:
            lines.append("fill %s stroke #333333 stroke-width 1.5" % tint(COLOURS["data path"], 0.65))
            lines.append("rectangle %.1f,%.1f %.1f,%.1f" % (x + 1, y + 1, x + 17, y + 17))
        else:
            lines.append("fill %s stroke none" % colour)
            lines.append("rectangle %.1f,%.1f %.1f,%.1f" % (x, y, x + 18, y + 18))
        text = name if count is None else "%s, %.1f%%" % (name, 100.0 * count / total)
        label(lines, x + 26, y + 15, text, size=15, halo=False)

    with open(overlay_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
