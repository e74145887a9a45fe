#!/usr/bin/env python3
"""Breaks one rule of the tile at a time in a copy of rtl/ and runs the tile
bench on it. Every broken rule must make the bench fail."""

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
BENCH = os.path.join(ROOT, "tests", "unit", "tile", "run.sh")
THREADS = 4

STORE = ".enable    (input_carry && store_place[k]),"

# Name: file, text as written, text of the broken rule, or a list of such
# changes for a rule that takes several
MUTANTS = {
    "ignore_refused": ("rtt_tile_stream.sv", "(new_epoch || !refused)", "1'b1"),
    "epoch_never_new": ("rtt_tile_stream.sv",
                        "assign new_epoch = verdict_valid && verdict.epoch != current_epoch;",
                        "assign new_epoch = 1'b0;"),
    "epoch_at_next_seq": ("rtt_tile_stream.sv",
                          "end else if (new_epoch || processed) begin", "end else if (processed) begin"),
    "ignore_seq": ("rtt_tile_stream.sv",
                   "verdict_valid && verdict.seq == next_seq", "verdict_valid"),
    "advance_on_refuse": ("rtt_tile_stream.sv",
                          "      if (accept) begin\n        next_seq",
                          "      if (1'b1) begin\n        next_seq"),
    "refuse_keeps_epoch": ("rtt_tile_stream.sv",
                           "current_epoch <= verdict.epoch;", "current_epoch <= current_epoch;"),
    "end_full_ignored": ("rtt_tile_stream.sv", "!(verdict.last && end_full)", "1'b1"),
    "replays_fit_ignored": ("rtt_tile_stream.sv",
                            "replays_fit = queue_space[k];", "replays_fit = 1'b1;"),
    "verdict_one_early": ("rtt_tile_stream.sv",
                          "assign verdict_valid = stage_valid[STAGES];",
                          "assign verdict_valid = stage_valid[STAGES-1];"),
    "verdict_slot_wrong": ("rtt_tile_stream.sv",
                           "assign verdict_slot  = verdict.slot;",
                           "assign verdict_slot  = stage[STAGES-1].slot;"),
    "no_hit_ignored": ("rtt_tile_stream.sv", "& test_live & ~test_no_hit;", "& test_live;"),
    "room_stale": ("rtt_tile_stream.sv",
                   "room         <= queue_space_next && !end_full_next;",
                   "room         <= queue_space[T] && !end_full;"),
    "queue_space_plus_one": ("rtt_replay_queue.sv",
                             "count_pushed <= COUNT_BITS'(REPLAY_DEPTH - k);",
                             "count_pushed <= COUNT_BITS'(REPLAY_DEPTH + 1 - k);"),
    "port_swap": ("rtt_replay_queue.sv",
                  "ray_q <= port_ray[i % T];", "ray_q <= port_ray[(i + 1) % T];"),
    "pop_head_wrong_way": ("rtt_replay_queue.sv",
                           "head <= {head[REPLAY_DEPTH-2:0], head[REPLAY_DEPTH-1]};",
                           "head <= {head[0], head[REPLAY_DEPTH-1:1]};"),
    "tq_off_by_one": ("rtt_ray_registers.sv",
                      "filter_tq = filter_half + 16'd1;", "filter_tq = filter_half;"),
    "filter_early": ("rtt_ray_registers.sv",
                     "assign filter_write = filter_valid &&", "assign filter_write = load_valid &&"),
    "end_tag_without_own": ("rtt_end_fifo.sv",
                            "assign entry_tag    = queued + TAG_BITS'(entry_replays);",
                            "assign entry_tag    = queued;"),
    "end_head_no_bypass": ("rtt_end_fifo.sv", "if (push && count_kept == '0) begin", "if (1'b0) begin"),
    "end_no_priority": ("rtt_tile_results.sv",
                        "assign exact_ready = !spare_valid && !end_due;",
                        "assign exact_ready = !spare_valid;"),
    "result_drops_hold": ("rtt_tile_results.sv",
                          "assign output_free = !res_valid || res_ready;",
                          "assign output_free = 1'b1;"),
    # survivor 12 of the top's release-bars draw (seed 4), inside tile 3
    "load_tester_inverted": ("rtt_ray_registers.sv", "    load_tester <= rl_tester;", "    load_tester <= !rl_tester;"),
    # control survivor 102 of the tile's release-bars draw (seed 5): the queue's
    # space flag for the next cycle high whenever the verdict does not push
    "space_next_kept_stuck": ("rtt_replay_queue.sv", "assign space_next = push ? space_pushed[T] : space_kept[T];",
                              "assign space_next = push ? space_pushed[T] : 1'b1;"),
    "refusal_without_reset": ("rtt_tile_stream.sv",
                              "      refuse_valid <= 1'b0;\n", "      refuse_valid <= refuse;\n"),
    "store_read_one_late": ("rtt_tile_stream.sv",
                            "({TRI_BITS{store_place[k] && |replay}} & store_tri[k])",
                            "({TRI_BITS{store_place[(k + 1) % STAGES] && |replay}} & store_tri[k])"),
    "store_ring_skips": ("rtt_tile_stream.sv",
                         "store_place <= {store_place[STAGES-2:0], store_place[STAGES-1]};",
                         "store_place <= {store_place[STAGES-3:0], store_place[STAGES-1:STAGES-2]};"),
    "store_for_tester_0_only": ("rtt_tile_stream.sv",
                                ".enable    (input_carry && store_place[k]),",
                                ".enable    (test_valid[0] && store_place[k]),"),
    "store_read_without_place": ("rtt_tile_stream.sv",
                                 "({TRI_BITS{store_place[k] && |replay}} & store_tri[k])",
                                 "({TRI_BITS{|replay}} & store_tri[k])"),
    "store_stuck_open": ("rtt_tile_stream.sv", STORE, ".enable    (1'b1),"),
    "store_every_place": ("rtt_tile_stream.sv", STORE, ".enable    (input_carry),"),
    "store_every_entry": ("rtt_tile_stream.sv", STORE, ".enable    (stage_valid[0] && store_place[k]),"),
    "store_without_entry": ("rtt_tile_stream.sv", STORE, ".enable    (store_place[k]),"),
    "register_gate_without_load": ("rtt_ray_registers.sv", "assign write        = load_valid && ",
                                   "assign write        = "),
    "filter_gate_without_load": ("rtt_ray_registers.sv", "assign filter_write = filter_valid && ",
                                 "assign filter_write = "),
    "entry_gate_without_push": ("rtt_replay_queue.sv", ".enable    (push && |select),", ".enable    (|select),"),
    "entry_gate_stuck_open": ("rtt_replay_queue.sv", ".enable    (push && |select),", ".enable    (1'b1),"),

    # A queue entry also keeps its tester and slot, and the exact unit takes
    # the ray from that register, not from the entry, at the head.
    "replay_reads_register": [
        ("rtt_replay_queue.sv",
         "  input  logic [TESTERS_PER_TILE-1:0][RAY_BITS-1:0] push_ray,\n",
         "  input  logic [TESTERS_PER_TILE-1:0][RAY_BITS-1:0] push_ray,\n"
         "  input  logic                                      push_slot,\n"),
        ("rtt_replay_queue.sv",
         "  output logic [RAY_BITS-1:0]                       out_ray\n);",
         "  output logic [RAY_BITS-1:0]                       out_ray,\n"
         "  output logic [TESTER_BITS-1:0]                    out_tester,\n"
         "  output logic                                      out_slot\n);"),
        ("rtt_replay_queue.sv",
         "  logic [RAY_BITS-1:0] entry_ray [REPLAY_DEPTH];\n",
         "  logic [RAY_BITS-1:0] entry_ray [REPLAY_DEPTH];\n"
         "  logic [TESTER_BITS-1:0] entry_tester [REPLAY_DEPTH];\n"
         "  logic entry_slot [REPLAY_DEPTH];\n"),
        ("rtt_replay_queue.sv",
         "      ray_q <= port_ray[i % T];\n",
         "      ray_q <= port_ray[i % T];\n"
         "      slot_q <= push_slot;\n"
         "      for (int t = 0; t < T; t++) if (select[t]) tester_q <= TESTER_BITS'(t);\n"),
        ("rtt_replay_queue.sv",
         "    logic [RAY_BITS-1:0] ray_q;\n",
         "    logic [RAY_BITS-1:0] ray_q;\n"
         "    logic [TESTER_BITS-1:0] tester_q;\n"
         "    logic slot_q;\n"),
        ("rtt_replay_queue.sv",
         "    assign entry_ray[i] = ray_q;\n",
         "    assign entry_ray[i] = ray_q;\n"
         "    assign entry_tester[i] = tester_q;\n"
         "    assign entry_slot[i] = slot_q;\n"),
        ("rtt_replay_queue.sv",
         "    out_ray = '0;\n",
         "    out_ray = '0;\n"
         "    out_tester = '0;\n"
         "    out_slot = 1'b0;\n"
         "    for (int i = 0; i < REPLAY_DEPTH; i++) if (head[i]) begin\n"
         "      out_tester = entry_tester[i];\n"
         "      out_slot = entry_slot[i];\n"
         "    end\n"),
        ("rtt_ray_registers.sv",
         "  output logic [TESTERS_PER_TILE-1:0]          verdict_live\n);",
         "  output logic [TESTERS_PER_TILE-1:0]          verdict_live,\n"
         "  output logic [TESTERS_PER_TILE-1:0][1:0][RAY_BITS-1:0] all_ray\n);"),
        ("rtt_ray_registers.sv",
         "\nendmodule", "\n  assign all_ray = ray;\n\nendmodule"),
        ("rtt_tile.sv",
         "  logic [T-1:0]                 verdict_live;\n",
         "  logic [T-1:0]                 verdict_live;\n"
         "  logic [T-1:0][1:0][RAY_BITS-1:0] all_ray;\n"
         "  logic [RAY_BITS-1:0]          queue_ray;\n"
         "  logic [TESTER_BITS-1:0]       queue_tester;\n"
         "  logic                         queue_slot;\n"),
        ("rtt_tile.sv",
         "    .verdict_live (verdict_live)\n",
         "    .verdict_live (verdict_live),\n"
         "    .all_ray      (all_ray)\n"),
        ("rtt_tile.sv",
         "    .push_ray    (verdict_ray),\n",
         "    .push_ray    (verdict_ray),\n"
         "    .push_slot   (verdict_slot),\n"),
        ("rtt_tile.sv",
         "    .out_ray     (exact_in_ray)\n  );\n",
         "    .out_ray     (queue_ray),\n"
         "    .out_tester  (queue_tester),\n"
         "    .out_slot    (queue_slot)\n  );\n\n"
         "  assign exact_in_ray = all_ray[queue_tester][queue_slot];\n"),
    ],
}


