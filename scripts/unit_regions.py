#!/usr/bin/env python3
"""Placed cell area of each unit in each region of a layout, for the plan's table of units against regions.

The regions are the register band under the north edge, the crossbar band below it, the macro row (from the south
core edge to the top of the macros and their halo), the centre between them, and any box given with --box, which
takes its area out of the others. Cells are counted by their origin, and macros and their halos are shown apart.
"""
import argparse
import collections
import re
import sys

import unit_image


def read_log_box(path, name):
    with open(path) as log:
        for line in log:
            match = re.match(rf"regions: {name} box ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)\s*$", line)
            if match:
                return tuple(float(value) for value in match.groups())
    raise unit_image.InputError(f"no 'regions: {name} box' line in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--register-band", type=float, required=True)
    parser.add_argument("--crossbar-band", type=float, required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--box-from-log", nargs=2, metavar=("LOG", "NAME"), help="a region box that the placement log gives")
    args = parser.parse_args()

    try:
        macros = unit_image.read_lef(args.lef)
        layout = unit_image.read_def(args.def_path, macros)
        instances, aliases = unit_image.read_netlist(args.netlist, macros)
        instances = [instance for instance in instances
                     if instance[1] not in macros or not macros[instance[1]]["class"].startswith(unit_image.NOT_DRAWN)]
        fanout, fanin, clock_only = unit_image.build_graph(instances, aliases, macros)
        _, labels, _ = unit_image.assign_units(instances, fanout, fanin, clock_only)
        extra = read_log_box(*args.box_from_log) if args.box_from_log else None
    except (unit_image.InputError, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    unit_of = {name: label or unit_image.UNASSIGNED[0] for (name, _, _), label in zip(instances, labels)}

    # Core, bands and macro row
    scale = layout["units"]
    rows = layout["rows"]
    if not rows:
        print("FAIL: the DEF has no rows")
        return 1
    core_left = min(row[0] for row in rows) / scale
    core_bottom = min(row[1] for row in rows) / scale
    die = layout["die"]
    margin = core_left - die[0] / scale
    core_right = die[2] / scale - margin
    core_top = die[3] / scale - margin
    blocks = [(name, cell, x / scale, y / scale, orient) for name, cell, x, y, orient in layout["components"]
              if macros[cell]["class"].startswith("BLOCK")]
    if not blocks:
        print("FAIL: the DEF has no macros")
        return 1
    macro_top = max(y + macros[cell]["size"][1] for _, cell, _, y, _ in blocks) + args.halo
    register_bottom = core_top - args.register_band
    band_bottom = register_bottom - args.crossbar_band
    regions = [("register band", (core_left, register_bottom, core_right, core_top)),
               ("crossbar band", (core_left, band_bottom, core_right, register_bottom)),
               ("centre", (core_left, macro_top, core_right, band_bottom)),
               ("macro row", (core_left, core_bottom, core_right, macro_top))]
    if extra:
        regions.insert(0, (args.box_from_log[1], extra))

    def region_of(x, y):
        for name, (left, bottom, right, top) in regions:
            if left <= x < right and bottom <= y < top:
                return name
        return "outside"

    # Area of each region, less the boxes listed before it
    def overlap(first, second):
        width = min(first[2], second[2]) - max(first[0], second[0])
        height = min(first[3], second[3]) - max(first[1], second[1])
        return max(width, 0.0) * max(height, 0.0)
    region_area = {}
    for index, (name, box) in enumerate(regions):
        area = (box[2] - box[0]) * (box[3] - box[1])
        region_area[name] = area - sum(overlap(box, earlier) for _, earlier in regions[:index])

    # Sum the cells, and the macros with their halos
    areas = collections.defaultdict(collections.Counter)
    blocked = collections.Counter()
    for name, cell, x, y, orient in layout["components"]:
        width, height = macros[cell]["size"]
        place = region_of(x / scale, y / scale)
        if macros[cell]["class"].startswith("BLOCK"):
            blocked[place] += (width + 2 * args.halo) * (height + args.halo)
        elif not macros[cell]["class"].startswith(unit_image.NOT_DRAWN):
            areas[place][unit_of.get(name, unit_image.UNASSIGNED[0])] += width * height

    units = unit_image.UNIT_KEYS + [unit_image.UNASSIGNED[0]]
    print(f"regions: core {core_right - core_left:.3f} x {core_top - core_bottom:.3f} um, "
          f"{(core_right - core_left) * (core_top - core_bottom):.1f} um2")
    print(f"{'region':<16} {'area':>8} {'macros':>8} {'cells':>8} {'density':>8}  units (um2)")
    total = 0.0
    for name, _ in regions + [("outside", None)]:
        cells = sum(areas[name].values())
        area = region_area.get(name, 0.0)
        total += area
        free = area - blocked[name]
        if name == "outside" and cells == 0:
            continue
        density = f"{100 * cells / free:7.1f}%" if free > 0 else "      -"
        parts = ", ".join(f"{unit} {areas[name][unit]:.0f}" for unit in units if areas[name][unit] >= 0.5)
        print(f"{name:<16} {area:8.1f} {blocked[name]:8.1f} {cells:8.1f} {density}  {parts}")
    print(f"regions: {total:.1f} um2 in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
