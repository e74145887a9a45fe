#!/bin/bash
# Builds the tile bench with Verilator and runs one simulation per seed and
# per directed case.
# Usage: run.sh [--real] [seed..] [case..]
# Without names the stand-in run takes every directed case after its seeds
# (seeds 1 to 4 without numbers). --real takes the real tester and exact unit
# instead of the stand-ins, and no directed case.
# TILE_BENCH_DIR sets the build folder, TILE_RTL_DIR another copy of rtl/ and
# TILE_THREADS the build threads (4).
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${TILE_RTL_DIR:-$root/rtl}
bench=$root/tests/unit/tile
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

units=("$bench/bench_tester.sv" "$bench/bench_exact.sv")
mode=stand_in
plusargs=()
if [ "${1:-}" = "--real" ]; then
  shift
  units=("$rtl"/rtt_tester*.sv "$rtl"/rtt_exact*.sv "$root/tests/unit/exact/exact_gates.sv" "$bench/real_gates.sv")
  mode=real
  plusargs=(+real_units)
fi
work=${TILE_BENCH_DIR:-$root/build/tile/bench}/$mode

seeds=()
cases=()
for arg in "$@"; do
  if [[ $arg =~ ^[0-9]+$ ]]; then
    seeds+=("$arg")
  else
    cases+=("$arg")
  fi
done
if [ ${#cases[@]} -eq 0 ]; then
  [ ${#seeds[@]} -eq 0 ] && seeds=(1 2 3 4)
  [ "$mode" = stand_in ] && cases=(epoch_wrap register_reuse reset_refusal)
elif [ "$mode" = real ]; then
  echo "directed cases run with the stand-in units only"
  echo "0 passed, 1 failed"
  exit 1
fi

work=$(readlink -m "$work")
mkdir -p "$work"
[ -f "$cells" ] || { echo "missing cell models: $cells"; echo "0 passed, 1 failed"; exit 1; }

verilator --binary --timing --assert --timescale 1ns/1ps -j "${TILE_THREADS:-4}" \
  --top-module tile_bench --Mdir "$work/obj" -o tile_bench \
  -Wno-TICKCOUNT -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-WIDTHEXPAND \
  -Wno-WIDTHTRUNC -Wno-SPECIFYIGN -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
  "$rtl/alloa_pkg.sv" "$rtl/rtt_clock_gate.sv" \
  "$rtl/rtt_ray_registers.sv" "$rtl/rtt_tile_stream.sv" "$rtl/rtt_replay_queue.sv" \
  "$rtl/rtt_end_fifo.sv" "$rtl/rtt_tile_results.sv" "$rtl/rtt_tile.sv" \
  "${units[@]}" "$bench/tile_bench.sv" \
  -v "$cells" > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; echo "0 passed, 1 failed"; exit 1; }

passed=0
failed=0
for seed in "${seeds[@]}"; do
  log="$work/seed_$seed.log"
  if timeout 900 "$work/obj/tile_bench" +verilator+seed+"$seed" "${plusargs[@]}" > "$log" 2>&1 &&
     grep -q "^tile bench passed" "$log"; then
    passed=$((passed + 1))
    echo "seed $seed: $(grep '^tile bench passed' "$log")"
  else
    failed=$((failed + 1))
    echo "seed $seed: FAILED"
    grep -m 5 -E "ERROR|Error|failed" "$log"
  fi
done
for name in "${cases[@]}"; do
  log="$work/case_$name.log"
  if timeout 300 "$work/obj/tile_bench" +verilator+seed+1 +case="$name" > "$log" 2>&1 &&
     grep -q "^tile bench passed" "$log"; then
    passed=$((passed + 1))
    echo "case $name: $(grep '^tile bench passed' "$log")"
  else
    failed=$((failed + 1))
    echo "case $name: FAILED"
    grep -m 5 -E "ERROR|Error|failed" "$log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
