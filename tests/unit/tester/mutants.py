#!/usr/bin/env python3
"""Breaks one rule of the tester's stage gates at a time in a copy of rtl/
and runs the tester bench on it. Every broken rule must make the bench fail."""

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
SOURCES = ["alloa_pkg.sv", "rtt_clock_gate.sv", "rtt_tester_booth_encode.sv",
           "rtt_tester_compressor.sv", "rtt_tester_multiply.sv", "rtt_tester.sv"]

# Name: text as written in rtt_tester.sv, text of the broken rule
MUTANTS = {
    "stage_9_open_when_settled": ("valid[8] & ~settle_8,", "valid[8] & settle_8,"),
    "stage_10_open_when_settled": ("valid[9] & ~settled_9,", "valid[9] & settled_9,"),
    "stage_10_gate_one_late": ("valid[9] & ~settled_9,", "valid[9] & ~settled_10,"),
    "stage_11_gate_one_early": ("{valid[10] & ~settled_10,", "{valid[10] & ~settled_9,"),
    "stage_11_gate_on_valid_9": ("{valid[10] & ~settled_10,", "{valid[9] & ~settled_10,"),
    "settled_skips_a_stage": ("    settled_11 <= settled_10;\n", "    settled_11 <= settled_9;\n"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="mutants to run (all by default)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "tester", "mutants"))
    parser.add_argument("--seed", default="1")
    args = parser.parse_args()

    survivors = []
    for name in args.names or list(MUTANTS):
        if name not in MUTANTS:
            print(f"{name}: no such mutant")
            survivors.append(name)
            continue
        written, broken = MUTANTS[name]
        folder = os.path.join(os.path.realpath(args.work), name)
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
        source = os.path.join(folder, "rtl", "rtt_tester.sv")
        with open(source) as handle:
            text = handle.read()
        if text.count(written) != 1:
            print(f"{name}: the text to break is not in rtt_tester.sv exactly once")
            survivors.append(name)
            continue
        with open(source, "w") as handle:
            handle.write(text.replace(written, broken))

        sources = " ".join(os.path.join(folder, "rtl", path) for path in SOURCES)
        run = subprocess.run(["make", "--no-print-directory", "-C", ROOT, "tester-unit",
                              f"TESTER_RTL={sources}", f"TESTER_BUILD={folder}/bench", f"TESTER_SEED={args.seed}"],
                             capture_output=True, text=True)
        lines = [line for line in run.stdout.splitlines() if "MISMATCH" in line or "ERROR" in line]
        if run.returncode != 0:
            print(f"{name}: caught, {lines[0].strip() if lines else 'bench failed'}")
        else:
            print(f"{name}: NOT CAUGHT")
            survivors.append(name)

    caught = len(args.names or MUTANTS) - len(survivors)
    print(f"{caught} passed, {len(survivors)} failed")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
