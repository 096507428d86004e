#!/usr/bin/env python3
"""Slack with the full adder's CON to SN arc, which the sign-off timer leaves out."""

import argparse
import math
import os
import re
import sys

# Smallest change (ps) that the arc is said to make
# The tables give slack to 0.01 ps or finer, so a smaller change is rounding.
SMALLEST = 0.01

LINE = re.compile(r"^(block|port (\S+)) (\S+) (\S+) (\S+) (\S+)$")

failures = []


def say(text):
    print(f"arc timing: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    failures.append(text)


def slack(text):
    if text in ("INF", "-INF"):
        return math.inf if text == "INF" else -math.inf
    return float(text)


def read_table(path):
    """(block figures, {port: figures}), each figures (setup, hold, setup without, hold without)."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
        return None, None
    block = None
    ports = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            match = LINE.match(line)
            try:
                figures = tuple(slack(value) for value in match.groups()[2:])
            except (AttributeError, ValueError):
                fail(f"{path}:{number}: unparsed line '{line[:80]}'")
                return None, None
            if match.group(1) == "block":
                block = figures
            else:
                ports[match.group(2)] = figures
    if block is None or not ports:
        fail(f"{path} has no block line or no port")
        return None, None
    return block, ports


def number(value):
    return "-" if math.isinf(value) else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release")
    parser.add_argument("--dir", required=True, help="folder of the CORNER_MODE.txt tables")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()

    say(f"{args.release}: flat slack with the adder's CON to SN arc and without it; every slack with it must be 0 or more")
    print(f"{'Corner':<6} {'Mode':<6} {'Setup':>9} {'without':>9} {'Hold':>9} {'without':>9} {'Ports changed':>14}")
    for corner in args.corners:
        for mode in args.modes:
            block, ports = read_table(os.path.join(args.dir, f"{corner}_{mode}.txt"))
            if block is None:
                continue
            changed = {name: figures for name, figures in ports.items()
                       if any(abs(figures[index] - figures[index + 2]) > SMALLEST
                              for index in (0, 1) if not math.isinf(figures[index]))}
            print(f"{corner:<6} {mode:<6} {number(block[0]):>9} {number(block[2]):>9} {number(block[1]):>9} "
                  f"{number(block[3]):>9} {len(changed):>14}")
            for name, figures in sorted(changed.items(), key=lambda item: min(item[1][0], item[1][1])):
                say(f"{corner} {mode}: {name} setup {number(figures[0])} ps ({number(figures[2])} without), "
                    f"hold {number(figures[1])} ps ({number(figures[3])} without)")
            if block[0] < 0 or block[1] < 0:
                fail(f"{corner} {mode}: worst setup {number(block[0])} ps, hold {number(block[1])} ps with the arc")
            negative = sorted(name for name, figures in ports.items() if figures[0] < 0 or figures[1] < 0)
            if negative:
                fail(f"{corner} {mode}: {len(negative)} ports below zero with the arc, first {negative[:4]}")

    if failures:
        say(f"{len(failures)} failures, {args.release} misses timing with the arc: FAIL")
        sys.exit(1)
    say(f"{args.release} meets setup and hold with the arc at every corner and mode: PASS")


if __name__ == "__main__":
    main()
