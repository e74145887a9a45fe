#!/usr/bin/env python3
"""Where the DRC windows of a level's sign-off runs lie.

The sign-off command runs its deck on a draw of the die's windows and names
them only by number. Each window's report (drc/windowN.lyrdb) holds its
markers, those of the rules that stock blocks break too among them, so the
centre of a window's markers places it on the die's grid of windows. Usage:

  drc_windows.py [--level LEVEL] [--coverage] [--wire DEF] [--eco REPORT DEF BASE] NAME FOLDER [NAME FOLDER ...]

with each run's drc folder. LEVEL is alloa_rtt (the default) or rtt_tile.
With --coverage, each run is told how many distinct windows the runs up to
it have drawn, and the windows that no run drew are listed. With --wire, the
signal wire of the routed DEF is measured in each window, and the windows,
ranked by it into fifths, are told how often the runs drew them, so that the
draw's preference shows. With --eco, the
ECO stage's report (eco.txt) names the cells that it added (fill left out)
and the nets that it routed again; the routed DEF places them. Nets whose
wiring differs between the base's DEF (BASE) and DEF count too, since the
router also moves its neighbours' wires, placed by both DEFs. Each run is
told how many of the windows that they touch it drew.
"""

import glob
import itertools
import math
import re
import sys
from collections import Counter

# Die and regions of each level. The sign-off command splits the die evenly
# into ceil(size / 10 um) windows in each direction.
LEVELS = {
    # Columns of the strip, from its floorplan: the AXI column, nine channels
    # of 10.8 um, the tiles (76.248 um, at a pitch of 87.048 um) and the hub
    "alloa_rtt": ((861.03, 198.18), 0,
                  ((17.28, "AXI column"), (28.08, "channels"),
                   *((28.08 + 87.048 * tile + edge, name) for tile in range(4)
                     for edge, name in ((76.248, "tiles 0 to 3"), (87.048, "channels"))),
                   (511.704, "hub"), (522.504, "channels"),
                   *((522.504 + 87.048 * tile + edge, name) for tile in range(4)
                     for edge, name in ((76.248, "tiles 4 to 7"), (87.048, "channels"))))),
    # Rows of the tile. Its modules spread over its whole height, so the
    # regions are plain thirds.
    "rtt_tile": ((76.248, 194.94), 1,
                 ((64.98, "south third"), (129.96, "middle third"), (194.94, "north third"))),
}


def use_level(name):
    global DIE, GRID, PITCH, AXIS, REGIONS, LABELS
    if name not in LEVELS:
        raise SystemExit(f"no level {name}; known: {', '.join(LEVELS)}")
    DIE, AXIS, REGIONS = LEVELS[name]
    LABELS = list(dict.fromkeys(name for _, name in REGIONS))
    GRID = tuple(math.ceil(size / 10) for size in DIE)
    PITCH = (DIE[0] / GRID[0], DIE[1] / GRID[1])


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


def section(report, title):
    """The indented names under one heading of the ECO stage's report"""
    names = []
    inside = False
    for line in open(report):
        if not line.startswith("  "):
            inside = line.strip() == title
        elif inside:
            names.append(line.strip())
    return names


