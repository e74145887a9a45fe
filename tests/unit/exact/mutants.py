#!/usr/bin/env python3
"""Breaks one rule of the exact unit's clock gates at a time in a copy of
rtl/ and runs the exact bench on it. Every broken rule must make the bench
fail."""

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
BENCH = os.path.join(ROOT, "tests", "unit", "exact", "run.sh")
THREADS = 4
SUM_START = "!(phase[0] || phase[1] || phase[2] || phase[3] || phase[4])"
SUM_TAIL = "|| (div_valid && (phase[0] || phase[1])))),"
PRODUCT = "(run && ((mul_valid && !phase[0]) || (div_valid && phase[0])))"
SHEAR_BASE = "(run && mul_valid && (phase[1] || phase[2] || phase[3]))"
OPERAND = ".enable    (run && mul_valid),"
INPUT = ".enable    (run && phase[15]),"
# the divider's residual registers, as written
RESIDUAL = (
    "      residual_sum <= {4'b0, norm_out[97:32]};\n"
    "      residual_carry <= first_digit ? {{3{divisor[66]}}, divisor} ^ {70{!divisor_negative}} : 70'b0;\n"
    "      quotient_word <= {norm_out[31:6], first_digit};\n"
    "      quotient_less <= {norm_out[31:6], !first_digit};\n"
    "      low_sticky <= |norm_out[5:0];\n"
    "    end else begin\n"
    "      residual_sum <= sum_next;\n"
)

# Name: text as written in rtt_exact.sv, text of the broken rule, or the file
# first for a change in another file. Many of them leave every output as it
# is, sum_starts_phase4, product_in_phase0 and input_on_in_valid among them,
# and only the bench's gate checks catch those.
#
# One change is left out: the sums without run. The unit stops in two cases
# only, and the accumulator gate's rule is false in both without run. A parked
# ring is in phase 15 with neither mul_valid nor div_valid. A stall is in
# phase 3, which the multiply term leaves out (phases 0 to 4) and the divide
# term does not take (phases 0 and 1). The enable is thus the same on every
# cycle after reset, and so are the gated clock and every output.
MUTANTS = {
    "sum_no_tail": (SUM_TAIL, "|| 1'b0)),"),
    "sum_tail_phase0_only": (SUM_TAIL, "|| (div_valid && phase[0]))),"),
    "sum_tail_on_mul_valid": (SUM_TAIL, "|| (mul_valid && (phase[0] || phase[1])))),"),
    "sum_starts_phase6": (SUM_START, SUM_START.replace(" || phase[4])", " || phase[4] || phase[5])")),
    "sum_starts_phase4": (SUM_START, SUM_START.replace(" || phase[4])", ")")),
    "sum_every_phase": (SUM_START, "1'b1"),
    # the tile's control survivor 105 of the sign-off's draw: the sums open on every run cycle
    "sum_on_run": ("mul_valid && " + SUM_START, "1'b1"),
    # survivors 93 and 104 of the top's release-bars draw (seed 4)
    "divide_on_run": ("rtt_exact_divide.sv", "(div_valid && !phase[0] && !phase[1] && !phase[2] && !phase[3])", "1'b1"),
    "stall_on_out_valid": ("assign stall = phase[3] && rnd_valid && out_valid;", "assign stall = out_valid;"),
    # survivor 4 of the top's release-bars draw (seed 4), in tile 5: the residual's
    # bit 7 stuck at 1, from the first step on
    "residual_bit7_stuck": ("rtt_exact_divide.sv", RESIDUAL, RESIDUAL.replace(";\n", " | 70'h80;\n", 1)
                            .replace("residual_sum <= sum_next;", "residual_sum <= sum_next | 70'h80;")),
    "product_no_div": (PRODUCT, "(run && mul_valid && !phase[0])"),
    "product_tail_phase1": (PRODUCT, "(run && ((mul_valid && !phase[0]) || (div_valid && phase[1])))"),
    "product_in_phase0": (PRODUCT, "(run && (mul_valid || (div_valid && phase[0])))"),
    "product_stuck_open": (PRODUCT, "(1'b1)"),
    "operand_not_15": (OPERAND, ".enable    (run && mul_valid && !phase[15]),"),
    "operand_div_turn": (OPERAND, ".enable    (run && div_valid),"),
    "operand_on_run": (OPERAND, ".enable    (run),"),
    "shear_base_late": (SHEAR_BASE, "(run && mul_valid && (phase[2] || phase[3] || phase[4]))"),
    "shear_base_early": (SHEAR_BASE, "(run && mul_valid && (phase[0] || phase[1] || phase[2]))"),
    "shear_base_every_phase": (SHEAR_BASE, "(run && mul_valid)"),
    "input_on_wake": (INPUT, ".enable    (run && phase[15] && (wake || mul_valid)),"),
    "input_on_in_valid": (INPUT, ".enable    (run && phase[15] && in_valid),"),
    "input_on_run": (INPUT, ".enable    (run),"),
    "sheared_a_every_phase": ("(run && mul_valid && phase[4])", "(run && mul_valid)"),
    "edge_v_every_phase": ("(run && mul_valid && phase[9])", "(run && mul_valid)"),
    "edge_w_no_divide_phase": ("(mul_valid && phase[11]) || (div_valid && (phase[0] || phase[2]))",
                               "(mul_valid && phase[11]) || div_valid"),
    "chain_without_turn": ("(run && phase[15] && (mul_valid || div_valid))", "(run && phase[15])"),
    "output_every_phase": (".enable    (run && rnd_valid && phase[3]),", ".enable    (run && rnd_valid),"),
    "divisor_every_phase": ("rtt_exact_divide.sv", ".enable    (run && div_valid && phase[2]),",
                            ".enable    (run && div_valid),"),
    "divide_from_phase3": ("rtt_exact_divide.sv", "&& !phase[2] && !phase[3])", "&& !phase[2])"),
    "result_every_phase": ("rtt_exact_divide.sv", "(run && rnd_valid && phase[2])", "(run && rnd_valid)"),
}


def run_mutant(name, args, threads):
    """Builds and runs one broken copy; gives the line to print and whether it survived."""
    if name not in MUTANTS:
        return "no such mutant", True
    change = MUTANTS[name]
    path, written, broken = change if len(change) == 3 else ("rtt_exact.sv", *change)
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

    env = dict(os.environ, EXACT_RTL_DIR=os.path.join(folder, "rtl"), EXACT_BENCH_DIR=os.path.join(folder, "bench"),
               EXACT_THREADS=str(threads))
    run = subprocess.run([BENCH, args.seed], env=env, capture_output=True, text=True)
    lines = [line for line in run.stdout.splitlines() if "ERROR" in line]
    if "Exiting due to" in run.stdout + run.stderr:
        return "the broken copy does not build", True
    if run.returncode != 0:
        return f"caught, {lines[0].strip() if lines else 'bench failed'}", False
    return "NOT CAUGHT", True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="mutants to run (all by default)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "exact", "mutants"))
    parser.add_argument("--seed", default="1")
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
