#!/usr/bin/env python3
"""Where the power goes, from one sign-off power run.

Reads the run's power/instances.tsv, power/clocks.log (the groups that the
run gave each instance), activity/activity.tcl (each pin's toggle rate) and
layout/final.v, and prints power by group and by unit, the share of each
unit's register clock pins that its clock gates hold off, and the widest
register words with their load rate.
"""

import argparse
import collections
import csv
import json
import re
import sys
import tomllib

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
CLOCK_PINS = {"CLK"}


def read_instances(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                     float(row["leakage_w"]), float(row["total_w"]))
    return rows


def read_groups(path):
    groups = {}
    clocks = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("GROUP "):
                _, kind, name = line.split(" ", 2)
                groups[name.strip()] = kind
            elif line.startswith("CLOCK "):
                _, source, period, registers = line.split()
                clocks.append((source, float(period), int(registers)))
    return groups, clocks


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = float(match.group(2))
    return activity


def read_netlist(path):
    """Instances with their pin-to-net maps, from the flat Verilog."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")
    cells = {}
    for match in statement.finditer(body):
        kind, name, pins = match.groups()
        if kind in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        name = name.lstrip("\\")
        # A bus pin takes a concatenation: each of its nets is kept under the pin's name
        connected = {}
        for pin, nets in connection.findall(pins):
            for index, net in enumerate(nets.strip().strip("{}").split(",")):
                if net.strip():
                    connected[pin if index == 0 else f"{pin}.{index}"] = net.strip().lstrip("\\")
        cells[name] = (kind, connected)
    if not cells:
        sys.exit(f"{path}: no instances read")
    return cells


def unit_of(name, rules):
    for pattern, unit in rules:
        if re.search(pattern, name):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="the sign-off run's folder (build/signoff/LEVEL)")
    parser.add_argument("--units", required=True, help="file of 'regex<TAB>unit' lines, first match wins")
    parser.add_argument("--words", type=int, default=15, help="register words to list")
    parser.add_argument("--config", help="the level's sign-off configuration, for the memories' power.macro_mw")
    args = parser.parse_args()

    # A unit marked 'sink' (a hardened block) lends its name to no cell that
    # drives it: such repeaters count with the unit that drives them.
    rules = []
    sinks = set()
    for line in open(args.units):
        line = line.rstrip("\n")
        if line and not line.startswith("#"):
            fields = line.split("\t")
            if len(fields) not in (2, 3) or (len(fields) == 3 and fields[2] != "sink"):
                sys.exit(f"{args.units}: cannot read '{line}'")
            rules.append((fields[0], fields[1]))
            if len(fields) == 3:
                sinks.add(fields[1])

    power = read_instances(f"{args.run}/power/instances.tsv")
    groups, clocks = read_groups(f"{args.run}/power/clocks.log")
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    cells = read_netlist(f"{args.run}/layout/final.v")
    # Fill and tap cells are not in the netlist; they draw leakage at most
    missing = [name for name in power if name not in cells]
    drawing = [name for name in missing if power[name][4] - power[name][3] > 0]
    if drawing:
        sys.exit(f"{len(drawing)} instances with dynamic power are not in the netlist, e.g. {drawing[0]}")
    for name in missing:
        cells[name] = (power[name][0], {})
        groups.setdefault(name, "physical")
    clock_rate = max(activity[source] for source, _, _ in clocks)

    # Readers and drivers of each net
    readers = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for name, (_, pins) in cells.items():
        for pin, net in pins.items():
            if pin.split(".")[0] in OUTPUT_PINS:
                drivers[net].append(name)
            else:
                readers[net].append(name)

    # A cell that no rule names takes the unit of the cells that it drives,
    # by the largest count; clock cells are the clock network's.
    unit = {}
    for name in cells:
        if groups.get(name) == "physical":
            unit[name] = "fill and taps"
        elif groups.get(name) == "clock" and not unit_of(name, rules):
            unit[name] = "clock network"
        else:
            found = unit_of(name, rules)
            if found:
                unit[name] = found
    sys.setrecursionlimit(100000)

    def resolve(name, seen):
        if name in unit:
            return unit[name]
        if name in seen:
            return None
        seen.add(name)
        votes = collections.Counter()
        for pin, net in cells[name][1].items():
            if pin.split(".")[0] in OUTPUT_PINS:
                for reader in readers[net]:
                    found = resolve(reader, seen)
                    if found:
                        votes[found] += 1
        result = votes.most_common(1)[0][0] if votes else "ports and unread"
        unit[name] = result
        return result

    for name in cells:
        resolve(name, set())

    # Repeaters into a sink take the unit that drives them
    def source(name, seen):
        if name in seen:
            return None
        seen.add(name)
        if unit_of(name, rules) or groups.get(name) in ("sequential", "clock"):
            return unit[name]
        for pin, net in cells[name][1].items():
            if pin.split(".")[0] not in OUTPUT_PINS | CLOCK_PINS:
                for driver in drivers[net]:
                    found = source(driver, seen)
                    if found and found not in sinks:
                        return found
        return None

    for name in cells:
        if unit[name] in sinks and not unit_of(name, rules):
            found = source(name, set())
            unit[name] = f"{found} repeaters" if found else "repeaters from the ports"

    # Power by group and by unit
    totals = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    for name, (cell, internal, switching, leakage, total) in power.items():
        group = groups.get(name, "combinational")
        if group == "physical":
            group = "combinational"
        if cell.startswith("fakeram") or cell.startswith("fakeregfile") or cell.startswith("rtt_tile"):
            group = "macro"
        dynamic = total - leakage
        totals[group] += dynamic
        totals["leakage"] += leakage
        totals["all"] += total
        by_unit[unit[name]][group] += dynamic
        by_unit[unit[name]]["leakage"] += leakage
        by_unit[unit[name]]["all"] += total

    # The command adds the specification's power.macro_mw to each memory, and
    # each hardened block at its own run's figure, outside the instance table
    settings = {}
    if args.config:
        pending = [args.config]
        while pending:
            with open(pending.pop(), "rb") as handle:
                config = tomllib.load(handle)
            settings.update(config.get("power", {}).get("macro_mw", {}))
            if "include" in config:
                pending.append(config["include"])
    for name, (cell, *_) in power.items():
        if cell in settings:
            added = settings[cell] / 1e3
            totals["macro"] += added
            totals["all"] += added
            by_unit[unit[name]]["macro"] += added
            by_unit[unit[name]]["all"] += added
    recorded = json.load(open(f"{args.run}/report.json"))["figures"].get("power_mw")
    if recorded is None:
        sys.exit(f"{args.run}/report.json has no power_mw")
    blocks = recorded / 1e3 - totals["all"]
    copies = [name for name in power if unit.get(name) in sinks and unit_of(name, rules) in sinks]
    if blocks > 1e-6:
        if not copies:
            sys.exit(f"{blocks * 1e3:.2f} mW of the total are in no instance, and no unit is a hardened block")
        for name in copies:
            by_unit[unit[name]]["macro"] += blocks / len(copies)
            by_unit[unit[name]]["all"] += blocks / len(copies)
        totals["macro"] += blocks
        totals["all"] += blocks

    print(f"run: {args.run}")
    print(f"clock: {clock_rate / 2e9:.4f} GHz from the activity, {len(power)} instances")
    if copies:
        print(f"{len(copies)} hardened blocks at {blocks / len(copies) * 1e3:.2f} mW each")
    print()
    print("group,mW,share")
    for group in ("clock", "sequential", "combinational", "macro", "leakage"):
        print(f"{group},{totals[group] * 1e3:.2f},{totals[group] / totals['all'] * 100:.1f}%")
    print(f"all,{totals['all'] * 1e3:.2f},100.0%")

    # Register clock pins held off by their gates, per unit
    registers = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        if groups.get(name) == "sequential" and "CLK" in pins:
            rate = activity.get(f"{name}.CLK")
            if rate is None:
                sys.exit(f"no activity for {name}.CLK")
            registers[unit[name]].append(rate / clock_rate)

    print()
    print("unit,mW,clock mW,register mW,combinational mW,macro mW,registers,clock pins held off")
    for name, counter in sorted(by_unit.items(), key=lambda item: -item[1]["all"]):
        rates = registers.get(name, [])
        held = f"{(1 - sum(rates) / len(rates)) * 100:.1f}%" if rates else "-"
        print(f"{name},{counter['all'] * 1e3:.2f},{counter['clock'] * 1e3:.2f},{counter['sequential'] * 1e3:.2f},"
              f"{counter['combinational'] * 1e3:.2f},{counter['macro'] * 1e3:.2f},{len(rates)},{held}")

    # Register words: bits, load rate (clock pin edges per cycle), data rate
    words = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, None])
    for name, (cell, pins) in cells.items():
        if groups.get(name) != "sequential" or "CLK" not in pins:
            continue
        word = re.sub(r"\$.*$", "", name)
        word = re.sub(r"(\[\d+\])+$", "", word)
        entry = words[word]
        entry[0] += 1
        entry[1] += activity[f"{name}.CLK"] / clock_rate
        data_pin = "D" if "D" in pins else None
        if data_pin:
            entry[2] += activity.get(f"{name}.{data_pin}", 0.0) / clock_rate * 2
        entry[3] += power[name][4]
        entry[4] = unit[name]
    print()
    print("register word,unit,bits,loads per cycle,data toggles per bit and cycle,mW")
    ranked = sorted(words.items(), key=lambda item: -item[1][3])
    for word, (bits, load, data, watts, owner) in ranked[:args.words]:
        print(f"{word},{owner},{bits},{load / bits:.3f},{data / bits:.3f},{watts * 1e3:.3f}")


if __name__ == "__main__":
    main()