def run_mutant(name, args, threads):
    """Builds and runs one broken copy; gives the line to print and whether it survived."""
    if name not in MUTANTS:
        return "no such mutant", True
    changes = MUTANTS[name]
    if isinstance(changes, tuple):
        changes = [changes]
    folder = os.path.join(os.path.realpath(args.work), name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
    for path, written, broken in changes:
        source = os.path.join(folder, "rtl", path)
        with open(source) as handle:
            text = handle.read()
        if text.count(written) != 1:
            return f"the text to break is not in {path} exactly once", True
        with open(source, "w") as handle:
            handle.write(text.replace(written, broken))

    env = dict(os.environ, TILE_RTL_DIR=os.path.join(folder, "rtl"),
               TILE_BENCH_DIR=os.path.join(folder, "bench"), TILE_THREADS=str(threads))
    run = subprocess.run([BENCH, *args.seeds.split()], env=env, capture_output=True, text=True)
    lines = [line for line in run.stdout.splitlines() if "ERROR" in line or "Error" in line]
    if "Exiting due to" in run.stdout + run.stderr:
        return "the broken copy does not build", True
    if run.returncode != 0:
        return f"caught, {lines[0].strip() if lines else 'bench failed'}", False
    return "NOT CAUGHT", True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="mutants to run (all by default)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "tile", "mutants"))
    parser.add_argument("--seeds", default="1 2")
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
