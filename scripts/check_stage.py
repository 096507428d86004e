#!/usr/bin/env python3
"""Stage log check: constraints that match nothing, and the stage's own checks."""

import re
import sys

# Timer warnings that a constraint named nothing or was dropped
UNMATCHED = re.compile(r"\[WARNING STA-\d+\].*(not found|does nothing|is dropped|matches nothing)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_stage.py LOG")
    print(f"stage: reading {sys.argv[1]}", flush=True)
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: {error}")

    unmatched = [line for line in lines if UNMATCHED.search(line)]
    for line in unmatched:
        print(f"FAIL: {line}")
    passed = [line for line in lines if line.startswith("checks:") and line.endswith("pass")]
    if not passed:
        print("FAIL: the stage's own checks did not report a pass")
    if unmatched or not passed:
        sys.exit(1)
    print(f"stage: no unmatched constraint; {passed[-1]}")


if __name__ == "__main__":
    main()
