#!/usr/bin/env bash
# Model-check the hub protocol: each case must pass, or fail with its message
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/murphi
threads=${MODEL_THREADS:-4}
limit=${MODEL_SECONDS:-300}
mkdir -p "$out"

command -v rumur >/dev/null || { echo "model: rumur not found (apt-get install -y rumur)"; exit 1; }

summary=$out/summary.txt
: > "$summary"
failures=0
passes=0

# check NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the text of the first error report (alternatives
# separated by |).
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$out/$name.m
  cp "$root/murphi/$model.m" "$source"

  local setting constant value
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $constant: .*;" "$source" || { echo "model: $name: no constant $constant"; exit 1; }
    sed -i -E "s/^  $constant: [^;]*;/  $constant: $value;/" "$source"
  done

  local start rc=0 seconds=0 states="" verdict=""
  rm -f "$out/$name" "$out/$name.log" "$out/$name.trace"
  if ! rumur --threads "$threads" --pack-state off --deadlock-detection stuttering \
      --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1; then
    verdict="FAIL (rumur, see $name.rumur.log)"
  elif ! cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread 2> "$out/$name.cc.log"; then
    verdict="FAIL (cc, see $name.cc.log)"
  else
    start=$(date +%s)
    timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || rc=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1 || true)
  fi

  if [ -n "$verdict" ]; then
    :
  elif [ "$rc" -eq 124 ]; then
    verdict="FAIL (time-out after ${limit} s)"
  elif [ "$expect" = pass ]; then
    if [ "$rc" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
      verdict="pass"
    else
      verdict="FAIL (exit $rc, expected no error)"
    fi
  else
    if [ "$rc" -eq 1 ] && grep -qF -e "${expect//|/$'\n'}" "$out/$name.log"; then
      verdict="pass (fails as expected: $expect)"
      cp "$out/$name.log" "$out/$name.trace"
    else
      verdict="FAIL (exit $rc, expected: $expect)"
    fi
  fi
  case $verdict in
    pass*) passes=$((passes + 1)) ;;
    *) failures=$((failures + 1)) ;;
  esac
  printf '%-22s %-48s %5d s  %s\n' "$name" "${states:-no count}" "$seconds" "$verdict" | tee -a "$summary"
}

cases=${*:-all}
run() { [ "$cases" = all ] || [[ " $cases " == *" $1 "* ]]; }

# Message model, with the rules as we propose them
run stream && check stream stream pass
run stream_ray_copy && check stream_ray_copy stream pass RAY_FREE=2
run stream_deep && check stream_deep stream pass JOBS=1 MAXTRI=6 DIRECTED=1 LIVE_PROOF=0
run stream_refill17 && check stream_refill17 stream pass "REFILL_AGE=VERDICT + 3" LIVE_PROOF=0

# Message model, with the rules as the specification states them
run stream_spec_epoch && check stream_spec_epoch stream "deadlock" TILE_EPOCH=0 JOBS=1 MAXTRI=6 DIRECTED=1
run stream_spec_ray && check stream_spec_ray stream "exact unit read a" RAY_FREE=0

# Message model, deliberately broken
run stream_refill16 && check stream_refill16 stream "bank refilled while a rewind can still reach it" FAULT=1
run stream_reprocess && check stream_reprocess stream "triangle tested twice|group end came back twice" FAULT=2
run stream_rule2 && check stream_rule2 stream "deadlock" FAULT=3 GIDS=3
run stream_no_hold && check stream_no_hold stream "group end carries the wrong group|result went to a ray of another group" FAULT=4
run stream_free16 && check stream_free16 stream "whose ray register was" FAULT=5 RAY_FREE=2
run stream_lost_replay && check stream_lost_replay stream "group retired before all its tests were done" FAULT=6
run stream_early_retire && check stream_early_retire stream "group retired before all its tests were done|retire read lost a hit" FAULT=7
run stream_early_end && check stream_early_end stream "group end ahead of its own replays" FAULT=8
run stream_no_room && check stream_no_room stream "two rewinds without a processed entry" FAULT=9

# Hit-table pipeline model
run hit_table && check hit_table hit_table pass
run hit_table_forward1 && check hit_table_forward1 hit_table "commit wrote a value that is not the least so far" FAULT=1
run hit_table_older && check hit_table_older hit_table "commit wrote a value that is not the least so far" FAULT=2
run hit_table_early_retire && check hit_table_early_retire hit_table "retire read is not the least of the slot's commits" FAULT=3
run hit_table_stale && check hit_table_stale hit_table "commit wrote a value that is not the least so far|retire read is not the least" FAULT=4
run hit_table_credit && check hit_table_credit hit_table "retire data found the south buffer full" FAULT=5
run hit_table_interlock && check hit_table_interlock hit_table "commit waited with the read port free" FAULT=6

echo "$passes passed, $failures failed"
[ "$failures" -eq 0 ]
