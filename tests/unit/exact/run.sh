#!/bin/bash
# Exact unit and divider benches under Verilator; usage: run.sh [seed..] (1 to 3 by default)
# EXACT_BENCH_DIR sets the build folder, EXACT_RTL_DIR another copy of rtl/ and
# EXACT_THREADS the build threads (4).
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${EXACT_RTL_DIR:-$root/rtl}

# Work folder, model pairs per seed, and how many of them go in back to back
work=${EXACT_BENCH_DIR:-$root/build/exact/bench}
count=${EXACT_COUNT:-3000}
sustained=${EXACT_SUSTAINED:-1000}
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
threads=${EXACT_THREADS:-4}
seeds=("$@")
[ ${#seeds[@]} -eq 0 ] && seeds=(1 2 3)

mkdir -p "$work"
[ -f "$cells" ] || { echo "missing cell models: $cells"; exit 1; }

verilator --binary --timing --assert --timescale 1ns/1ps -j "$threads" \
  --top-module exact_bench --Mdir "$work/obj" -o exact_bench \
  -Wno-TICKCOUNT -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-SPECIFYIGN -Wno-UNOPTFLAT \
  "$rtl/alloa_pkg.sv" "$rtl/rtt_clock_gate.sv" \
  "$rtl/rtt_exact_recode.sv" "$rtl/rtt_exact_booth.sv" "$rtl/rtt_exact_divide.sv" "$rtl/rtt_exact.sv" \
  "$root/tests/unit/exact/exact_gates.sv" "$root/tests/unit/exact/exact_bench.sv" \
  -v "$cells" > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; echo "0 passed, 1 failed"; exit 1; }

verilator --binary --timing --assert --timescale 1ns/1ps -j "$threads" \
  --top-module divide_bench --Mdir "$work/divide_obj" -o divide_bench \
  -Wno-TICKCOUNT -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-SPECIFYIGN -Wno-UNOPTFLAT \
  "$rtl/rtt_clock_gate.sv" "$rtl/rtt_exact_divide.sv" "$root/tests/unit/exact/divide_bench.sv" \
  -v "$cells" > "$work/divide_build.log" 2>&1 || { tail -40 "$work/divide_build.log"; echo "0 passed, 1 failed"; exit 1; }

passed=0
failed=0
for seed in "${seeds[@]}"; do
  vectors="$work/vectors_$seed.txt"
  log="$work/seed_$seed.log"
  # Back-to-back pairs first, half of them aimed at their triangle, then the directed ones
  if ! { python3 "$root/model/alloa_model.py" vectors --count "$count" --seed "$seed" --hits 0.5 &&
         python3 "$root/tests/unit/exact/exact_vectors.py" --seed "$seed"; } > "$vectors"; then
    failed=$((failed + 1))
    echo "seed $seed: FAILED to make vectors"
    continue
  fi
  if timeout 900 "$work/obj/exact_bench" +verilator+seed+"$seed" +verilator+rand+reset+2 \
       +vectors="$vectors" +sustained="$sustained" > "$log" 2>&1 &&
     grep -q "^exact bench passed" "$log"; then
    passed=$((passed + 1))
    echo "seed $seed: $(grep '^exact bench passed' "$log")"
  else
    failed=$((failed + 1))
    echo "seed $seed: FAILED"
    grep -m 8 -E "ERROR|Error|FAILED|fatal" "$log"
  fi
  pairs="$work/divide_pairs_$seed.txt"
  results="$work/divide_results_$seed.txt"
  log="$work/divide_$seed.log"
  if python3 "$root/tests/unit/exact/divide_pairs.py" vectors --seed "$seed" > "$pairs" &&
     timeout 900 "$work/divide_obj/divide_bench" +vectors="$pairs" +results="$results" > "$log" 2>&1 &&
     python3 "$root/tests/unit/exact/divide_pairs.py" check "$pairs" "$results" >> "$log" 2>&1 &&
     grep -q "^divide check passed" "$log"; then
    passed=$((passed + 1))
    echo "seed $seed: $(grep '^divide check passed' "$log")"
  else
    failed=$((failed + 1))
    echo "seed $seed: divider FAILED"
    grep -m 8 -E "ERROR|Error|FAILED|fatal" "$log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
