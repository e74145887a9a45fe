#!/usr/bin/env python3
"""Threshold-flavour mix of the routed levels, before and after threshold recovery."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

# Limits after recovery (Alloa-RTT design specification, Threshold flavours)
SLVT_MOST = 0.25
RVT_LEAST = 0.35

STATES = (("before recovery", "9_route.def"), ("after recovery", "final.def"))
FLAVOURS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))

# Cells counted as the floorplan check counts them: tap, filler and decap
# cells are left out, tie cells and clock gates stay in
LEFT_OUT = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_([A-Z]+)$")


class Unreadable(Exception):
    pass


def count_flavours(path):
    """Cells by flavour in a DEF's COMPONENTS section, and the macros apart."""
    counts = {flavour: 0 for flavour, _ in FLAVOURS}
    macros = {}
    declared = None
    seen = 0
    with path.open() as file:
        inside = False
        for number, line in enumerate(file, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise Unreadable(f"{path}:{number}: {line.strip()}")
                    declared = int(words[1])
                    inside = True
                continue
            if words == ["END", "COMPONENTS"]:
                break
            if len(words) < 3 or words[0] != "-" or words[-1] != ";":
                raise Unreadable(f"{path}:{number}: {line.strip()}")
            seen += 1
            master = words[2]
            if LEFT_OUT.match(master):
                continue
            flavour = FLAVOUR.search(master)
            if not flavour:
                macros[master] = macros.get(master, 0) + 1
            elif flavour.group(1) in counts:
                counts[flavour.group(1)] += 1
            else:
                raise Unreadable(f"{path}:{number}: {master} has no known flavour")
        else:
            raise Unreadable(f"{path}: no COMPONENTS section" if declared is None else f"{path}: COMPONENTS not ended")
    if seen != declared:
        raise Unreadable(f"{path}: {seen} components, {declared} declared")
    return counts, macros


def worst_slack(path):
    """Worst setup and hold slack from a routed slack report."""
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"(worst slack|tns) (max|min)\s+(-?\d+(?:\.\d+)?)\s*", line)
        if not match:
            raise Unreadable(f"{path}:{number}: {line.strip()}")
        found[(match.group(1), match.group(2))] = float(match.group(3))
    for side in ("max", "min"):
        if ("worst slack", side) not in found:
            raise Unreadable(f"{path}: no worst slack {side}")
    return found[("worst slack", "max")], found[("worst slack", "min")]


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule, *map(line, rows), rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True)
    parser.add_argument("--routed", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="folder of a level's routed stage, where an ECO wrote the final one")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()
    build = Path(args.build)
    routed = dict(entry.split("=", 1) for entry in args.routed)

    failures = []
    text = [
        "Threshold-flavour mix",
        "=====================",
        "",
        "Written by flow/vt_mix.py from each level's DEF before threshold recovery",
        "(9_route.def) and after it (final.def), and from its routed slack report.",
        "Every standard cell counts except tap, filler and decap cells, as in the",
        "floorplan check, so tie cells and clock gates count and macros do not.",
        f"The limits of at most {SLVT_MOST:.0%} SLVT and at least {RVT_LEAST:.0%} RVT hold after",
        "recovery. The state before recovery is shown for comparison and is not",
        "judged.",
    ]
    inputs = []

    for level in args.levels:
        text += ["", level, "-" * len(level), ""]
        rows = []
        macro_note = ""
        for state, name in STATES:
            path = build / level / name
            if name == "9_route.def" and level in routed:
                path = Path(routed[level]) / name
            try:
                if not path.exists():
                    raise Unreadable(f"{path} is missing")
                counts, macros = count_flavours(path)
            except Unreadable as error:
                failures.append(str(error))
                rows.append([state, "unread", "", "", "", ""])
                continue
            inputs.append((path, sha256(path)))
            total = sum(counts.values())
            shares = {flavour: counts[flavour] / total if total else 0.0 for flavour in counts}
            judged = state == "after recovery"
            met = total > 0 and shares["SL"] <= SLVT_MOST and shares["R"] >= RVT_LEAST
            verdict = ("met" if met else "missed") if judged else "not judged"
            if judged and not met:
                failures.append(f"{level} {state}: SLVT {shares['SL']:.1%}, RVT {shares['R']:.1%}")
            rows.append([state, f"{total:,}",
                         *(f"{counts[flavour]:,} ({shares[flavour]:.1%})" for flavour, _ in FLAVOURS), verdict])
            if macros:
                macro_note = "Macros left out: " + ", ".join(f"{count} {master}" for master, count in sorted(macros.items())) + "."
        text += table(["state", "cells", *(label for _, label in FLAVOURS), "limits"], rows)
        if len(rows) == 2 and rows[0][1:-1] == rows[1][1:-1]:
            text += ["", "Both states hold the same mix, since no cell changed flavour after routing."]
        if macro_note:
            text += ["", macro_note]

        report = build / level / "reports" / "10_slack.txt"
        try:
            if not report.exists():
                raise Unreadable(f"{report} is missing")
            setup, hold = worst_slack(report)
            inputs.append((report, sha256(report)))
            text += ["", f"Worst slack after recovery, from {report}: setup {setup:.2f} ps, hold {hold:.2f} ps."]
        except Unreadable as error:
            failures.append(str(error))
            text += ["", f"Worst slack after recovery: unread ({error})."]

    text += ["", "Inputs", "------", ""]
    text += table(["file", "sha256"], [[str(path), digest[:16]] for path, digest in inputs])
    text += ["", "Result", "------", ""]
    text += [f"Failed: {failure}" for failure in failures] if failures else ["Every level meets the limits."]

    Path(args.out).write_text("\n".join(text) + "\n")
    for failure in failures:
        print(f"vt-mix: FAIL {failure}")
    print(f"vt-mix: {'FAIL' if failures else 'pass'}, {args.out} written")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
