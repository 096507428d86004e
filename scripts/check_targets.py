#!/usr/bin/env python3
"""Targets of the final layout that the sign-off command does not measure."""

import argparse
import os
import re
import subprocess
import sys
from collections import Counter

from check_floorplan import CheckError, read_def
from scan_shift_sim import ScanError, read_netlist

SLVT_LIMIT_PCT = 28.0
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def flavor_counts(masters):
    """Standard cells by threshold flavor, physical-only cells left out."""
    counts = Counter()
    for master, count in masters.items():
        flavor = FLAVOR.search(master)
        if flavor and not PHYSICAL_ONLY.match(master):
            counts[flavor.group(1)] += count
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final layout")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--floorplan", required=True, help="design at the floorplan")
    parser.add_argument("--settings", nargs="+", required=True, help="flow settings, later files over earlier ones")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--limits", required=True, help="locked limits with the goal on die_area_um2")
    args = parser.parse_args()

    failures = []

    def report(passed, text):
        print(f"targets: {text}: {'PASS' if passed else 'FAIL'}", flush=True)
        if not passed:
            failures.append(text)

    # Threshold mix in the layout and the netlist
    try:
        for path in (args.layout, args.netlist):
            if not os.path.isfile(path):
                raise OSError(f"no file {path}")
        print(f"targets: reading {args.layout}", flush=True)
        layout = read_def(args.layout)
        layout_counts = flavor_counts(Counter(component["master"] for component in layout["components"].values()))
        print(f"targets: reading {args.netlist}", flush=True)
        netlist = read_netlist(args.netlist)
        netlist_counts = flavor_counts(Counter(master for master, _ in netlist["instances"].values()))
        for source, counts in (("layout", layout_counts), ("netlist", netlist_counts)):
            cells = sum(counts.values())
            if cells == 0:
                raise CheckError(f"the {source} has no standard cells")
            share = 100.0 * counts["SL"] / cells
            report(share <= SLVT_LIMIT_PCT, f"SLVT {counts['SL']} of {cells} standard cells in the {source}, "
                                            f"{share:.1f}% for at most {SLVT_LIMIT_PCT:.0f}%")
        report(layout_counts == netlist_counts, "layout and netlist hold the same cells of each flavor "
               f"({dict(layout_counts)} and {dict(netlist_counts)})")
    except (OSError, CheckError, ScanError, ValueError, KeyError, IndexError) as error:
        report(False, f"threshold mix could not be measured ({error})")

    # Outline ratio and starting utilization, with the other floorplan targets
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py"),
               "--def", args.layout, "--floorplan", args.floorplan, "--settings"] + args.settings + ["--lef"] + args.lef + ["--limits", args.limits]
    print("targets: running the floorplan check", flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in result.stdout.splitlines():
        if re.search(r"outline|utilization|FAIL|could not", line):
            print(f"  {line}", flush=True)
    report(result.returncode == 0, f"floorplan check exited with {result.returncode}")

    if failures:
        print(f"targets: {len(failures)} failed", flush=True)
        sys.exit(1)
    print("targets: every target met", flush=True)


if __name__ == "__main__":
    main()
