#!/usr/bin/env python3
"""Breaks the RTL in a copy of rtl/ as a sign-off mutant did, and runs the
top-level bench on it. Each broken copy must fail one of the cases listed
with it, and with --real the real RTL must pass them all."""

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN_FILES = [
    "alloa_pkg.sv", "alloa_axi.sv", "alloa_broadcast.sv", "alloa_commit.sv", "alloa_counters.sv",
    "alloa_groups.sv", "alloa_hit_output.sv", "alloa_hit_table.sv", "alloa_leaf_buffer.sv",
    "alloa_leaf_input.sv", "alloa_leaf_reader.sv", "alloa_ray_buffer.sv", "alloa_ray_input.sv",
    "alloa_ray_loader.sv", "alloa_reset.sv", "alloa_result_arbiter.sv", "alloa_result_input.sv",
    "alloa_results.sv", "alloa_retire.sv", "alloa_rtt.sv", "alloa_stream.sv", "rtt_clock_gate.sv",
    "rtt_end_fifo.sv", "rtt_exact.sv", "rtt_exact_booth.sv", "rtt_exact_divide.sv",
    "rtt_exact_recode.sv", "rtt_ray_registers.sv", "rtt_regfile_128x64.sv", "rtt_replay_queue.sv",
    "rtt_sram7_256x32.sv", "rtt_sram_256x128.sv", "rtt_sram_256x64.sv", "rtt_tester.sv",
    "rtt_tester_booth_encode.sv", "rtt_tester_compressor.sv", "rtt_tester_multiply.sv", "rtt_tile.sv",
    "rtt_tile_results.sv", "rtt_tile_stream.sv",
]
MODELS = ["tb/cells/ICGx1_ASAP7_75t_R.sv", "tb/macros/fakeram7_256x32.sv", "tb/macros/fakeram_256x128.sv",
          "tb/macros/fakeram_256x64.sv", "tb/macros/fakeregfile_128x64.sv"]

# Name: the cases that must catch it, then the file, the text as written and
# the text of the broken copy (or a list of such edits)
MUTANTS = {
    # The forwarding valid of the older write stays high with no write behind
    # it, so a ray ID whose last commit was in an earlier group takes the old
    # hit as its newest value.
    "commit_stale_forward": (["review"], [
        ("alloa_commit.sv", "      w1_valid <= c2_valid;", "      w1_valid <= 1'b1;"),
    ]),

    # Bank 1's second part record takes the group-end flag of the head entry
    # while the write waits, here at a full bank.
    "part_end_unwritten": (["review"], [
        ("alloa_leaf_buffer.sv",
         "          record_null <= head_null;\n"
         "          record_group_end <= head_last & head_end;\n"
         "        end\n",
         "          record_null <= head_null;\n"
         "          record_group_end <= head_last & head_end;\n"
         "        end\n"
         "        if (bank == 1 && part == 1)\n"
         "          record_group_end <= head_last & head_end;\n"),
    ]),

    # The exact unit's ring never parks, so an idle unit takes its next replay
    # only when the ring comes round to phase 15.
    "exact_never_parks": (["bounds"], [
        ("rtt_exact.sv", "(!phase[15] || mul_valid || div_valid || wake)",
         "(!phase[15] || mul_valid || div_valid || 1'b1)"),
    ]),

    # The arbiter of release 1.0: last_winner holds the winner alone, so only
    # the tile right after it goes ahead of the lowest waiting tile, and a
    # head can wait while two lower-numbered tiles take turns. The arbiter's
    # own order assertion fires in these cases.
    "round_robin_1_0": (["smoke", "workload"], [
        ("alloa_result_arbiter.sv", "      winner_code[i] = |(winner & TILES'((2 << i) - 1));",
         "      winner_code[i] = winner[i];"),
    ]),
}


def apply(folder, changes):
    for path, written, broken in changes:
        source = os.path.join(folder, "rtl", path)
        with open(source) as handle:
            text = handle.read()
        if text.count(written) != 1:
            return "the text to break is not in %s exactly once" % path
        with open(source, "w") as handle:
            handle.write(text.replace(written, broken))
    return None


def build(folder, jobs):
    sources = [os.path.join(folder, "rtl", name) for name in DESIGN_FILES]
    sources += [os.path.join(ROOT, path) for path in MODELS]
    sources.append(os.path.join(ROOT, "tb", "alloa_tb.sv"))
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "alloa_tb", "--Mdir", os.path.join(folder, "obj"), "-o", "bench"] + sources
    with open(os.path.join(folder, "build.log"), "w") as log:
        done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return done.returncode == 0


def run_case(folder, case, seed, start):
    """(passed, message) of one bench run, from the project's root as sign-off runs it; start is
    Verilator's fill of the initial state (0 zeros, 1 ones, 2 random)."""
    command = [os.path.join(folder, "obj", "bench"), "+verilator+seed+%d" % seed,
               "+verilator+rand+reset+%d" % start, "+test=" + case, "+period_ns=0.68"]
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        return False, "time-out"
    # Verilator's own report follows the bench's last line
    lines = [line for line in done.stdout.splitlines() if not line.startswith("- ")]
    failed = [line for line in lines if "BENCH FAIL" in line or "Assertion failed" in line]
    passed = done.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS" and not failed
    if passed:
        return True, ""
    return False, (failed[0] if failed else (lines[-1] if lines else "no output")).strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="mutants to run (all by default)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "bench_mutants"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--real", action="store_true", help="also run the cases on the real RTL")
    args = parser.parse_args()

    names = args.names or list(MUTANTS)
    passed = 0
    failed = 0
    work = os.path.realpath(args.work)

    runs = [("real", None)] if args.real else []
    runs += [(name, MUTANTS.get(name)) for name in names]
    for name, mutant in runs:
        if name != "real" and mutant is None:
            print("%s: no such mutant" % name)
            failed += 1
            continue
        cases = mutant[0] if mutant else sorted({case for name in names for case in MUTANTS[name][0]})
        folder = os.path.join(work, name)
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
        problem = apply(folder, mutant[1]) if mutant else None
        if problem:
            print("%s: %s" % (name, problem))
            failed += 1
            continue
        if not build(folder, args.jobs):
            print("%s: the bench does not build, see %s" % (name, os.path.join(folder, "build.log")))
            failed += 1
            continue

        # Sign-off runs a mutant from all ones, and the real RTL from zeros and from ones
        starts = [0, 1] if name == "real" else [1]
        results = {}
        for case in cases:
            for start in starts:
                good, message = run_case(folder, case, args.seed, start)
                if not good and case not in results:
                    results[case] = (False, message)
            results.setdefault(case, (True, ""))
        if name == "real":
            bad = [case for case, (good, _) in results.items() if not good]
            for case in bad:
                print("real RTL: %s FAILED: %s" % (case, results[case][1]))
            print("real RTL: %s" % ("every case passes" if not bad else "%d cases fail" % len(bad)))
            ok = not bad
        else:
            caught = [case for case, (good, _) in results.items() if not good]
            if caught:
                print("%s: caught by %s: %s" % (name, ", ".join(caught), results[caught[0]][1]))
            else:
                print("%s: NOT CAUGHT by %s" % (name, ", ".join(cases)))
            ok = bool(caught)
        passed += int(ok)
        failed += int(not ok)

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
