#!/usr/bin/env python3
"""Holds one clock gate of the hub's broadcast or ray-load registers open on
more cycles at a time, or loses a null flag of the leaf buffer or reader, in
a copy of rtl/, and runs the stream bench on it. Every broken copy must make
the bench fail."""

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
BENCH = os.path.join(ROOT, "tests", "unit", "stream", "run_tests.sh")
THREADS = 4
TRIANGLE_LOAD = "assign triangle_load = tag_valid & ~tag_null;"
WEST_TRIANGLE = "rtt_clock_gate u_west_gate (\n    .clk       (clk),\n    .enable    (triangle_load),"
RAY_WEST = "(drive & drive_west & flight_live)"
RAY_EAST = "(drive & ~drive_west & flight_live)"

# Name: file, text as written, text of the broken rule. A tile ignores the
# triangle of a null entry and the ray of an empty lane, and a register loaded
# off its cycle is loaded again before a tile reads it, so each change leaves
# what the tiles take as it is.
MUTANTS = {
    "triangle_on_null": ("alloa_broadcast.sv", TRIANGLE_LOAD, "assign triangle_load = tag_valid;"),
    "triangle_stuck_open": ("alloa_broadcast.sv", TRIANGLE_LOAD, "assign triangle_load = 1'b1;"),
    "triangle_west_stuck_open": ("alloa_broadcast.sv", WEST_TRIANGLE, WEST_TRIANGLE.replace("(triangle_load)", "(1'b1)")),
    "ray_west_empty_lane": ("alloa_ray_loader.sv", RAY_WEST, "(drive & drive_west)"),
    "ray_east_either_half": ("alloa_ray_loader.sv", RAY_EAST, "(drive & flight_live)"),
    "ray_west_stuck_open": ("alloa_ray_loader.sv", RAY_WEST, "(1'b1)"),
    # Survivors 25 and 109 of the top's release-bars draw (seed 4), not gates:
    # the null flag of bank 0's part record 4 stuck at 0, and the null flag of
    # the window's entry 16 (bit 353 of the window) stuck at 0
    "part4_null_lost": ("alloa_leaf_buffer.sv", "record_null <= head_null;",
                        "record_null <= head_null & !(bank == 0 && part == 4);"),
    "window16_null_lost": ("alloa_leaf_reader.sv", "      window <= {window[DEPTH-2:0], new_entry};\n",
                           "      begin window <= {window[DEPTH-2:0], new_entry}; window[16].is_null <= 1'b0; end\n"),
}


def run_mutant(name, args, threads):
    """Builds and runs one broken copy; gives the line to print and whether it survived."""
    if name not in MUTANTS:
        return "no such mutant", True
    path, written, broken = MUTANTS[name]
    folder = os.path.join(os.path.realpath(args.work), name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
    source = os.path.join(folder, "rtl", path)
    with open(source) as handle:
        text = handle.read()
    if text.count(written) != 1:
        return f"the text to break is not in {path} exactly once", True
    with open(source, "w") as handle:
        handle.write(text.replace(written, broken))

    env = dict(os.environ, STREAM_RTL_DIR=os.path.join(folder, "rtl"),
               STREAM_BENCH_DIR=os.path.join(folder, "bench"), THREADS=str(threads))
    run = subprocess.run([BENCH, *args.runs.split(",")], env=env, capture_output=True, text=True)
    lines = [line for line in run.stdout.splitlines() if "ERROR" in line]
    if "Exiting due to" in run.stdout + run.stderr:
        return "the broken copy does not build", True
    if run.returncode != 0:
        return f"caught, {lines[0].strip() if lines else 'bench failed'}", False
    return "NOT CAUGHT", True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="mutants to run (all by default)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "stream", "mutants"))
    parser.add_argument("--runs", default="basic 1,rewind 1,null_rewind 1,null_parts 1", help="bench runs as TEST SEED, comma-separated")
    parser.add_argument("--jobs", type=int, default=4, help=f"copies built at once, sharing {THREADS} threads")
    args = parser.parse_args()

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
