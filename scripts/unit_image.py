#!/usr/bin/env python3
# Layout picture of the placed cells by unit

import argparse
import collections
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay


class InputError(Exception):
    pass


# Units, legend text, colour and the instance name prefixes that carry them
UNITS = [
    ("crossbar", "Crossbar and completion ports (u_xbar, g_port)", 0xD62728,
     ("u_xbar.", "g_port[")),
    ("bank", "Scoreboard bank logic (g_bank)", 0x1F77B4, ("g_bank[",)),
    ("ready", "Ready tracker (u_ready_tracker)", 0x9467BD, ("u_ready_tracker.",)),
    ("issue", "Rail selector and issue path (u_rail_select, u_issue)", 0xFF7F0E,
     ("u_rail_select.", "u_issue.")),
    ("stall", "Stall monitor (u_stall_monitor)", 0x8C564B, ("u_stall_monitor.",)),
    ("intake", "Intake and step table (u_intake, u_step_table)", 0x2CA02C,
     ("u_intake.", "u_step_table.")),
    ("report", "Report (u_report)", 0xE377C2, ("u_report.",)),
    ("apb", "APB and reset synchronizers (u_apb, u_*_reset)", 0x17BECF,
     ("u_apb.", "u_core_reset.", "u_core_pin_reset.", "u_apb_reset.")),
    ("clock", "Clock tree (clkbuf*, clock buffers)", 0x111111,
     ("clkbuf", "clock_sram_buffer")),
]
UNASSIGNED = ("unassigned", "Unassigned", 0xB4B4B4)
UNIT_KEYS = [unit[0] for unit in UNITS]
EXTRA_NOTES = []

BACKGROUND = 0xFFFFFF
INK = 0x202020
MACRO_FILL = 0xECECEC
DIE_FRAME = 0x808080

# Port groups of the pin strips
PORT_GROUPS = [
    (r"desc_(valid|ready|data)", "intake"),
    (r"issue\d_(valid|ready|data)", "issue"),
    (r"cmpl\d_(valid|ready|data)", "crossbar"),
    (r"rpt_(valid|ready|data)", "report"),
    (r"p(sel|enable|write|addr|wdata|rdata|ready|slverr)", "apb"),
]


def unit_of_name(name):
    for key, _, _, prefixes in UNITS:
        if name.startswith(prefixes):
            return key
    return None


