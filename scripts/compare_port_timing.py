#!/usr/bin/env python3
"""Port timing through a release's Liberty views against its flat timing."""

import argparse
import math
import os
import re
import sys

# Largest difference (ps) between a model figure and the flat one, for a group and for each port
# A correct model differs from flat timing only where its tables are read between their points. At the bare point
# every check is read at its first entry, so the inputs agree to the tables' 0.01 ps. The output arcs are read on the
# load axis, whose points lie 5.5 fF apart around the 4 fF port load, and on the ports swept with set_load the router
# read them 0.2 to 0.55 fF above the flat load. At the port buffers' 2.3 ps/fF or less that is 1.3 ps, and the
# tables' curvature keeps the interpolation itself under 0.3 ps. The driven point reads the checks between their
# transition points as well, with the same tolerance.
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
listed_misses = {}
missed = set()


def say(text):
    print(f"compare: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    failures.append(text)


def slack(text):
    if text in ("INF", "-INF"):
        return math.inf if text == "INF" else -math.inf
    return float(text)


def table_name(kind, corner, mode, point):
    """File name of a port table, the bare point keeping the names from before the second point."""
    return f"{kind}_{corner}_{mode}{'' if point == 'bare' else '_' + point}.txt"


def read_table(path, kind, at):
    """{port: (direction, clocks, domains, setup, hold)}, or None when the table can't be used."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
        return None
    ports = {}
    unparsed = []
    with open(path) as table:
        title = table.readline().rstrip("\n")
        if not title.startswith(f"# {kind} timing of ") or f" at {at}, constraints " not in title:
            fail(f"{path} is no {kind} table at {at}: its title is '{title[:120]}'")
            return None
        for number, line in enumerate(table, 2):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            match = LINE.match(line)
            try:
                name, direction, clocks, domains, setup, hold = match.groups()
                if name in ports:
                    raise ValueError(f"second line of {name}")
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


def compare(corner, mode, point, flat_path, model_path):
    """Rows of the table for one corner, mode and operating point, and the port farthest from flat timing."""
    at = f"{corner}, {mode}, {point} point"
    flat = read_table(flat_path, "flat", at)
    model = read_table(model_path, "model", at)
    if flat is None or model is None:
        return [], None
    for name in sorted(set(flat) ^ set(model)):
        fail(f"{at}: port {name} is in the {'flat' if name in flat else 'model'} table only")

    # Sort the ports into their groups
    members = {group: [] for group, _ in GROUPS}
    for name in sorted(set(flat) & set(model)):
        direction, clocks, domains = flat[name][:3]
        if model[name][0] != direction:
            fail(f"{at}: port {name} is an {direction} flat and an {model[name][0]} in the model")
            continue
        if clocks != "-":
            continue
        group = group_of(name, domains)
        if group is not None:
            members[group].append(name)
        elif not untimed(flat[name][3:] + model[name][3:]):
            fail(f"{at}: port {name} is timed but belongs to no port group")

    # Compare the worst slack of each figure and every port's own
    rows = []
    farthest = None
    for group, _ in GROUPS:
        if not members[group]:
            fail(f"{at}: no port of group {group}")
            continue
        if group in NOT_COMPARED:
            say(f"{group} at {at}: not compared, because {NOT_COMPARED[group]}")
            rows.append((group, "not compared", corner, mode, None, None, None, [], len(members[group])))
            continue
        timed = False
        for direction, check in FIGURES:
            names = [name for name in members[group] if flat[name][0] == direction]
            if not names:
                continue

            # Report the listed misses apart, and judge the group without them
            for name in [name for name in names if (point, name) in listed_misses]:
                index = 3 if check == "setup" else 4
                gap = model[name][index] - flat[name][index]
                if math.isnan(gap) or math.isinf(gap) or abs(gap) > TOLERANCE:
                    missed.add((point, name))
                    say(f"MISS (listed): {name} {direction} {check} at {at}: model {model[name][index]:.2f} ps, "
                        f"flat {flat[name][index]:.2f} ps, {gap:+.2f} ps; {listed_misses[point, name]}")
                names = [other for other in names if other != name]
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
                if not math.isnan(gap) and (farthest is None or abs(gap) > abs(farthest[0])):
                    farthest = (gap, name, f"{direction} {check}")
            if math.isinf(flat_worst) and flat_worst == model_worst:
                rows.append((group, f"{direction} {check}", corner, mode, None, None, None, off, len(names)))
                continue
            timed = True
            difference = model_worst - flat_worst
            rows.append((group, f"{direction} {check}", corner, mode, model_worst, flat_worst, difference, off, len(names)))
            label = f"{group} {direction} {check} at {at}"
            if math.isnan(difference) or math.isinf(difference) or abs(difference) > TOLERANCE:
                fail(f"{label}: worst slack {model_worst:.2f} ps through the model, {flat_worst:.2f} ps flat")
            if off:
                worst = sorted(off, key=lambda port: abs(port[1] - port[2]), reverse=True)
                listed = ", ".join(f"{name} {model_slack:.2f}/{flat_slack:.2f}" for name, model_slack, flat_slack in worst[:4])
                fail(f"{label}: {len(off)} of {len(names)} ports outside {TOLERANCE:g} ps (model/flat ps: {listed})")
        if not timed:
            fail(f"{at}: group {group} is timed in neither table")
    return rows, farthest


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
    parser.add_argument("--points", nargs="+", default=["bare"], help="operating points, each with tables of its own")
    parser.add_argument("--listed-miss", nargs=3, action="append", default=[], metavar=("POINT", "PORT", "REASON"),
                        help="a port known to miss the tolerance at a point, reported as a miss and judged apart")
    args = parser.parse_args()
    for point, port, reason in args.listed_miss:
        if point not in args.points:
            fail(f"listed miss {port} names the point {point}, which is not compared")
        listed_misses[point, port] = reason
    say(f"{args.release}: worst port slack through the hand-off Liberty against flat timing, "
        f"tolerance {TOLERANCE:g} ps on every group and port")

    failed_points = []
    for point in args.points:
        before = len(failures)
        rows = []
        farthest = {}
        for mode in args.modes:
            for corner in args.corners:
                found, farthest[corner, mode] = compare(
                    corner, mode, point, os.path.join(args.flat_dir, table_name("flat", corner, mode, point)),
                    os.path.join(args.model_dir, table_name("model", corner, mode, point)))
                rows += found

        # Print the table of the point
        print(f"\n{args.release} at the {point} point")
        print(f"{'Port group':<18} {'Figure':<13} {'Corner':<6} {'Mode':<5} {'Model':>9} {'Flat':>9} "
              f"{'Difference':>10} {'Ports off':>9}")
        for group, figure, corner, mode, model_worst, flat_worst, difference, off, count in rows:
            if figure == "not compared":
                print(f"{group:<18} {figure:<13} {corner:<6} {mode:<5} {'-':>9} {'-':>9} {'-':>10} {'-':>9}")
                continue
            print(f"{group:<18} {figure:<13} {corner:<6} {mode:<5} {number(model_worst):>9} {number(flat_worst):>9} "
                  f"{number(difference):>10} {f'{len(off)}/{count}':>9}")
        print()

        # Give the largest group and port difference of each corner and mode
        for mode in args.modes:
            for corner in args.corners:
                differences = [abs(row[6]) for row in rows if row[2:4] == (corner, mode) and row[6] is not None]
                port = farthest[corner, mode]
                if not differences or port is None:
                    say(f"{args.release} at {corner}, {mode}, {point} point: no group compared")
                    continue
                say(f"{args.release} at {corner}, {mode}, {point} point: largest group difference {max(differences):.2f} ps, "
                    f"largest port difference {number(abs(port[0]))} ps ({port[1]} {port[2]})")
        if len(failures) > before:
            failed_points.append(point)
            say(f"{args.release} at the {point} point: {len(failures) - before} failures: FAIL")
        else:
            say(f"{args.release} at the {point} point: every group and port within {TOLERANCE:g} ps: PASS")

    # A listed miss that no longer misses must leave the list
    for point, port in sorted(set(listed_misses) - missed):
        fail(f"listed miss {port} at the {point} point is within {TOLERANCE:g} ps at every corner and mode; remove it from the list")
    if missed:
        say(f"{args.release}: {len(missed)} listed misses, {', '.join(f'{port} at the {point} point' for point, port in sorted(missed))}")

    if failures:
        say(f"{len(failures)} failures at the {' and '.join(failed_points)} point{'s' if len(failed_points) > 1 else ''}, "
            f"{args.release} views differ from the flat timing: FAIL")
        sys.exit(1)
    if missed:
        say(f"{args.release} views agree with the flat timing within {TOLERANCE:g} ps at the {' and '.join(args.points)} "
            f"point{'s' if len(args.points) > 1 else ''} except at {len(missed)} listed misses: PASS WITH LISTED MISSES")
        return
    say(f"{args.release} views agree with the flat timing within {TOLERANCE:g} ps at the {' and '.join(args.points)} "
        f"point{'s' if len(args.points) > 1 else ''}: PASS")


if __name__ == "__main__":
    main()
