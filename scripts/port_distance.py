#!/usr/bin/env python3
# Port register distance

import argparse
import collections
import contextlib
import io
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_image import InputError, read_def, read_lef, read_netlist  # noqa: E402

DEFINITIONS = """\
A port register is a flip-flop (DFF*, SDF*) whose D input is reached from an
input port through combinational cells only, or whose output reaches an output
port through combinational cells only. Other flip-flops, latches (DHL*, DLL*),
macros (fakeram*, fakeregfile*) and clock gates (ICG*) stop a walk, and the scan
pins SI and SE are not followed. By default only data bus bits are walked
(desc_data, issue*_data, cmpl*_data, rpt_data, paddr, pwdata and prdata). A
valid, ready or select bit reaches whole units (desc_valid reaches the enables
of over 2,000 report registers), so its registers say little about the place
of the port registers. With --ports all they are walked too. The ports clk,
pclk, rst_n, presetn, scan_en, test_mode, scan_in* and scan_out* are always
left out.

The distance is the Manhattan distance in um from the register's cell centre
(placed origin plus half its LEF size) to the nearest pin of the ports that it
is connected to in this way. A register connected to two port groups counts in
each, with the nearest pin of that group, and once in the total row, with its
nearest pin overall.

Groups: desc (desc_*), issue0 to issue7, cmpl0 to cmpl7, rpt (rpt_*) and apb
(psel, penable, pwrite, paddr, pwdata, prdata, pready, pslverr).

The script exits with 1 and a FAIL line on a missing file, an unparsed line,
flip-flops or latches that differ between the DEF and the netlist, a port
without a placed pin, or no port registers at all.
"""

GROUPS = ([("desc", "desc_")] + [(f"issue{rail}", f"issue{rail}_") for rail in range(8)]
          + [(f"cmpl{rail}", f"cmpl{rail}_") for rail in range(8)] + [("rpt", "rpt_")])
APB_PORTS = {"psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"}
DATA_BUSES = re.compile(r"(desc_data|issue\d_data|cmpl\d_data|rpt_data|paddr|pwdata|prdata)")
LEFT_OUT = re.compile(r"(clk|pclk|rst_n|presetn|scan_en|test_mode|scan_in.*|scan_out.*)")

PORT_DECLARATION = re.compile(r"^[ \t]*(input|output|inout)\b([^;]*);", re.M)
BUS_RANGE = re.compile(r"^\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$", re.S)
IDENTIFIER = re.compile(r"[A-Za-z_]\w*")


def say(text):
    print(f"distance: {text}", flush=True)


def group_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    if base in APB_PORTS:
        return "apb"
    for group, prefix in GROUPS:
        if base.startswith(prefix):
            return group
    return None


def cell_kind(cell, macro):
    if macro["class"].startswith("BLOCK") or cell.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if cell.startswith(("DFF", "SDF")):
        return "register"
    if cell.startswith(("DHL", "DLL")):
        return "latch"
    if cell.startswith("ICG"):
        return "gate"
    if macro["clock_pins"]:
        raise InputError(f"cell {cell} has a clock pin and is no known flip-flop, latch or clock gate")
    return "logic"


