#!/usr/bin/env python3
"""Setup endpoints by unit and path class."""

import argparse
import collections
import re
import sys

UNITS = [
    ("u_rail_select", "rail selector"),
    ("u_issue", "issue registers"),
    ("g_bank", "scoreboard bank"),
    ("u_xbar", "crossbar"),
    ("g_port", "completion ports"),
    ("u_ready_tracker", "ready tracker"),
    ("u_stall_monitor", "stall monitor"),
    ("u_step_table", "step table"),
    ("u_intake", "intake"),
    ("u_report", "report"),
    ("u_apb", "APB"),
]


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    if "/" not in name and "." not in name:
        return "port"
    return "top"


def is_macro(name):
    return "u_macro" in name


def path_class(start, end):
    start_unit = unit_of(start)
    end_unit = unit_of(end)
    if start_unit == "port" or end_unit == "port":
        return "port path"
    if end_unit == "rail selector" and start_unit in ("step table", "rail selector", "issue registers"):
        return "selector loop"
    if start_unit == "crossbar" or (start_unit == "completion ports" and end_unit == "scoreboard bank"):
        return "crossbar to bank"
    if start_unit == "scoreboard bank" and end_unit == "scoreboard bank":
        return "scoreboard read-modify-write"
    if is_macro(start) or is_macro(end):
        return "SRAM path"
    if start_unit == end_unit:
        return f"{start_unit} internal"
    return f"{start_unit} to {end_unit}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="tab-separated endpoints from flow/endpoints.tcl")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--bins", default="-50,-25,0,25,50,75,100,125,150,175,200", help="upper edges of the histogram bins in ps")
    args = parser.parse_args()

    rows = []
    with open(args.table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["slack_ps", "startpoint", "endpoint", "clock"]:
            sys.exit(f"endpoints: {args.table} has no endpoint header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not re.fullmatch(r"-?\d+(\.\d+)?", fields[0]):
                sys.exit(f"endpoints: line {number} of {args.table} is not an endpoint row")
            rows.append((float(fields[0]), fields[1], fields[2], fields[3]))
    if not rows:
        sys.exit(f"endpoints: {args.table} lists no endpoint")
    rows.sort()

    # Print the worst endpoints
    print(f"endpoints: {args.worst} worst of {len(rows)} listed")
    print(f"{'slack ps':>9}  {'class':<36} {'unit':<17} endpoint  (startpoint)")
    for slack, start, end, clock in rows[:args.worst]:
        print(f"{slack:9.1f}  {path_class(start, end):<36} {unit_of(end):<17} {end}  ({start})")

    # Count the listed endpoints by class
    classes = collections.Counter(path_class(start, end) for _, start, end, _ in rows)
    failing = collections.Counter(path_class(start, end) for slack, start, end, _ in rows if slack < 0)
    print(f"{'class':<36} listed  failing")
    for name, count in classes.most_common():
        print(f"{name:<36} {count:6d}  {failing[name]:7d}")

    # Count the listed and failing endpoints by the unit of the endpoint
    units = collections.Counter(unit_of(end) for _, _, end, _ in rows)
    failing_units = collections.Counter(unit_of(end) for slack, _, end, _ in rows if slack < 0)
    print(f"{'unit':<36} listed  failing")
    for name, count in units.most_common():
        print(f"{name:<36} {count:6d}  {failing_units[name]:7d}")

    # Endpoints of paths that start or end at an SRAM
    for kind, pick in (("launched", lambda start, end: is_macro(start)), ("captured", lambda start, end: is_macro(end))):
        slacks = sorted(slack for slack, start, end, _ in rows if pick(start, end))
        if not slacks:
            print(f"SRAM-{kind} endpoints: none listed")
            continue
        print(f"SRAM-{kind} endpoints: {len(slacks)} listed, worst {slacks[0]:.1f} ps, "
              f"{sum(1 for slack in slacks if slack < 0)} failing, {sum(1 for slack in slacks if slack < 55)} below 55 ps, "
              f"{sum(1 for slack in slacks if slack < 66)} below 66 ps")

    # Count the listed endpoints by slack bin
    edges = [float(edge) for edge in args.bins.split(",")]
    print("slack bin ps        endpoints")
    low = None
    for edge in edges:
        count = sum(1 for slack, *_ in rows if (low is None or slack >= low) and slack < edge)
        label = f"< {edge:g}" if low is None else f"{low:g} to {edge:g}"
        print(f"{label:<19} {count:9d}")
        low = edge
    print(f"total negative slack {sum(slack for slack, *_ in rows if slack < 0):.1f} ps over {sum(1 for slack, *_ in rows if slack < 0)} endpoints")


if __name__ == "__main__":
    main()
