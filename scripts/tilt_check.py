#!/usr/bin/env python3
"""Tilt one check table of a timing model along its data transition, keeping its first column."""

import argparse
import os
import re
import sys

from model_adder_arc import CHECKS, NUMBER, VALUES, groups


def say(text):
    print(f"tilt: {text}", flush=True)


def stop(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def template_axis(text, name):
    """Index values of the constrained pin transition in a table template, and whether they run along the rows."""
    templates = groups(text, rf"lu_table_template\({re.escape(name)}\)\s*\{{")
    if len(templates) != 1:
        stop(f"{len(templates)} table templates named {name}")
    _, brace, end = templates[0]
    body = text[brace:end]
    variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))
    axis = [number for number, variable in variables.items() if variable == "constrained_pin_transition"]
    if len(axis) != 1:
        stop(f"template {name} has no single constrained_pin_transition axis")
    index = re.search(rf'index_{axis[0]}\("([^"]*)"\)', body)
    if not index:
        stop(f"template {name} has no index_{axis[0]}")
    return [float(value) for value in index.group(1).split(",")], axis[0] == "2" or len(variables) == 1


def tilted(values, index, along_rows, slope):
    """The rows of a table with slope times the transition above the first index point added."""
    rows = [[float(value) for value in NUMBER.findall(row)] for row in re.findall(r'"([^"]*)"', values)]
    if not rows or any(len(row) != len(rows[0]) for row in rows):
        stop("the table has no rows or rows of unequal length")
    points = len(rows[0]) if along_rows else len(rows)
    if points != len(index):
        stop(f"the table has {points} points of data transition and its template {len(index)}")
    out = []
    for row_number, row in enumerate(rows):
        changed = []
        for column, value in enumerate(row):
            point = index[column] if along_rows else index[row_number]
            changed.append(f"{value + slope * (point - index[0]):.3f}".rstrip("0").rstrip("."))
        out.append('"' + ",".join(changed) + '"')
    return ",\\\n ".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="timing model to read")
    parser.add_argument("port", help="input whose check is tilted")
    parser.add_argument("edge", choices=("rise", "fall"), help="data edge of the check")
    parser.add_argument("check", choices=sorted(CHECKS), help="setup or hold")
    parser.add_argument("slope", type=float, help="ps added per ps of data transition")
    parser.add_argument("output", help="timing model to write")
    args = parser.parse_args()

    if not os.path.isfile(args.model) or os.path.getsize(args.model) == 0:
        stop(f"{args.model} is missing or empty")
    text = open(args.model).read()

    # Find the one table of the check
    pins = groups(text, r'pin\("' + re.escape(args.port) + r'"\)\s*\{')
    if len(pins) != 1:
        stop(f"{args.model} has {len(pins)} pin groups for {args.port}")
    pin_start, _, pin_end = pins[0]
    arcs = []
    for _, brace, end in groups(text[pin_start:pin_end], r"timing\(\)\s*\{"):
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", text[pin_start + brace:pin_start + end])
        if kind and kind.group(1) in CHECKS[args.check]:
            arcs.append((pin_start + brace, pin_start + end))
    if len(arcs) != 1:
        stop(f"{args.port} has {len(arcs)} {args.check} arcs")
    arc_brace, arc_end = arcs[0]
    tables = list(re.finditer(rf"{args.edge}_constraint\((\w+)\)\s*\{{", text[arc_brace:arc_end]))
    if len(tables) != 1:
        stop(f"{args.port} has {len(tables)} {args.edge} {args.check} tables")
    table_start = arc_brace + tables[0].end()
    values = VALUES.search(text, table_start, arc_end)
    if not values:
        stop(f"the {args.port} {args.edge} {args.check} table has no values")

    # Add the slope along the data transition
    index, along_rows = template_axis(text, tables[0].group(1))
    text = text[:values.start(1)] + tilted(values.group(1), index, along_rows, args.slope) + text[values.end(1):]
    with open(args.output + ".new", "w") as output:
        output.write(text)
    os.replace(args.output + ".new", args.output)
    say(f"{args.output} written, {args.port} {args.edge} {args.check} tilted by {args.slope:g} ps/ps "
        f"from {index[0]:g} ps to {index[-1]:g} ps of data transition")


if __name__ == "__main__":
    main()
