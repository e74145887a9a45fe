#!/bin/bash
# Build the stream unit bench with Verilator and run its tests
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${STREAM_BENCH_DIR:-$root/build/stream/bench}
threads=${THREADS:-4}
rtl=${STREAM_RTL_DIR:-$root/rtl}

mkdir -p "$out"

# ASSERTIONS=0 leaves the unit's assertions out, so that the bench's own checks stand alone.
assert_flag=--assert
[ "${ASSERTIONS:-1}" = 0 ] && assert_flag=--no-assert

sources=(
  "$rtl/alloa_pkg.sv"
  "$rtl/rtt_clock_gate.sv"
  "$rtl/rtt_sram_256x64.sv"
  "$rtl/rtt_sram7_256x32.sv"
  "$rtl/rtt_sram_256x128.sv"
  "$rtl/alloa_leaf_input.sv"
  "$rtl/alloa_leaf_buffer.sv"
  "$rtl/alloa_leaf_reader.sv"
  "$rtl/alloa_broadcast.sv"
  "$rtl/alloa_ray_input.sv"
  "$rtl/alloa_groups.sv"
  "$rtl/alloa_ray_buffer.sv"
  "$rtl/alloa_ray_loader.sv"
  "$rtl/alloa_stream.sv"
  "$root/tb/macros/fakeram_256x64.sv"
  "$root/tb/macros/fakeram7_256x32.sv"
  "$root/tb/macros/fakeram_256x128.sv"
  "$root/tb/cells/ICGx1_ASAP7_75t_R.sv"
  "$here/tb_stream.sv"
)

if ! command -v verilator >/dev/null; then
  echo "verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

if ! verilator --binary --timing $assert_flag -j "$threads" -Wall -Wno-fatal \
     -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME -Wno-TICKCOUNT \
     --x-assign unique --x-initial unique \
     -Mdir "$out/obj" --top tb_stream -o tb_stream "${sources[@]}" > "$out/build.log" 2>&1; then
  cat "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

runs=(
  "basic 1" "basic 2" "basic 3"
  "rewind 1" "rewind 2" "rewind 3" "rewind 4"
  "early_rewind 1" "early_rewind 2"
  "bank_cross 1" "bank_cross 2"
  "part_full 1" "part_full 2"
  "short_final 1" "short_final 2"
  "null_final 1"
  "long_pause 1" "long_pause 2"
  "long_pause_same_bank 1"
  "ray_reuse 1" "ray_reuse 2"
  "ray_reuse_leaves 1" "ray_reuse_leaves 2"
  "null_rewind 1" "null_rewind 2"
  "null_parts 1" "null_parts 4"
  "abort 1" "abort 2"
  "throughput 1" "throughput_tight 1"
  "throughput_single 1" "throughput_single 2" "throughput_long 1" "throughput_long 4"
)
for seed in $(seq 1 ${RANDOM_SEEDS:-16}); do
  runs+=("random $seed")
done
if [ $# -gt 0 ]; then
  runs=("$@")
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  set -- $run
  log="$out/$1_$2.log"
  if timeout 600 "$out/obj/tb_stream" +test="$1" +seed="$2" +verilator+seed+"$2" > "$log" 2>&1 \
     && grep -q "^PASS" "$log"; then
    passed=$((passed + 1))
    echo "pass  $1 $2  $(grep -m1 '^cycles' "$log")"
    grep "tests per cycle" "$log" | sed 's/^/      /'
    [ -n "${VERBOSE:-}" ] && grep "^coverage" "$log" | sed 's/^/      /'
  else
    failed=$((failed + 1))
    echo "FAIL  $1 $2  (log: $log)"
    grep -m5 -E "ERROR|Assertion|failed|%Error" "$log" | sed 's/^/      /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