def open_text(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    return open(path, encoding="ascii", errors="strict")


# Read the class, size and pin directions of the LEF macros
def read_lef(paths):
    macros = {}
    for path in paths:
        with open_text(path) as lef:
            macro = None
            pin = None
            properties = False
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words[0] != "END"
                elif words[0] == "MACRO" and len(words) > 1:
                    macro = {"class": "", "size": None, "pins": {}, "clock_pins": set()}
                    macros[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "USE" and pin is not None and words[1] == "CLOCK":
                    macro["clock_pins"].add(pin)
                elif words[0] == "END" and pin is not None and len(words) > 1:
                    pin = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise InputError(f"LEF macro {name} has no SIZE")
    print(f"image: {len(macros)} LEF macros from {len(paths)} files", flush=True)
    return macros


def def_name(text):
    return text.replace("\\", "")


# Join the DEF statements of one section across lines
def section_statements(first, lines, header):
    match = re.match(rf"{header}\s+(\d+)\s*;", first)
    if not match:
        raise InputError(f"unparsed section header: {first.strip()[:80]}")
    count = int(match.group(1))
    statements = []
    current = []
    for line in lines:
        if line.startswith(f"END {header}"):
            if current and " ".join(current).strip():
                raise InputError(f"unterminated statement at the end of {header}")
            if len(statements) != count:
                raise InputError(f"{header} declares {count} entries and holds {len(statements)}")
            return statements
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            statements.append(" ".join(current))
            current = []
    raise InputError(f"DEF ends inside {header}")


NOT_DRAWN = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)\s*;$")
PIN_NAME = re.compile(r"^-\s+(\S+)\s")
PIN_PLACE = re.compile(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+\d+\s*;")


def read_def(path, macros):
    layout = {"die": None, "rows": [], "components": [], "pins": {}, "units": None}

    # Refuse a DEF cut short, even after the sections that are drawn
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    with open(path, "rb") as def_file:
        def_file.seek(max(0, os.path.getsize(path) - 256))
        if b"END DESIGN" not in def_file.read():
            raise InputError(f"{path} does not end with END DESIGN")

    with open_text(path) as def_file:
        lines = iter(def_file)
        while True:
            try:
                line = next(lines)
            except StopIteration:
                break
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                layout["die"] = numbers[:4]
            elif line.startswith("ROW "):
                row = ROW.match(line)
                if not row:
                    raise InputError(f"unparsed row: {line.strip()[:120]}")
                layout["rows"].append((int(row.group(1)), int(row.group(2)), int(row.group(3)), int(row.group(4))))
            elif line.startswith("COMPONENTS "):
                statements = section_statements(line, lines, "COMPONENTS")
                for statement in statements:
                    match = COMPONENT.match(statement)
                    if not match:
                        raise InputError(f"unparsed component: {statement[:120]}")
                    name, cell, _, x, y, orient = match.groups()
                    if cell not in macros:
                        raise InputError(f"component {name} has cell {cell}, which no LEF defines")
                    layout["components"].append((def_name(name), cell, int(x), int(y), orient))
            elif line.startswith("PINS "):
                statements = section_statements(line, lines, "PINS")
                for statement in statements:
                    name = PIN_NAME.match(statement)
                    place = PIN_PLACE.search(statement)
                    if not name:
                        raise InputError(f"unparsed pin: {statement[:120]}")
                    if "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement:
                        continue
                    if not place:
                        raise InputError(f"pin {name.group(1)} is not placed")
                    layout["pins"][def_name(name.group(1))] = (int(place.group(2)), int(place.group(3)))
            if layout["components"] and layout["pins"]:
                break
    for key in ("units", "die"):
        if layout[key] is None:
            raise InputError(f"{path} has no {key.upper()} line")
    if not layout["components"] or not layout["pins"] or not layout["rows"]:
        raise InputError(f"{path} has no COMPONENTS, PINS or ROW section")
    print(f"image: {len(layout['components'])} components and {len(layout['pins'])} pins in {path}", flush=True)
    return layout


# Read the instances and their pin nets from the structural netlist
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN_CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
NET_REFERENCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(\[\d+\])?$")
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)$", re.S)


def net_name(text):
    text = text.strip()
    if not text or CONSTANT.match(text):
        return None
    match = NET_REFERENCE.match(text)
    if not match:
        raise InputError(f"unparsed net reference: {text[:80]}")
    base = match.group(1)
    if base.startswith("\\"):
        base = base[1:]
    return base + (match.group(2) or "")


def read_netlist(path, macros):
    with open_text(path) as netlist_file:
        text = netlist_file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if "endmodule" not in text:
        raise InputError(f"{path} has no endmodule")
    body = text[:text.rindex("endmodule")]
    if text[text.rindex("endmodule") + len("endmodule"):].strip():
        raise InputError(f"{path} holds more than one module")
    instances = []
    ports = {}
    aliases = []
    statements = body.split(";")
    if statements[-1].strip():
        raise InputError(f"unterminated statement in {path}: {statements[-1].strip()[:80]}")
    for statement in statements[:-1]:
        statement = statement.strip()
        if statement.startswith("module "):
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind = declaration.group(1)
            if kind != "wire":
                for name in declaration.group(5).split(","):
                    name = net_name(name)
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = kind
                    else:
                        ports[name] = kind
            continue
        if statement.startswith("assign "):
            left, _, right = statement[len("assign "):].partition("=")
            left, right = net_name(left), net_name(right)
            if left is None:
                raise InputError(f"unparsed assignment: {statement[:80]}")
            if right is not None:
                aliases.append((left, right))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise InputError(f"unparsed statement in {path}: {statement[:120]}")
        cell, name, connections = match.groups()
        if cell not in macros:
            raise InputError(f"instance {name} has cell {cell}, which no LEF defines")
        if PIN_CONNECTION.sub("", connections).replace(",", "").strip():
            raise InputError(f"unparsed connections of {name}")
        pins = []
        for pin, expression in PIN_CONNECTION.findall(connections):
            direction = macros[cell]["pins"].get(pin)
            if direction is None:
                raise InputError(f"cell {cell} of {name} has no pin {pin}")
            expression = expression.strip()
            if expression.startswith("{"):
                if not expression.endswith("}"):
                    raise InputError(f"unparsed bus on {name}.{pin}")
                parts = expression[1:-1].split(",")
            else:
                parts = [expression]
            for part in parts:
                net = net_name(part)
                if net is not None:
                    pins.append((pin, direction, net))
        instances.append((name.lstrip("\\"), cell, pins))
    if not instances:
        raise InputError(f"{path} has no instances")
    print(f"image: {len(instances)} instances and {len(ports)} port bits in {path}", flush=True)
    return instances, aliases


# Connect the instances, one entry per sink pin with its scan flag
SCAN_PINS = {"SI", "SE"}


def build_graph(instances, aliases, macros):
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[find(left)] = find(right)

    drivers = collections.defaultdict(list)
    sinks = collections.defaultdict(list)
    for index, (_, cell, pins) in enumerate(instances):
        clock_pins = macros[cell]["clock_pins"]
        for pin, direction, net in pins:
            net = find(net)
            if direction == "OUTPUT":
                drivers[net].append(index)
            elif direction == "INPUT":
                sinks[net].append((index, pin in SCAN_PINS, pin in clock_pins or pin.lower() == "clk"))
    fanout = [[] for _ in instances]
    fanin = [[] for _ in instances]
    clock_only = [True for _ in instances]
    for net, driver_list in drivers.items():
        for driver in driver_list:
            for sink, scan, clock in sinks.get(net, []):
                fanout[driver].append((sink, scan))
                fanin[sink].append((driver, scan))
                clock_only[driver] = clock_only[driver] and clock
    for index in range(len(instances)):
        if not fanout[index]:
            clock_only[index] = False
    return fanout, fanin, clock_only


# Sum the votes of one cell from the units that it reaches
# Scan pins count only for a cell that reaches nothing else, because the chains cross the units.
def tally(neighbours, labels, votes):
    chosen = [other for other, scan in neighbours if not scan] or [other for other, _ in neighbours]
    total = collections.Counter()
    for other in chosen:
        if labels[other] is not None and labels[other] != "clock":
            total[labels[other]] += 1.0
        elif votes[other]:
            for key, weight in votes[other].items():
                total[key] += weight
    count = sum(total.values())
    if not count:
        return None
    return {key: weight / count for key, weight in total.items()}


def winner(vote):
    return max(UNIT_KEYS, key=lambda key: (vote.get(key, 0.0), -UNIT_KEYS.index(key)))


# Visit the free cells so that every free neighbour is done first
def ordered_walk(free, neighbours, backward, labels, votes):
    remaining = [0] * len(free)
    for index in range(len(free)):
        if free[index]:
            remaining[index] = len({other for other, _ in neighbours[index] if free[other]})
    queue = collections.deque(index for index in range(len(free)) if free[index] and remaining[index] == 0)
    done = [False] * len(free)
    order = []
    first_loop = None
    loops = 0
    scan_from = 0
    while True:
        while queue:
            index = queue.popleft()
            done[index] = True
            order.append(index)
            votes[index] = tally(neighbours[index], labels, votes)
            for other in {other for other, _ in backward[index]}:
                if free[other] and not done[other]:
                    remaining[other] -= 1
                    if remaining[other] == 0:
                        queue.append(other)

        # Break a loop through free cells at its first cell
        while scan_from < len(free) and (not free[scan_from] or done[scan_from]):
            scan_from += 1
        if scan_from == len(free):
            break
        if first_loop is None:
            first_loop = len(order)
        loops += 1
        remaining[scan_from] = 0
        queue.append(scan_from)

    # Settle the cells after the first broken loop with the votes now known
    if first_loop is not None:
        for _ in range(3):
            for index in order[first_loop:]:
                votes[index] = tally(neighbours[index], labels, votes)
    return loops


def assign_units(instances, fanout, fanin, clock_only):
    named = [unit_of_name(name) for name, _, _ in instances]
    labels = list(named)

    # Take clock buffers that drive only clock pins
    for index, label in enumerate(labels):
        if label is None and clock_only[index]:
            labels[index] = "clock"
    by_clock = sum(1 for index in range(len(labels)) if labels[index] == "clock" and named[index] is None)

    # Walk forward to the registers and macros that each free cell feeds
    free = [label is None for label in labels]
    forward = [None] * len(instances)
    loops = ordered_walk(free, fanout, fanin, labels, forward)
    for index in range(len(instances)):
        if free[index] and forward[index]:
            labels[index] = winner(forward[index])
    by_forward = sum(1 for index in range(len(labels)) if free[index] and labels[index] is not None)

    # Give cells that reach only ports the unit of the registers on their input side
    seeds = [labels[index] if not free[index] else None for index in range(len(instances))]
    backward = [None] * len(instances)
    loops += ordered_walk(free, fanin, fanout, seeds, backward)
    by_backward = 0
    for index in range(len(instances)):
        if labels[index] is None and backward[index]:
            labels[index] = winner(backward[index])
            by_backward += 1

    # Compare the forward unit with the input side
    split = 0
    differ = collections.Counter()
    for index in range(len(instances)):
        if free[index] and forward[index]:
            split += max(forward[index].values()) < 0.5
            if backward[index] and winner(backward[index]) != labels[index]:
                differ[(labels[index], winner(backward[index]))] += 1

    # Give cells between ports alone the unit of the cells next to them
    by_neighbours = 0
    for _ in range(5):
        changed = []
        for index in range(len(instances)):
            if labels[index] is None:
                around = collections.Counter(labels[other] for other, _ in fanout[index] + fanin[index]
                                             if labels[other] not in (None, "clock"))
                if around:
                    changed.append((index, winner(around)))
        for index, label in changed:
            labels[index] = label
        by_neighbours += len(changed)
        if not changed:
            break

    methods = {"name": sum(1 for label in named if label is not None), "clock pins": by_clock,
               "forward": by_forward, "backward": by_backward,
               "neighbours": by_neighbours, "loops": loops, "split": split, "differ": differ}
    return named, labels, methods


# Place a cell outline from its origin and orientation
def outline(macro, x, y, orient, scale):
    width, height = (round(value * scale) for value in macro["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def add_layer(layout, styles, number, colour, frame=None, hollow=False, frame_width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour if frame is None else frame
    properties.dither_pattern = 1 if hollow else 0
    properties.width = frame_width
    styles.append(properties)
    return layout.layer(number, 0)


def text_region(generator, text, height, scale):
    # The built-in font has a 0.7 um cap height at magnification 1.
    return generator.text(text, 1.0 / scale, height / 0.7)


def place_text(shapes, generator, text, x, y, height, scale, align="left", rotate=False):
    region = text_region(generator, text, height, scale)
    box = region.bbox()
    shift_x = {"left": 0, "centre": -box.width() // 2, "right": -box.width()}[align]
    region = region.moved(shift_x, 0)
    if rotate:
        region = region.transformed(db.Trans(db.Trans.R90))
    shapes.insert(region.moved(round(x * scale), round(y * scale)))


def draw(layout_data, instances, labels, macros, output, width_pixels, counts, total, source):
    scale = layout_data["units"]
    die = layout_data["die"]
    die_width = (die[2] - die[0]) / scale

    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("units")
    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-visible", "false")
    styles = []

    # Create the layers, lowest first
    frame_layer = add_layer(layout, styles, 1, DIE_FRAME, hollow=True)
    macro_layer = add_layer(layout, styles, 2, MACRO_FILL, frame=INK, frame_width=2)
    unit_layers = {UNASSIGNED[0]: add_layer(layout, styles, 10, UNASSIGNED[2])}
    for number, (key, _, colour, _) in enumerate(UNITS):
        unit_layers[key] = add_layer(layout, styles, 11 + number, colour)
    ink_layer = add_layer(layout, styles, 3, INK)

    # Draw the die and core outlines
    row_height = min(round(macro["size"][1] * scale) for macro in macros.values() if macro["class"] == "CORE")
    core = db.Box(min(row[0] for row in layout_data["rows"]), min(row[1] for row in layout_data["rows"]),
                  max(row[0] + row[2] * row[3] for row in layout_data["rows"]),
                  max(row[1] for row in layout_data["rows"]) + row_height)
    top.shapes(frame_layer).insert(db.Box(*die))
    top.shapes(frame_layer).insert(core)

    # Draw the standard cells by unit
    generator = db.TextGenerator.default_generator()
    unit_by_name = {name: label for (name, _, _), label in zip(instances, labels)}
    order = [UNASSIGNED[0]] + [key for key in UNIT_KEYS if key != "clock"] + ["clock"]
    boxes = {key: [] for key in order}
    macro_boxes = []
    for name, cell, x, y, orient in layout_data["components"]:
        macro = macros[cell]
        kind = macro["class"]
        if kind.startswith("BLOCK"):
            macro_boxes.append((name, outline(macro, x, y, orient, scale)))
        elif kind.startswith(NOT_DRAWN):
            continue
        else:
            boxes[unit_by_name.get(name) or UNASSIGNED[0]].append(outline(macro, x, y, orient, scale))
    for key in order:
        shapes = top.shapes(unit_layers[key])
        for box in boxes[key]:
            shapes.insert(box)

    # Outline and label the macros
    ink = top.shapes(ink_layer)
    for name, box in macro_boxes:
        top.shapes(macro_layer).insert(box)
        centre_x = box.center().x / scale
        centre_y = box.center().y / scale
        bank = re.match(r"g_bank\[(\d+)\]", name)
        table = re.match(r"u_step_table\.u_(\w+)\.", name)
        if bank:
            lines = ["bank", bank.group(1)]
        elif table:
            lines = ["step", "table", table.group(1)]
        else:
            lines = [name.split(".")[0]]
        height = 2.0
        pitch = 3.2
        start = centre_y + (len(lines) - 1) * pitch / 2 - height / 2
        for number, line in enumerate(lines):
            place_text(ink, generator, line, centre_x, start - number * pitch, height, scale, align="centre")

    # Draw the pin strips and name the port groups
    left, bottom, right, north = (value / scale for value in die)
    groups = collections.defaultdict(list)
    for pin, (x, y) in layout_data["pins"].items():
        groups[re.sub(r"\[\d+\]$", "", pin)].append((x / scale, y / scale))
    strip = 1.2
    labels_at = collections.defaultdict(list)
    for base, points in groups.items():
        unit = next((unit for pattern, unit in PORT_GROUPS if re.fullmatch(pattern, base)), None)
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        edge = min((north - min(ys), "north"), (min(ys) - bottom, "south"),
                   (min(xs) - left, "west"), (right - max(xs), "east"))[1]
        if edge == "north":
            box = db.DBox(min(xs) - 0.07, north + 0.4, max(xs) + 0.07, north + 0.4 + strip)
        elif edge == "south":
            box = db.DBox(min(xs) - 0.07, bottom - 0.4 - strip, max(xs) + 0.07, bottom - 0.4)
        elif edge == "west":
            box = db.DBox(left - 0.4 - strip, min(ys) - 0.3, left - 0.4, max(ys) + 0.3)
        else:
            box = db.DBox(right + 0.4, min(ys) - 0.3, right + 0.4 + strip, max(ys) + 0.3)
        top.shapes(unit_layers[unit] if unit else ink_layer).insert(box.to_itype(1.0 / scale))
        rail = re.match(r"(issue|cmpl)(\d)_", base)
        if rail:
            name = f"rail {rail.group(2)}"
        else:
            name = {"intake": "descriptor", "report": "report", "apb": "APB"}.get(unit, "clocks, scan")
        labels_at[(edge, name)].extend(xs if edge in ("north", "south") else ys)
    label_height = 2.0
    for (edge, name), positions in labels_at.items():
        middle = (min(positions) + max(positions)) / 2
        if edge == "north":
            place_text(ink, generator, name, middle, north + strip + 1.1, label_height, scale, align="centre")
        elif edge == "south":
            place_text(ink, generator, name, middle, bottom - strip - 1.1 - label_height, label_height, scale,
                       align="centre")
        else:
            offset = -2.4 if edge == "west" else strip + 2.4 + label_height
            place_text(ink, generator, name, (left if edge == "west" else right) + offset, middle, label_height,
                       scale, align="centre", rotate=True)

    # Write the legend under the die
    legend_height = 2.0
    row_pitch = 3.4
    column_width = die_width / 2
    entries = [(key, text) for key, text, _, _ in UNITS] + [(UNASSIGNED[0], UNASSIGNED[1])]
    rows = (len(entries) + 1) // 2
    for number, (key, text) in enumerate(entries):
        column, row = divmod(number, rows)
        column_left = left + column * column_width
        base = bottom - 4.5 - row * row_pitch
        swatch = db.DBox(column_left, base - 0.2, column_left + 2.6, base + legend_height + 0.2)
        top.shapes(unit_layers[key]).insert(swatch.to_itype(1.0 / scale))
        place_text(ink, generator, text, column_left + 3.6, base, legend_height, scale)
        place_text(ink, generator, f"{counts[key]:,}", column_left + column_width - 3.0, base, legend_height, scale,
                   align="right")
    notes = [
        f"Drawn by scripts/unit_image.py from the {total:,} placed cells of {source}. "
        "Fill, tap and decap cells are not drawn.",
        "A cell named by synthesis takes the unit of the registers and macros that it drives, "
        "or else of those that drive it.",
        "The completion ports are drawn with the crossbar because they feed the banks through it.",
        "The crossbar's payload selection has no registers of its own and feeds the bank operation registers, "
        "so it is drawn with the banks.",
        "The strips outside the die mark the pins in the colour of the unit that they serve.",
    ] + EXTRA_NOTES
    for number, note in enumerate(notes):
        place_text(ink, generator, note, left, bottom - 4.5 - (rows + number) * row_pitch - 0.6, legend_height, scale)

    # Fit the picture to the drawn area
    view.show_layout(layout, False)
    view.clear_layers()
    for properties in styles:
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    extent = top.dbbox()
    margin = 1.5
    area = db.DBox(extent.left - margin, extent.bottom - margin, extent.right + margin, extent.top + margin)
    height_pixels = round(width_pixels * area.height() / area.width())
    view.zoom_box(area)
    pixels = view.get_pixels_with_options(width_pixels, height_pixels, 0, 1, 0.0, area)
    write_palette_png(pixels, output, {b"Software": "scripts/unit_image.py", b"Source": source})
    return width_pixels, height_pixels


# Write a palette PNG, which keeps the flat colours small
def write_palette_png(pixels, path, text):
    width, height = pixels.width(), pixels.height()
    palette = {}
    rows = bytearray()
    for y in range(height):
        rows.append(0)
        for x in range(width):
            colour = pixels.pixel(x, y) & 0xFFFFFF
            index = palette.get(colour)
            if index is None:
                if len(palette) == 256:
                    raise InputError("picture has more than 256 colours")
                index = palette[colour] = len(palette)
            rows.append(index)
    entries = bytearray()
    for colour in palette:
        entries += bytes(((colour >> 16) & 0xFF, (colour >> 8) & 0xFF, colour & 0xFF))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    notes = b"".join(chunk(b"tEXt", key + b"\x00" + value.encode("ascii")) for key, value in text.items())
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", bytes(entries)) + notes
                  + chunk(b"IDAT", zlib.compress(bytes(rows), 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells of a routed layout coloured by unit.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--changed-from", help="DEF of an earlier layout: cells with the same name and master there are drawn grey")
    parser.add_argument("--max-unassigned", type=float, default=1.0,
                        help="largest share of drawn cells, in percent, that may stay unassigned")
    arguments = parser.parse_args()

    try:
        macros = read_lef(arguments.lef)
        layout_data = read_def(arguments.def_path, macros)
        instances, aliases = read_netlist(arguments.netlist, macros)

        # Match the drawn cells with the netlist
        drawn = {name for name, cell, _, _, _ in layout_data["components"]
                 if not macros[cell]["class"].startswith(NOT_DRAWN)}

        # Leave out the tap cells that a netlist written before the final stage still holds
        instances = [instance for instance in instances
                     if instance[1] not in macros or not macros[instance[1]]["class"].startswith(NOT_DRAWN)]
        in_netlist = {name for name, _, _ in instances}
        if drawn != in_netlist:
            only_def = sorted(drawn - in_netlist)[:3]
            only_netlist = sorted(in_netlist - drawn)[:3]
            raise InputError(f"DEF and netlist differ: {len(drawn - in_netlist)} cells only in the DEF {only_def}, "
                             f"{len(in_netlist - drawn)} only in the netlist {only_netlist}")

        print("image: walking the netlist", flush=True)
        fanout, fanin, clock_only = build_graph(instances, aliases, macros)
        named, labels, methods = assign_units(instances, fanout, fanin, clock_only)
    except (InputError, OSError, UnicodeDecodeError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    # Grey out the cells that an ECO left as they were in the earlier layout
    if arguments.changed_from:
        try:
            text = open(arguments.changed_from).read()
        except OSError as error:
            print(f"FAIL: {error}")
            return 1
        section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            print(f"FAIL: {arguments.changed_from} has no COMPONENTS section")
            return 1
        before = {name.replace("\\", ""): cell
                  for name, cell in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)}
        if len(before) != int(section.group(1)):
            print(f"FAIL: {arguments.changed_from} declares {section.group(1)} components and lists {len(before)}")
            return 1
        earlier = os.path.basename(os.path.dirname(os.path.abspath(arguments.changed_from))) + "/" + os.path.basename(arguments.changed_from)
        labels = [label if before.get(name) != cell else "unchanged"
                  for (name, cell, _), label in zip(instances, labels)]
        UNITS.insert(0, ("unchanged", f"Unchanged since {earlier}", 0xE2E2E2, ()))
        UNIT_KEYS.insert(0, "unchanged")
        EXTRA_NOTES.append(f"Cells with the same name and master in {earlier} are drawn grey; the others, new or "
                           "resized, in the colour of their unit.")

    # Count the cells of each unit, macros aside
    counts = collections.Counter()
    counts_named = collections.Counter()
    areas = collections.Counter()
    cells = 0
    for (name, cell, _), label, name_label in zip(instances, labels, named):
        if macros[cell]["class"].startswith("BLOCK"):
            continue
        cells += 1
        counts[label or UNASSIGNED[0]] += 1
        areas[label or UNASSIGNED[0]] += macros[cell]["size"][0] * macros[cell]["size"][1]
        if name_label:
            counts_named[label] += 1
    for key, text, _, _ in UNITS:
        print(f"image: {key:10s} {counts[key]:6d} cells, {counts_named[key]:5d} by name, "
              f"{counts[key] - counts_named[key]:5d} by connectivity  {text}")
    # Placed area of each unit, for the plan's table of units against regions
    for key in UNIT_KEYS + [UNASSIGNED[0]]:
        print(f"image: area {key:10s} {areas[key]:9.1f} um2")
    print(f"image: {methods['split']} cells took their unit with less than half of the forward votes")
    for (forward, backward), number in methods["differ"].most_common(4):
        print(f"image: {number} cells drawn as {forward} have {backward} on their input side")
    unassigned = counts[UNASSIGNED[0]]
    share = 100.0 * unassigned / cells
    print(f"image: assigned by name {methods['name']}, by clock pins {methods['clock pins']}, "
          f"forward {methods['forward']}, backward {methods['backward']}, neighbours {methods['neighbours']} "
          f"(macros included), "
          f"{methods['loops']} loops through unnamed cells broken")
    print(f"image: unassigned {unassigned} of {cells} cells, {share:.2f}% (limit {arguments.max_unassigned:.2f}%)")
    if share > arguments.max_unassigned:
        print(f"FAIL: {share:.2f}% of the cells have no unit, more than {arguments.max_unassigned:.2f}%")
        return 1

    try:
        width, height = draw(layout_data, instances, labels, macros, arguments.out, arguments.width, counts, cells,
                             os.path.basename(arguments.def_path))
    except (InputError, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    print(f"image: {arguments.out} {width} x {height} px, {os.path.getsize(arguments.out) // 1024} KB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
