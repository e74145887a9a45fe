#!/usr/bin/env python3
"""Fails on negative routed slack or router DRC violations that signoff/pending doesn't list."""

import re
import sys
from pathlib import Path

from check_slack import pending_keys


def slack(text, side):
    found = re.search(rf"^worst slack {side}\s+(-?[0-9.]+)\s*$", text, re.M)
    return float(found.group(1)) if found else None


def main(level, reports, pending):
    reports = Path(reports)
    listed = pending_keys(Path(pending))
    failed = 0

    def judge(ok, key, text):
        nonlocal failed
        if ok:
            print(f"{level}: {text}")
        elif key in listed:
            print(f"{level}: {text}, listed as {key} in {pending}")
        else:
            print(f"{level}: FAIL {text}, and {pending} has no row {key}")
            failed += 1

    report = reports / "10_slack.txt"
    text = report.read_text() if report.exists() else ""
    for side, name in (("max", "setup"), ("min", "hold")):
        value = slack(text, side)
        if value is None:
            print(f"{level}: FAIL no {name} slack in {report}")
            failed += 1
        else:
            judge(value >= 0, f"{level}.routed_{name}", f"routed worst {name} slack {value:.1f} ps")

    # The router's last report: the ECO stage's where a level has one
    drc = reports / "eco_drc.rpt"
    if not drc.exists():
        drc = reports / "9_drc.rpt"
    if not drc.exists():
        print(f"{level}: FAIL no router DRC report {drc}")
        failed += 1
    else:
        count = sum(1 for line in drc.read_text().splitlines() if line.startswith("violation type"))
        judge(count == 0, f"{level}.router_drc", f"{count} router DRC violations")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:4]))
