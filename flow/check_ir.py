#!/usr/bin/env python3
"""Worst static drop of the top's own cells and memories, from the sign-off run's node voltages.

The sign-off command's ir check puts each hardened tile's whole current on
one node, so its figure at the top measures the tile's pin model. This reads
the node voltages that the command writes (ir/NET.voltage.csv) and judges
every node but the tiles' against the top's share of the drop.
"""

import csv
import sys
from pathlib import Path

SUPPLY_V = 0.7
SHARE_PCT = 2.0
BLOCKS = ("u_tile_",)


def worst(path, ground):
    rows = 0
    found = None
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            rows += 1
            if row["Instance"].startswith(BLOCKS):
                continue
            volts = float(row["Voltage"])
            drop = volts if ground else SUPPLY_V - volts
            if found is None or drop > found[0]:
                found = (drop, row["Instance"], row["X location"], row["Y location"])
    if found is None:
        raise ValueError(f"{path}: {rows} rows, none of the top's own")
    return found


def main(folder):
    failed = 0
    for net, ground in (("VDD", False), ("VSS", True)):
        path = Path(folder) / f"{net}.voltage.csv"
        if not path.exists():
            print(f"FAIL {net}: no node voltages in {path}")
            failed += 1
            continue
        drop, name, x, y = worst(path, ground)
        pct = 100 * drop / SUPPLY_V
        verdict = "pass" if pct <= SHARE_PCT else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {net}: {pct:.2f}% ({1000 * drop:.1f} mV) at {name} ({x}, {y}), "
              f"at most {SHARE_PCT}%, tiles' nodes left out")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
