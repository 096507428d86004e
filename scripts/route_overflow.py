#!/usr/bin/env python3
"""Read the global router's final congestion table from a log, print each layer's usage, and fail on overflow.

A log without the table, a table without a Total row, or a row that does not parse fails as well.
"""
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: route_overflow.py LOG")
    path = sys.argv[1]
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"overflow: FAIL, {error}")
    starts = [number for number, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        sys.exit(f"overflow: FAIL, no final congestion report in {path}")
    rows = {}
    for line in lines[starts[-1] + 1:]:
        if line.startswith(("Layer", "---")) or not line.strip():
            if rows and "Total" in rows:
                break
            continue
        match = re.fullmatch(r"(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", line.strip())
        if not match:
            sys.exit(f"overflow: FAIL, unparsed line in the congestion report: {line.strip()}")
        rows[match.group(1)] = (float(match.group(4)), int(match.group(7)))
        if match.group(1) == "Total":
            break
    if "Total" not in rows:
        sys.exit(f"overflow: FAIL, the congestion report in {path} has no Total row")
    for layer, (usage, overflow) in rows.items():
        print(f"overflow: {layer:5s} usage {usage:6.2f}%, overflow {overflow}")
    total = rows["Total"][1]
    if total > 0:
        print(f"overflow: FAIL, {total} gcell edges over capacity")
        return 1
    print("overflow: pass, global routing has no overflow")
    return 0


if __name__ == "__main__":
    sys.exit(main())
