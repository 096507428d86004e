#!/usr/bin/env python3
"""Port timing through a release's Liberty views against its flat timing."""

import argparse
import math
import os
import re
import sys

# Largest difference (ps) between a model figure and the flat one, for a group and for each port
# A correct model differs from flat timing only where its tables are read between their points. Without port
# drivers every check is read at its first entry, so the inputs agree to the tables' 0.01 ps. The output arcs are
# read on the load axis, whose points lie 5.5 fF apart around the 4 fF port load, and on the ports swept with
# set_load the router read them 0.2 to 0.55 fF above the flat load. At the port buffers' 2.3 ps/fF or less that is
# 1.3 ps, and the tables' curvature keeps the interpolation itself under 0.3 ps.
TOLERANCE = 2.0

GROUPS = (
    ("descriptors", re.compile(r"^desc_")),
    ("issue", re.compile(r"^issue\d+_")),
    ("completions", re.compile(r"^cmpl\d+_")),
    ("reports", re.compile(r"^rpt_")),
    ("APB", re.compile(r"^p(sel|enable|write|addr|wdata|rdata|ready|slverr)\b")),
    ("scan data on clk", re.compile(r"^scan_(in|out)\[")),
    ("scan data on pclk", re.compile(r"^scan_(in|out)\[")),
    ("resets", re.compile(r"^(rst_n|presetn)$")),
)
SCAN_CLOCKS = {"scan data on clk": "clk", "scan data on pclk": "pclk"}

# Groups that a timing model cannot carry
# The block bounds its reset inputs by a maximum delay and a hold false path to the reset pins of its synchronizers.
# A model holds no exception to a pin inside it, so it gives recovery and removal arcs that the flat timing never
# checks. The integration notes give the chip's constraint for these ports instead.
NOT_COMPARED = {"resets": "the block's reset exceptions name pins inside it, which a model cannot hold"}
FIGURES = (("input", "setup"), ("input", "hold"), ("output", "setup"), ("output", "hold"))
LINE = re.compile(r"^port (\S+) (input|output) (\S+) (\S+) (\S+) (\S+)(?: \S+ \S+ \S+ \S+)?$")

failures = []


