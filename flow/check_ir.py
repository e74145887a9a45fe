#!/usr/bin/env python3
"""Worst static drop of the top's own grid, from the sign-off run's node voltages.

The sign-off command's ir check joins each hardened tile's whole current to
one row of nodes on the tile's M5 pins, across the tile's middle, so its
figure at a tile also holds the drop along those pins to the nearest via of
the top. This reads the node voltages and segment currents that the command
writes (ir/NET.voltage.csv, NET.current.csv) and judges two kinds of node
against the top's share of the drop: the top's own cells and memories, and
the junctions where the top's via stacks land on a tile's M5 pins. A
junction's voltage is the tile node's less the drop along the pin segment
between them, at the command's M5 resistance and the pin width of the
tile's LEF.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

SUPPLY_V = 0.7
SHARE_PCT = 2.0
BLOCKS = ("u_tile_",)


def own_worst(path, ground):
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


def tile_nodes(path, ground):
    nodes = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["Instance"].startswith(BLOCKS):
                volts = float(row["Voltage"])
                nodes[row["Instance"]] = (volts if ground else SUPPLY_V - volts,
                                          float(row["X location"]), float(row["Y location"]))
    if not nodes:
        raise ValueError(f"{path}: no tile node")
    return nodes


def sheet_ohms(script, layer):
    text = Path(script).read_text()
    found = re.search(r'set ::so::ohms \[list (.*)\]', text)
    if not found:
        raise ValueError(f"{script}: no layer resistances")
    values = re.findall(r'"([^"]*)"', found.group(1))
    table = dict(zip(values[0::2], values[1::2]))
    if layer not in table:
        raise ValueError(f"{script}: no resistance for {layer}")
    return float(table[layer])


def tile_width(lef):
    found = re.search(r"SIZE\s+(\S+)\s+BY", Path(lef).read_text())
    if not found:
        raise ValueError(f"{lef}: no SIZE")
    return float(found.group(1))


def pin_width(lef, net):
    text = Path(lef).read_text()
    found = re.search(rf"PIN {net}\b(.*?)END {net}\b", text, re.S)
    if not found:
        raise ValueError(f"{lef}: no pin {net}")
    widths = set()
    for x0, y0, x1, y1 in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", found.group(1)):
        if float(y1) - float(y0) > 1.0:
            widths.add(round(float(x1) - float(x0), 4))
    if len(widths) != 1:
        raise ValueError(f"{lef}: pin {net} straps of widths {sorted(widths)}")
    return widths.pop()


def tile_spans(def_path, width):
    spans = []
    units = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            found = re.match(r"\s*- (u_tile_\S+) rtt_tile \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
            if found:
                if units is None:
                    raise ValueError(f"{def_path}: no units ahead of the components")
                left = int(found.group(2)) / units
                spans.append((left, left + width))
            if line.startswith("END COMPONENTS"):
                break
    if not spans:
        raise ValueError(f"{def_path}: no tile placed")
    return spans


def junction_worst(folder, net, ground, lef, def_path):
    nodes = tile_nodes(folder / f"{net}.voltage.csv", ground)
    rows = {round(y, 4) for _, _, y in nodes.values()}
    ohms_per_um = sheet_ohms(folder / f"{net}.tcl", "M5") / pin_width(lef, net)
    spans = tile_spans(def_path, tile_width(lef))
    # Pin segments that leave a tile node's row, and the M5 nodes with a via up
    segments = []
    vias = set()
    with open(folder / f"{net}.current.csv", newline="") as handle:
        reader = csv.reader(handle)
        next(reader)
        for layer0, x0, y0, layer1, x1, y1, amps in reader:
            if layer0 == "M5" and layer1 == "M6":
                vias.add((x0, y0))
            elif layer0 == "M5" and layer1 == "M5" and x0 == x1 \
                    and any(left < float(x0) < right for left, right in spans):
                for start, end in ((y0, y1), (y1, y0)):
                    if round(float(start), 4) in rows:
                        segments.append((x0, float(start), end, abs(float(y1) - float(y0)), float(amps)))
    if not segments:
        raise ValueError(f"{folder}: no pin segment leaves a tile node's row")
    worst = None
    for x, start, end, length, amps in segments:
        if (x, end) not in vias:
            raise ValueError(f"{folder}: the pin segment from ({x}, {start}) ends at ({x}, {end}), where no via of the top lands")
        in_row = [name for name in nodes if round(nodes[name][2], 4) == round(start, 4)]
        name = min(in_row, key=lambda one: abs(nodes[one][1] - float(x)))
        drop = nodes[name][0]
        junction = drop - amps * length * ohms_per_um
        if worst is None or junction > worst[0]:
            worst = (junction, drop, name, x, end)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the sign-off run's ir folder")
    parser.add_argument("--tile-lef", required=True, help="the tile's LEF, for its size and pin width")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's DEF, for the tiles' places")
    args = parser.parse_args()
    folder = Path(args.folder)
    failed = 0
    for net, ground in (("VDD", False), ("VSS", True)):
        voltages = folder / f"{net}.voltage.csv"
        if not voltages.exists():
            print(f"FAIL {net}: no node voltages in {voltages}")
            failed += 1
            continue
        drop, name, x, y = own_worst(voltages, ground)
        pct = 100 * drop / SUPPLY_V
        verdict = "pass" if pct <= SHARE_PCT else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {net}: {pct:.2f}% ({1000 * drop:.1f} mV) at {name} ({x}, {y}), "
              f"at most {SHARE_PCT}%, tiles' nodes left out")

        junction, node, tile, x, y = junction_worst(folder, net, ground, args.tile_lef, args.def_path)
        pct = 100 * junction / SUPPLY_V
        verdict = "pass" if pct <= SHARE_PCT else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {net}: {pct:.2f}% ({1000 * junction:.1f} mV) where the top lands on "
              f"{tile}'s pins ({x}, {y}), at most {SHARE_PCT}%; the command's tile node reads "
              f"{100 * node / SUPPLY_V:.2f}% ({1000 * node:.1f} mV)")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, StopIteration) as error:
        print(f"FAIL {error}")
        sys.exit(1)
