#!/usr/bin/env python3
"""Copy of a netlist with scan_out turned from a port into a wire."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: strip_scan.py NETLIST COPY")
    print(f"strip: {sys.argv[1]} to {sys.argv[2]}")
    text = open(sys.argv[1]).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header or "scan_out" not in header.group(1):
        sys.exit("strip: no scan_out in the module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = ", ".join(port for port in ports if port != "scan_out")
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)", r"\1wire\2", text, flags=re.M)
    if count != 1:
        sys.exit("strip: no single declaration of scan_out")
    open(sys.argv[2], "w").write(text)
    print("strip: scan_out is a wire in the copy")


if __name__ == "__main__":
    main()