def say(text):
    print(f"compare: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    failures.append(text)


def slack(text):
    if text in ("INF", "-INF"):
        return math.inf if text == "INF" else -math.inf
    return float(text)


def read_table(path):
    """{port: (direction, clocks, domains, setup, hold)}, or None when the table can't be used."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
        return None
    ports = {}
    unparsed = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            match = LINE.match(line)
            try:
                name, direction, clocks, domains, setup, hold = match.groups()
                ports[name] = (direction, clocks, domains, slack(setup), slack(hold))
            except (AttributeError, ValueError):
                unparsed.append(f"{number}: '{line[:80]}'")
    if unparsed:
        fail(f"{path}: {len(unparsed)} unparsed lines, first at line {unparsed[0]}")
        return None
    if not ports:
        fail(f"{path} lists no port")
        return None
    return ports


def group_of(name, domains):
    for group, pattern in GROUPS:
        if pattern.match(name) and SCAN_CLOCKS.get(group, domains) == domains:
            return group
    return None


def untimed(values):
    return all(math.isinf(value) for value in values)


def compare(corner, mode, flat_path, model_path):
    """Rows of the table for one corner and mode."""
    flat = read_table(flat_path)
    model = read_table(model_path)
    if flat is None or model is None:
        return []
    for name in sorted(set(flat) ^ set(model)):
        fail(f"{corner} {mode}: port {name} is in the {'flat' if name in flat else 'model'} table only")

    # Sort the ports into their groups
    members = {group: [] for group, _ in GROUPS}
    for name in sorted(set(flat) & set(model)):
        direction, clocks, domains = flat[name][:3]
        if model[name][0] != direction:
            fail(f"{corner} {mode}: port {name} is an {direction} flat and an {model[name][0]} in the model")
            continue
        if clocks != "-":
            continue
        group = group_of(name, domains)
        if group is not None:
            members[group].append(name)
        elif not untimed(flat[name][3:] + model[name][3:]):
            fail(f"{corner} {mode}: port {name} is timed but belongs to no port group")

    # Compare the worst slack of each figure and every port's own
    rows = []
    for group, _ in GROUPS:
        if not members[group]:
            fail(f"{corner} {mode}: no port of group {group}")
            continue
        if group in NOT_COMPARED:
            say(f"{group} at {corner}, {mode}: not compared, because {NOT_COMPARED[group]}")
            rows.append((group, "not compared", corner, mode, None, None, None, [], len(members[group])))
            continue
        timed = False
        for direction, check in FIGURES:
            names = [name for name in members[group] if flat[name][0] == direction]
            if not names:
                continue
            index = 3 if check == "setup" else 4
            flat_worst = min(flat[name][index] for name in names)
            model_worst = min(model[name][index] for name in names)
            off = []
            for name in names:
                gap = model[name][index] - flat[name][index]
                if math.isinf(flat[name][index]) and flat[name][index] == model[name][index]:
                    continue
                if math.isnan(gap) or math.isinf(gap) or abs(gap) > TOLERANCE:
                    off.append((name, model[name][index], flat[name][index]))
            if math.isinf(flat_worst) and flat_worst == model_worst:
                rows.append((group, f"{direction} {check}", corner, mode, None, None, None, off, len(names)))
                continue
            timed = True
            difference = model_worst - flat_worst
            rows.append((group, f"{direction} {check}", corner, mode, model_worst, flat_worst, difference, off, len(names)))
            label = f"{group} {direction} {check} at {corner}, {mode}"
            if math.isnan(difference) or math.isinf(difference) or abs(difference) > TOLERANCE:
                fail(f"{label}: worst slack {model_worst:.2f} ps through the model, {flat_worst:.2f} ps flat")
            if off:
                worst = sorted(off, key=lambda port: abs(port[1] - port[2]), reverse=True)
                listed = ", ".join(f"{name} {model_slack:.2f}/{flat_slack:.2f}" for name, model_slack, flat_slack in worst[:4])
                fail(f"{label}: {len(off)} of {len(names)} ports outside {TOLERANCE:g} ps (model/flat ps: {listed})")
        if not timed:
            fail(f"{corner} {mode}: group {group} is timed in neither table")
    return rows


def number(value):
    if value is None:
        return "untimed"
    return "inf" if math.isinf(value) else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", help="name of the release for the title")
    parser.add_argument("--flat-dir", required=True, help="folder of the flat tables")
    parser.add_argument("--model-dir", required=True, help="folder of the model tables")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func"])
    args = parser.parse_args()
    say(f"{args.release}: worst port slack through the hand-off Liberty against flat timing, "
        f"tolerance {TOLERANCE:g} ps on every group and port")

    rows = []
    for mode in args.modes:
        for corner in args.corners:
            rows += compare(corner, mode, os.path.join(args.flat_dir, f"flat_{corner}_{mode}.txt"),
                            os.path.join(args.model_dir, f"model_{corner}_{mode}.txt"))

    # Print the table of the release
    print(f"\n{'Port group':<18} {'Figure':<13} {'Corner':<6} {'Mode':<5} {'Model':>9} {'Flat':>9} "
          f"{'Difference':>10} {'Ports off':>9}")
    for group, figure, corner, mode, model_worst, flat_worst, difference, off, count in rows:
        if figure == "not compared":
            print(f"{group:<18} {figure:<13} {corner:<6} {mode:<5} {'-':>9} {'-':>9} {'-':>10} {'-':>9}")
            continue
        print(f"{group:<18} {figure:<13} {corner:<6} {mode:<5} {number(model_worst):>9} {number(flat_worst):>9} "
              f"{number(difference):>10} {f'{len(off)}/{count}':>9}")
    print()

    if failures:
        say(f"{len(failures)} failures, {args.release} views differ from the flat timing: FAIL")
        sys.exit(1)
    say(f"{args.release} views agree with the flat timing within {TOLERANCE:g} ps: PASS")


if __name__ == "__main__":
    main()
