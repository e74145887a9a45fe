#!/usr/bin/env python3
"""Where the DRC windows of the top's sign-off runs lie.

The sign-off command runs its deck on a draw of the die's windows and names
them only by number. Each window's report (drc/windowN.lyrdb) holds its
markers, those of the rules that stock blocks break too among them, so the
centre of a window's markers places it on the die's grid of windows. Usage:
drc_windows.py NAME FOLDER [NAME FOLDER ...], with each run's drc folder.
"""

import glob
import itertools
import re
import sys
from collections import Counter

DIE = (861.03, 198.18)
GRID = (87, 20)
PITCH = (DIE[0] / GRID[0], DIE[1] / GRID[1])

# Columns of the strip, from its floorplan: AXI column, tiles 0 to 3, hub, tiles 4 to 7
REGIONS = ((28.08, "AXI column"), (365.47, "tiles 0 to 3"), (522.5, "hub"), (DIE[0], "tiles 4 to 7"))


def windows(folder):
    placed = set()
    reports = sorted(glob.glob(f"{folder}/window*.lyrdb"))
    if not reports:
        raise SystemExit(f"no window reports in {folder}")
    for path in reports:
        xs = []
        ys = []
        for found in re.finditer(r"<value>polygon: \(([^)]*)\)", open(path).read()):
            for point in found.group(1).split(";"):
                x, y = point.split(",")
                xs.append(float(x))
                ys.append(float(y))
        if not xs:
            raise SystemExit(f"{path}: no marker to place the window by")
        centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        placed.add((int(centre[0] // PITCH[0]), int(centre[1] // PITCH[1])))
    return len(reports), placed


def region(window):
    x = (window[0] + 0.5) * PITCH[0]
    return next(name for edge, name in REGIONS if x < edge)


def main(arguments):
    runs = {}
    for name, folder in zip(arguments[0::2], arguments[1::2]):
        count, placed = windows(folder)
        runs[name] = placed
        shares = Counter(region(window) for window in placed)
        print(f"{name}: {count} windows, {len(placed)} placed: "
              + ", ".join(f"{shares[label]} in the {label}" for _, label in REGIONS))
    every = set().union(*runs.values())
    print(f"all runs: {len(every)} distinct windows of {GRID[0] * GRID[1]}")
    for first, second in itertools.combinations(runs, 2):
        print(f"{first} and {second} share {len(runs[first] & runs[second])}")


if __name__ == "__main__":
    main(sys.argv[1:])
