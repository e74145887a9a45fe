#!/usr/bin/env python3
"""Breaks one rule of the exact unit's clock gates at a time in a copy of
rtl/ and runs the exact bench on it. Every broken rule must make the bench
fail."""

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
BENCH = os.path.join(ROOT, "tests", "unit", "exact", "run.sh")
SUM_START = "!(phase[0] || phase[1] || phase[2] || phase[3] || phase[4])"
SUM_TAIL = "|| (div_valid && (phase[0] || phase[1])))),"
PRODUCT = "(run && ((mul_valid && !phase[0]) || (div_valid && phase[0])))"
SHEAR_BASE = "(run && mul_valid && (phase[1] || phase[2] || phase[3]))"

# Name: text as written in rtt_exact.sv, text of the broken rule. Four more
# changes leave every output as it is and are not listed: the sums starting
# in phase 4 (phase 5 starts afresh), the products taken in phase 0 of a
# multiply turn (read only by the tail load, which div_valid already opens),
# the sums without run, and the input registers on in_valid (taken whenever
# it is high in a running phase 15).
MUTANTS = {
    "sum_no_tail": (SUM_TAIL, "|| 1'b0)),"),
    "sum_tail_phase0_only": (SUM_TAIL, "|| (div_valid && phase[0]))),"),
    "sum_tail_on_mul_valid": (SUM_TAIL, "|| (mul_valid && (phase[0] || phase[1])))),"),
    "sum_starts_phase6": (SUM_START, SUM_START.replace(" || phase[4])", " || phase[4] || phase[5])")),
    "product_no_div": (PRODUCT, "(run && mul_valid && !phase[0])"),
    "product_tail_phase1": (PRODUCT, "(run && ((mul_valid && !phase[0]) || (div_valid && phase[1])))"),
    "operand_not_15": (".enable    (run && mul_valid),", ".enable    (run && mul_valid && !phase[15]),"),
    "operand_div_turn": (".enable    (run && mul_valid),", ".enable    (run && div_valid),"),
    "shear_base_late": (SHEAR_BASE, "(run && mul_valid && (phase[2] || phase[3] || phase[4]))"),
    "shear_base_early": (SHEAR_BASE, "(run && mul_valid && (phase[0] || phase[1] || phase[2]))"),
    "input_on_wake": (".enable    (run && phase[15]),", ".enable    (run && phase[15] && (wake || mul_valid)),"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="mutants to run (all by default)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "exact", "mutants"))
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
        source = os.path.join(folder, "rtl", "rtt_exact.sv")
        with open(source) as handle:
            text = handle.read()
        if text.count(written) != 1:
            print(f"{name}: the text to break is not in rtt_exact.sv exactly once")
            survivors.append(name)
            continue
        with open(source, "w") as handle:
            handle.write(text.replace(written, broken))

        env = dict(os.environ, EXACT_RTL_DIR=os.path.join(folder, "rtl"), EXACT_BENCH_DIR=os.path.join(folder, "bench"))
        run = subprocess.run([BENCH, args.seed], env=env, capture_output=True, text=True)
        lines = [line for line in run.stdout.splitlines() if "ERROR" in line]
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
