#!/usr/bin/env python3
"""Breaks one rule of the tester's stage gates at a time in a copy of rtl/
and runs the tester bench on it. Every broken rule must make the bench fail."""

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
THREADS = 4
SOURCES = ["alloa_pkg.sv", "rtt_clock_gate.sv", "rtt_tester_booth_encode.sv",
           "rtt_tester_compressor.sv", "rtt_tester_multiply.sv", "rtt_tester.sv"]

STAGE_9 = "valid[8] & ~settle_8,"
STAGE_10 = "valid[9] & ~settled_9,"
STAGE_11 = "{valid[10] & ~settled_10,"
EARLY = "valid[7:4], in_valid};"

# Name: text as written in rtt_tester.sv, text of the broken rule. A gate held
# open on more cycles leaves every verdict as it is, and the bench's gate
# checks catch it.
MUTANTS = {
    "stage_9_open_when_settled": (STAGE_9, "valid[8] & settle_8,"),
    "stage_10_open_when_settled": (STAGE_10, "valid[9] & settled_9,"),
    "stage_10_gate_one_late": (STAGE_10, "valid[9] & ~settled_10,"),
    "stage_11_gate_one_early": (STAGE_11, "{valid[10] & ~settled_9,"),
    "stage_11_gate_on_valid_9": (STAGE_11, "{valid[9] & ~settled_10,"),
    "settled_skips_a_stage": ("    settled_11 <= settled_10;\n", "    settled_11 <= settled_9;\n"),
    "stage_9_ignores_settle": (STAGE_9, "valid[8],"),
    "stage_10_ignores_settled": (STAGE_10, "valid[9],"),
    "stage_11_ignores_settled": (STAGE_11, "{valid[10],"),
    "stage_11_on_empty_slot": (STAGE_11, "{~settled_10,"),
    "stage_9_stuck_open": (STAGE_9, "1'b1,"),
    "stage_10_stuck_open": (STAGE_10, "1'b1,"),
    "stage_11_stuck_open": (STAGE_11, "{1'b1,"),
    "stage_4_stuck_open": (EARLY, "valid[7:4], 1'b1};"),
    "stage_5_stuck_open": (EARLY, "valid[7:5], 1'b1, in_valid};"),
    "stage_6_stuck_open": (EARLY, "valid[7:6], 1'b1, valid[4], in_valid};"),
    "stage_7_stuck_open": (EARLY, "valid[7], 1'b1, valid[5:4], in_valid};"),
    "stage_8_stuck_open": (EARLY, "1'b1, valid[6:4], in_valid};"),
}


def run_mutant(name, args, threads):
    """Builds and runs one broken copy; gives the line to print and whether it survived."""
    if name not in MUTANTS:
        return "no such mutant", True
    written, broken = MUTANTS[name]
    folder = os.path.join(os.path.realpath(args.work), name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
    source = os.path.join(folder, "rtl", "rtt_tester.sv")
    with open(source) as handle:
        text = handle.read()
    if text.count(written) != 1:
        return "the text to break is not in rtt_tester.sv exactly once", True
    with open(source, "w") as handle:
        handle.write(text.replace(written, broken))

    sources = " ".join(os.path.join(folder, "rtl", path) for path in SOURCES)
    run = subprocess.run(["make", "--no-print-directory", "-C", ROOT, "tester-unit",
                          f"TESTER_RTL={sources}", f"TESTER_BUILD={folder}/bench", f"TESTER_SEED={args.seed}",
                          f"TESTER_VECTOR_DIR={vector_dir(args)}", f"TESTER_THREADS={threads}"],
                         capture_output=True, text=True)
    lines = [line for line in run.stdout.splitlines() if "MISMATCH" in line or "ERROR" in line]
    if "Exiting due to" in run.stdout + run.stderr:
        return "the broken copy does not build", True
    if run.returncode != 0:
        return f"caught, {lines[0].strip() if lines else 'bench failed'}", False
    return "NOT CAUGHT", True


def vector_dir(args):
    return os.path.join(os.path.realpath(args.work), "vectors")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="mutants to run (all by default)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "tester", "mutants"))
    parser.add_argument("--seed", default="1")
    parser.add_argument("--jobs", type=int, default=4, help=f"copies built at once, sharing {THREADS} threads")
    args = parser.parse_args()

    # The vectors do not depend on the RTL, so every copy shares one set
    vectors = [os.path.join(vector_dir(args), f"{kind}_{args.seed}.txt") for kind in ("random", "near", "directed")]
    made = subprocess.run(["make", "--no-print-directory", "-C", ROOT, *vectors, f"TESTER_SEED={args.seed}",
                           f"TESTER_VECTOR_DIR={vector_dir(args)}"], capture_output=True, text=True)
    if made.returncode != 0:
        print(made.stdout + made.stderr)
        print("0 passed, 1 failed")
        return 1

    names = args.names or list(MUTANTS)
    jobs = max(1, min(args.jobs, THREADS))
    survivors = []
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        for name, (message, survived) in zip(names, pool.map(lambda name: run_mutant(name, args, THREADS // jobs),
                                                             names)):
            print(f"{name}: {message}", flush=True)
            if survived:
                survivors.append(name)

    print(f"{len(names) - len(survivors)} passed, {len(survivors)} failed")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
