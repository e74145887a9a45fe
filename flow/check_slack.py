#!/usr/bin/env python3
"""Fails when a level's placed worst slack is negative and signoff/pending has no row for it."""

import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main(level, report, pending):
    text = Path(report).read_text()
    found = re.search(r"^worst slack max\s+(-?[0-9.]+)\s*$", text, re.M)
    if not found:
        print(f"{level}: no worst slack in {report}")
        return 1
    slack = float(found.group(1))
    key = f"{level}.placed_slack"
    if slack >= 0:
        print(f"{level}: placed worst slack {slack:.1f} ps")
        return 0
    if key in pending_keys(Path(pending)):
        print(f"{level}: placed worst slack {slack:.1f} ps, listed as {key} in {pending}")
        return 0
    print(f"{level}: placed worst slack {slack:.1f} ps, and {pending} has no row {key}")
    return 1


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:4]))