# Read the port directions from the netlist's declarations
def read_ports(path):
    with open(path, encoding="ascii") as netlist:
        text = netlist.read()
    ports = {}
    for direction, body in PORT_DECLARATION.findall(text):
        bus = BUS_RANGE.match(body.strip())
        names = (bus.group(3) if bus else body).split(",")
        for name in names:
            name = name.strip()
            if not IDENTIFIER.fullmatch(name):
                raise InputError(f"unparsed port declaration: {direction} {body.strip()[:80]}")
            if direction == "inout":
                raise InputError(f"port {name} is an inout, which the walk cannot follow")
            if bus:
                high, low = int(bus.group(1)), int(bus.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise InputError(f"{path} declares no ports")
    return ports


# Index the drivers and sinks of every net, assignments joined
def connect(instances, aliases):
    parent = {}

    def find(net):
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while net != root:
            parent[net], net = root, parent[net]
        return root

    for left, right in aliases:
        left, right = find(left), find(right)
        if left != right:
            parent[left] = right

    drivers = collections.defaultdict(list)
    sinks = collections.defaultdict(list)
    inputs = [[] for _ in instances]
    outputs = [[] for _ in instances]
    for index, (_, _, pins) in enumerate(instances):
        for pin, direction, net in pins:
            net = find(net)
            if direction == "OUTPUT":
                drivers[net].append(index)
                outputs[index].append(net)
            elif direction == "INPUT":
                sinks[net].append((index, pin))
                inputs[index].append(net)
    return find, drivers, sinks, inputs, outputs


# Follow an input port's fanout to the D pins that it reaches
def walk_forward(start, sinks, outputs, kinds):
    found = set()
    seen = {start}
    pending = [start]
    while pending:
        for index, pin in sinks.get(pending.pop(), ()):
            if kinds[index] == "register" and pin == "D":
                found.add(index)
            elif kinds[index] == "logic":
                for net in outputs[index]:
                    if net not in seen:
                        seen.add(net)
                        pending.append(net)
    return found


# Follow an output port's fanin back to the registers that drive it
def walk_backward(start, drivers, inputs, kinds):
    found = set()
    seen = {start}
    pending = [start]
    while pending:
        for index in drivers.get(pending.pop(), ()):
            if kinds[index] == "register":
                found.add(index)
            elif kinds[index] == "logic":
                for net in inputs[index]:
                    if net not in seen:
                        seen.add(net)
                        pending.append(net)
    return found


# Match the flip-flops and latches of the DEF and the netlist by name and cell
def compare_flops(components, instances, kinds_by_cell):
    in_def = {name: cell for name, cell, _, _, _ in components if kinds_by_cell[cell] in ("register", "latch")}
    in_netlist = {name: cell for name, cell, _ in instances if kinds_by_cell[cell] in ("register", "latch")}
    if in_def == in_netlist:
        return len(in_def)
    only_def = sorted(set(in_def) - set(in_netlist))
    only_netlist = sorted(set(in_netlist) - set(in_def))
    other_cell = sorted(name for name in set(in_def) & set(in_netlist) if in_def[name] != in_netlist[name])
    raise InputError(f"DEF and netlist flops differ: {len(only_def)} only in the DEF {only_def[:3]}, "
                     f"{len(only_netlist)} only in the netlist {only_netlist[:3]}, "
                     f"{len(other_cell)} with another cell {other_cell[:3]}")


def measure(arguments):
    say(f"reading {len(arguments.lef)} LEF files")
    with contextlib.redirect_stdout(io.StringIO()):
        macros = read_lef(arguments.lef)
    kinds_by_cell = {cell: cell_kind(cell, macro) for cell, macro in macros.items()}

    say(f"reading {arguments.def_path}")
    with contextlib.redirect_stdout(io.StringIO()):
        layout = read_def(arguments.def_path, macros)
    say(f"{len(layout['components'])} components, {len(layout['pins'])} pins")

    say(f"reading {arguments.netlist}")
    with contextlib.redirect_stdout(io.StringIO()):
        instances, aliases = read_netlist(arguments.netlist, macros)
    ports = read_ports(arguments.netlist)
    say(f"{len(instances)} instances, {len(ports)} port bits")

    flops = compare_flops(layout["components"], instances, kinds_by_cell)
    say(f"{flops} flip-flops and latches match between DEF and netlist")

    # Check that every port has a placed pin and a group
    extra = sorted(set(layout["pins"]) - set(ports))
    if extra:
        raise InputError(f"DEF pins {extra[:3]} are no ports of the netlist")
    walked = []
    for port, direction in sorted(ports.items()):
        if port not in layout["pins"]:
            raise InputError(f"port {port} has no location in the DEF")
        base = re.sub(r"\[\d+\]$", "", port)
        if LEFT_OUT.fullmatch(base) or (arguments.ports == "data" and not DATA_BUSES.fullmatch(base)):
            continue
        group = group_of(port)
        if group is None:
            raise InputError(f"port {port} belongs to no port group")
        walked.append((port, direction, group))

    # Walk each port through combinational cells to flip-flop D pins, or back to flip-flop outputs.
    # Other flops, latches, macros and clock gates end the walk, and scan pins are never D pins.
    say(f"walking from {len(walked)} ports")
    find, drivers, sinks, inputs, outputs = connect(instances, aliases)
    kinds = [kinds_by_cell[cell] for _, cell, _ in instances]
    units = layout["units"]
    placed = {name: (cell, x, y) for name, cell, x, y, _ in layout["components"]}
    centres = {}
    nearest = collections.defaultdict(dict)
    for port, direction, group in walked:
        start = find(port)
        if direction == "input":
            found = walk_forward(start, sinks, outputs, kinds)
        else:
            found = walk_backward(start, drivers, inputs, kinds)
        pin_x, pin_y = (value / units for value in layout["pins"][port])
        for index in found:
            name = instances[index][0]
            if name not in centres:
                cell, x, y = placed[name]
                width, height = macros[cell]["size"]
                centres[name] = (x / units + width / 2, y / units + height / 2)
            centre_x, centre_y = centres[name]
            distance = abs(centre_x - pin_x) + abs(centre_y - pin_y)
            for key in (group, "total"):
                if distance < nearest[key].get(name, float("inf")):
                    nearest[key][name] = distance
    if not nearest["total"]:
        raise InputError("no port registers found")
    say(f"{len(nearest['total'])} port registers")

    # Summarize each group and the total
    rows = []
    for group in [group for group, _ in GROUPS] + ["apb", "total"]:
        distances = nearest.get(group, {})
        if distances:
            worst = max(distances, key=lambda name: (distances[name], name))
            rows.append((group, len(distances), distances[worst], sum(distances.values()) / len(distances), worst))
        else:
            rows.append((group, 0, None, None, ""))
    return rows


def number(value):
    return "n/a" if value is None else f"{value:.2f}"


def print_table(label, rows):
    say(f"{label}, port registers and their distance from the nearest pin")
    print(f"{'group':8s} {'registers':>9s} {'worst um':>9s} {'mean um':>8s}  worst register")
    for group, count, worst, mean, name in rows:
        print(f"{group:8s} {count:9d} {number(worst):>9s} {number(mean):>8s}  {name}".rstrip())


def write_rst(path, label, rows):
    lines = [f".. list-table:: Port register distance, {label}", "   :header-rows: 1", "",
             "   * - Group", "     - Registers", "     - Worst (um)", "     - Mean (um)"]
    for group, count, worst, mean, _ in rows:
        lines += [f"   * - {'Total' if group == 'total' else group}", f"     - {count}",
                  f"     - {number(worst)}", f"     - {number(mean)}"]
    with open(path, "w", encoding="ascii") as rst:
        rst.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Measure how far each port register lies from its port pin, by port group.",
        epilog=DEFINITIONS, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF")
    parser.add_argument("--netlist", required=True, help="Verilog netlist written with the DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--label", help="name of the table, such as \"A0 placed\"")
    parser.add_argument("--ports", choices=("data", "all"), default="data",
                        help="walk the data bus bits only, or every functional port")
    parser.add_argument("--rst", help="also write the table as an RST list-table to this file")
    parser.add_argument("--mean-bound", action="append", default=[], metavar="GROUP=UM",
                        help="fail when the group's mean distance exceeds UM (repeatable)")
    arguments = parser.parse_args()
    bounds = {}
    for bound in arguments.mean_bound:
        group, _, value = bound.partition("=")
        try:
            bounds[group] = float(value)
        except ValueError:
            print(f"FAIL: unreadable bound '{bound}'", flush=True)
            return 1
    label = arguments.label or os.path.basename(arguments.def_path)

    started = time.monotonic()
    try:
        rows = measure(arguments)
        print_table(label, rows)
        if arguments.rst:
            write_rst(arguments.rst, label, rows)
            say(f"wrote {arguments.rst}")
    except (InputError, OSError, UnicodeDecodeError, ValueError) as error:
        print(f"FAIL: {error}", flush=True)
        return 1

    # Hold each bounded group's mean
    means = {group: mean for group, count, worst, mean, name in rows}
    over = 0
    for group, bound in sorted(bounds.items()):
        if means.get(group) is None:
            print(f"FAIL: group {group} has no port registers to bound", flush=True)
            over += 1
        elif means[group] > bound:
            print(f"FAIL: {group} registers lie {means[group]:.2f} um from their pins on average, over {bound:g} um", flush=True)
            over += 1
        else:
            say(f"{group} registers lie {means[group]:.2f} um from their pins on average, within {bound:g} um")
    say(f"done in {time.monotonic() - started:.1f} s")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