def window_of(x, y):
    return (min(int(x // PITCH[0]), GRID[0] - 1), min(int(y // PITCH[1]), GRID[1] - 1))


def net_statements(def_path):
    """Each net's DEF statement, by name, and the DEF's units per micron"""
    text = open(def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    statements = {}
    for statement in text[text.index("\nNETS"):text.index("END NETS")].split(";"):
        head = re.match(r"\s*- (\S+)", statement)
        if head:
            statements[head.group(1)] = statement
    return text, scale, statements


def wiring(statement):
    return statement[statement.index("+ ROUTED"):] if "+ ROUTED" in statement else ""


def wire_windows(statement, scale):
    touched = set()
    x = y = None
    for point in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", wiring(statement)):
        # a "*" repeats the previous point's coordinate
        x = x if point.group(1) == "*" else int(point.group(1)) / scale
        y = y if point.group(2) == "*" else int(point.group(2)) / scale
        touched.add(window_of(x, y))
    return touched


def wire_lengths(def_path):
    """Signal wire in each window, in um, from the routed segments of a DEF"""
    _, scale, statements = net_statements(def_path)
    lengths = Counter()
    for name, statement in statements.items():
        if "+ USE POWER" in statement or "+ USE GROUND" in statement:
            continue
        for path in re.split(r"\bNEW\b", wiring(statement)):
            points = []
            x = y = None
            for point in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", path):
                x = x if point.group(1) == "*" else int(point.group(1)) / scale
                y = y if point.group(2) == "*" else int(point.group(2)) / scale
                points.append((x, y))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                length = abs(x1 - x0) + abs(y1 - y0)
                steps = max(1, math.ceil(length))
                for step in range(steps):
                    share = (step + 0.5) / steps
                    lengths[window_of(x0 + (x1 - x0) * share, y0 + (y1 - y0) * share)] += length / steps
    return lengths


def eco_windows(report, def_path, base_path):
    """Windows that hold a cell added by the ECO, or a wire that it changed"""
    cells = {name for name in section(report, "added") if not name.startswith("FILLER")}
    listed = set(section(report, "nets rerouted"))
    if not cells or not listed:
        raise SystemExit(f"{report}: no added cell or rerouted net listed")
    text, scale, after = net_statements(def_path)
    _, base_scale, before = net_statements(base_path)
    touched = set()
    found_cells = set()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for found in re.finditer(r"- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
        if found.group(1) in cells:
            found_cells.add(found.group(1))
            touched.add(window_of(int(found.group(2)) / scale, int(found.group(3)) / scale))
    missing = (cells - found_cells) | (listed - set(after))
    if missing:
        raise SystemExit(f"{def_path}: {len(missing)} ECO names not found, e.g. {sorted(missing)[:3]}")
    unrouted = sorted(name for name in listed if not wiring(after[name]))
    if unrouted:
        raise SystemExit(f"{def_path}: {len(unrouted)} rerouted nets have no routing, e.g. {unrouted[:3]}")
    changed = {name for name in set(after) | set(before)
               if wiring(after.get(name, "")) != wiring(before.get(name, ""))}
    for name in listed | changed:
        touched |= wire_windows(after.get(name, ""), scale)
        touched |= wire_windows(before.get(name, ""), base_scale)
    return len(cells), len(listed), len(changed - listed), touched


def region(window):
    centre = (window[AXIS] + 0.5) * PITCH[AXIS]
    return next(name for edge, name in REGIONS if centre < edge)


def span(window, axis):
    return f"{window[axis] * PITCH[axis]:.3f} to {(window[axis] + 1) * PITCH[axis]:.3f}"


def main(arguments):
    level = "alloa_rtt"
    if arguments[:1] == ["--level"]:
        level = arguments[1]
        arguments = arguments[2:]
    use_level(level)
    coverage = arguments[:1] == ["--coverage"]
    if coverage:
        arguments = arguments[1:]
    wire = None
    if arguments[:1] == ["--wire"]:
        wire = wire_lengths(arguments[1])
        arguments = arguments[2:]
    eco = None
    if arguments[:1] == ["--eco"]:
        cells, listed, others, touched = eco_windows(*arguments[1:4])
        arguments = arguments[4:]
        eco = (cells, listed, touched)
        print(f"ECO: {cells} cells, {listed} rerouted nets and {others} other nets with changed wires "
              f"touch {len(touched)} windows")
    if not arguments or len(arguments) % 2:
        raise SystemExit(__doc__)
    runs = {}
    drawn = set()
    for name, folder in zip(arguments[0::2], arguments[1::2]):
        count, placed = windows(folder)
        runs[name] = placed
        shares = Counter(region(window) for window in placed)
        print(f"{name}: {count} windows, {len(placed)} placed: "
              + ", ".join(f"{shares[label]} in the {label}" for label in LABELS))
        if coverage:
            print(f"{name}: {len(placed - drawn)} new, {len(drawn | placed)} distinct so far")
            drawn |= placed
        if eco:
            print(f"{name}: drew {len(placed & eco[2])} of the ECO's {len(eco[2])} windows")
    every = set().union(*runs.values())
    print(f"all runs: {len(every)} distinct windows of {GRID[0] * GRID[1]}")
    if eco:
        print(f"all runs: drew {len(every & eco[2])} of the ECO's {len(eco[2])} windows, "
              f"missed {sorted(eco[2] - every)}")
    for first, second in itertools.combinations(runs, 2):
        print(f"{first} and {second} share {len(runs[first] & runs[second])}")
    if coverage:
        left = sorted(set(itertools.product(range(GRID[0]), range(GRID[1]))) - every,
                      key=lambda window: (window[1], window[0]))
        shares = Counter(region(window) for window in left)
        print(f"unchecked: {len(left)} windows: "
              + ", ".join(f"{shares[label]} in the {label}" for label in LABELS))
        for window in left:
            print(f"  {window[0]},{window[1]}  x {span(window, 0)} um, y {span(window, 1)} um"
                  + (f", {wire[window]:.0f} um of signal wire" if wire is not None else ""))
    if wire is not None:
        every_window = sorted(itertools.product(range(GRID[0]), range(GRID[1])), key=lambda window: wire[window])
        fifth = len(every_window) / 5
        print(f"signal wire by fifths of the {len(every_window)} windows, and how often the {len(runs)} runs drew them:")
        for rank in range(5):
            group = every_window[round(rank * fifth):round((rank + 1) * fifth)]
            drawn_times = sum(sum(window in placed for placed in runs.values()) for window in group)
            never = sum(not any(window in placed for placed in runs.values()) for window in group)
            print(f"  fifth {rank + 1}: {wire[group[0]]:.0f} to {wire[group[-1]]:.0f} um, "
                  f"drawn {drawn_times / (len(group) * len(runs)):.1%} of the time, {never} never drawn")


if __name__ == "__main__":
    main(sys.argv[1:])
