#!/usr/bin/env python3
"""Set a timing model's checks at the inputs that the full adder's CON to SN arc reaches."""

import argparse
import math
import os
import re
import sys

# Smallest difference (ps) that counts
# The slacks are written to 0.001 ps or finer, so anything below this is rounding.
SMALLEST = 0.005

ADDER_LINE = re.compile(r"^input (\S+) (rise|fall) (\S+) (\S+) (\S+) (\S+)$")
PORT_LINE = re.compile(r"^port (\S+) (input|output) \S+ \S+ \S+ \S+ (\S+) (\S+) (\S+) (\S+)$")
VALUES = re.compile(r"values\(([^;]*)\);", re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
CHECKS = {"setup": ("setup_rising", "setup_falling"), "hold": ("hold_rising", "hold_falling")}


def say(text):
    print(f"adder arc: {text}", flush=True)


def stop(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def slack(text):
    if text in ("INF", "-INF", "inf", "-inf"):
        return -math.inf if text.startswith("-") else math.inf
    return float(text)


def read_lines(path, pattern):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        stop(f"{path} is missing or empty")
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            match = pattern.match(line)
            if not match:
                stop(f"{path}:{number}: unparsed line '{line[:80]}'")
            try:
                rows.append((match.group(1), match.group(2), [slack(value) for value in match.groups()[2:]]))
            except ValueError:
                stop(f"{path}:{number}: unreadable slack in '{line[:80]}'")
    if not rows:
        stop(f"{path} lists nothing")
    return rows


def affected_checks(path):
    """[(port, edge, check)] whose slack the arc changes."""
    found = []
    for port, edge, (setup_with, hold_with, setup_without, hold_without) in read_lines(path, ADDER_LINE):
        for check, with_arc, without_arc in (("setup", setup_with, setup_without), ("hold", hold_with, hold_without)):
            if math.isinf(with_arc) and math.isinf(without_arc):
                continue
            if math.isinf(with_arc) != math.isinf(without_arc) or abs(with_arc - without_arc) > SMALLEST:
                found.append((port, edge, check))
    return found


def port_slacks(path):
    """{port: {(check, edge): slack}} of the inputs in a port timing table."""
    found = {}
    for port, direction, (max_rise, max_fall, min_rise, min_fall) in read_lines(path, PORT_LINE):
        if direction == "input":
            found[port] = {("setup", "rise"): max_rise, ("setup", "fall"): max_fall,
                           ("hold", "rise"): min_rise, ("hold", "fall"): min_fall}
    return found


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    stop(f"unbalanced group at character {start}")


def groups(text, head):
    """(start, opening brace, end) of each group that begins with head."""
    found = []
    for match in re.finditer(head, text):
        brace = text.index("{", match.end() - 1)
        found.append((match.start(), brace, group_end(text, brace)))
    return found


def shifted(values, extra):
    def add(match):
        return f"{float(match.group(0)) + extra:.3f}".rstrip("0").rstrip(".")
    return NUMBER.sub(add, values)


def patch_pin(pin, port, edge, check, extra):
    """The pin group with extra added to one edge of its setup or hold table."""
    arcs = []
    for start, brace, end in groups(pin, r"timing\(\)\s*\{"):
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", pin[brace:end])
        if kind and kind.group(1) in CHECKS[check]:
            arcs.append((brace, end))
    if len(arcs) != 1:
        stop(f"{port} has {len(arcs)} {check} arcs, so its difference has no single place")
    brace, end = arcs[0]
    body = pin[brace:end]
    tables = groups(body, rf"{edge}_constraint\([^)]*\)\s*\{{")
    if len(tables) != 1:
        stop(f"{port} has {len(tables)} {edge} {check} tables")
    _, table_brace, table_end = tables[0]
    table = body[table_brace:table_end]
    values = VALUES.search(table)
    if not values:
        stop(f"{port} {edge} {check} table has no values")
    table = table[:values.start(1)] + shifted(values.group(1), extra) + table[values.end(1):]
    return pin[:brace] + body[:table_brace] + table + body[table_end:] + pin[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw", help="timing model as written")
    parser.add_argument("adder", help="each input's slack with and without the arc")
    parser.add_argument("flat", help="port timing table of the flat block")
    parser.add_argument("model", help="port timing table of the model as written")
    parser.add_argument("output", help="timing model to write")
    parser.add_argument("--drop-checks", nargs="*", default=[], metavar="PORT",
                        help="inputs whose setup, hold, recovery and removal arcs are left out")
    args = parser.parse_args()

    checks = affected_checks(args.adder)
    flat = port_slacks(args.flat)
    model = port_slacks(args.model)
    say(f"{len(checks)} input checks change with the arc")
    text = open(args.raw).read()
    changed = 0
    for port, edge, check in checks:
        if port not in flat or port not in model:
            stop(f"{port} is missing from the {'flat' if port not in flat else 'model'} table")
        flat_slack = flat[port][(check, edge)]
        model_slack = model[port][(check, edge)]
        if math.isinf(flat_slack) or math.isinf(model_slack):
            stop(f"{port} {edge} {check} is untimed in the {'flat' if math.isinf(flat_slack) else 'model'} table")
        extra = model_slack - flat_slack
        if abs(extra) <= SMALLEST:
            continue
        pins = groups(text, r'pin\("' + re.escape(port) + r'"\)\s*\{')
        if len(pins) != 1:
            stop(f"{args.raw} has {len(pins)} pin groups for {port}")
        start, _, end = pins[0]
        text = text[:start] + patch_pin(text[start:end], port, edge, check, extra) + text[end:]
        changed += 1
        say(f"{port} {edge} {check}: model {model_slack:.2f} ps, flat {flat_slack:.2f} ps, check {extra:+.2f} ps")
    # Leave out the checks of inputs that the block bounds by exceptions to pins inside it
    for port in args.drop_checks:
        pins = groups(text, r'pin\("' + re.escape(port) + r'"\)\s*\{')
        if len(pins) != 1:
            stop(f"{args.raw} has {len(pins)} pin groups for {port}")
        start, _, end = pins[0]
        pin = text[start:end]
        dropped = []
        for arc_start, brace, arc_end in reversed(groups(pin, r"timing\(\)\s*\{")):
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", pin[brace:arc_end])
            if kind and kind.group(1).split("_")[0] in ("setup", "hold", "recovery", "removal"):
                dropped.append(kind.group(1))
                pin = pin[:arc_start] + pin[arc_end:]
        text = text[:start] + pin + text[end:]
        say(f"{port}: left out {len(dropped)} checks ({', '.join(sorted(dropped)) or 'none'})")
    with open(args.output + ".new", "w") as output:
        output.write(text)
    os.replace(args.output + ".new", args.output)
    say(f"{args.output} written, {changed} check tables set from flat timing")


if __name__ == "__main__":
    main()
