#!/bin/sh
# Runs each bench on deliberately broken copies of the RTL; every run must fail
set -u

work=${1:?usage: mutants.sh FOLDER [NAME..]}
shift
only=" $* "
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
survivors=0

mutant() {
  name=$1
  target=$2
  file=$3
  expression=$4
  copy="$work/$name"

  if [ "$only" != "  " ] && [ "${only#* $name }" = "$only" ]; then
    return
  fi
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$root/tb" "$copy/"
  sed -i "$expression" "$copy/rtl/$file"
  if cmp -s "$root/rtl/$file" "$copy/rtl/$file"; then
    echo "mutant $name: the edit matched nothing"
    survivors=$((survivors + 1))
    return
  fi
  if make -C "$here" --no-print-directory "$target" ROOT="$copy" BUILD="$copy/build" > "$copy.log" 2>&1; then
    echo "mutant $name: bench passed, which it must not"
    survivors=$((survivors + 1))
  else
    echo "mutant $name: bench failed as it must ($(grep -m1 -E 'ERROR|Fatal|Error' "$copy.log"))"
  fi
}

mutant no_forward_newer results alloa_commit.sv 's/match_w1 <= c2_valid \&\& c2_ray == c1_ray;/match_w1 <= 1'"'"'b0;/'
mutant no_forward_older results alloa_commit.sv 's/match_w2 <= w1_valid \&\& w1_ray == c1_ray;/match_w2 <= 1'"'"'b0;/'
mutant older_forward_first results alloa_commit.sv 's/    if (match_w1) begin/    if (match_w1 \&\& !match_w2) begin/'
mutant id_ignored results alloa_commit.sv 's/return {a\[31:0\], a\[47:32\]} < {b\[31:0\], b\[47:32\]};/return a[31:0] < b[31:0];/'
mutant queue_room_ignored results alloa_retire.sv 's/assign retire_request = active \&\& loaded \&\& remaining != .0 \&\& room;/assign retire_request = active \&\& loaded \&\& remaining != '"'"'0;/'
mutant last_winner_held results alloa_result_arbiter.sv 's/      if (|pop) begin/      if (!(|pop)) begin/'
mutant winner_bit_stuck results alloa_result_arbiter.sv 's/      winner_data = winner_data | ({RESULT_BITS{winner\[i\]}} \& head_data\[i\]);/      winner_data = winner_data | ({RESULT_BITS{winner[i]}} \& head_data[i]) | {{(RESULT_BITS - 29){1'"'"'b0}}, head_data[i][28] \&\& i == 3, 28'"'"'b0};/'
mutant done_group_bit3 results alloa_retire.sv 's/        done_group\[i\] <= done_group\[(i + 1) % GROUPS\];/        done_group[i] <= done_group[(i + 1) % GROUPS] ^ 4'"'"'b1000;/'
mutant round_robin_1_0 strict alloa_result_arbiter.sv 's/winner_code\[i\] = |(winner \& TILES'"'"'((2 << i) - 1));/winner_code[i] = winner[i];/'
mutant load_at_start results alloa_retire.sv 's/if (active \&\& !loaded) begin/if (start) begin/; s/lane_live\[group \* 16 +: 16\]/lane_live[done_group[0] * 16 +: 16]/; s/written\[group \* 16 +: 16\]/written[done_group[0] * 16 +: 16]/'
mutant ready_in_axi_reset top alloa_axi.sv 's/      s_axi_arready <= 1.b0;/      s_axi_arready <= 1'"'"'b1;/'
mutant read_sees_write top alloa_axi.sv 's/ADDR_SCRATCH:    read_value = scratch;/ADDR_SCRATCH:    read_value = write_scratch ? write_data : scratch;/'
mutant read_only_okay top alloa_axi.sv 's/(write_control || write_scratch) ? OKAY : SLVERR/OKAY/'
mutant strobes_ignored top alloa_axi.sv 's/if (write_scratch \&\& write_strb\[i\])/if (write_scratch)/'
mutant counters_visible_in_reset top alloa_counters.sv 's/if (read_select\[index + 1\] \&\& !core_in_reset) begin/if (read_select[index + 1]) begin/'
mutant short_hub_reset top alloa_reset.sv 's/assign hub_release = rst_n \&\& hub_q \&\& tile_shadow_q;/assign hub_release = rst_n \&\& hub_q;/'
mutant cycles_from_zero top alloa_counters.sv 's/started ? span + 1.b1 : 32.d1;/started ? span + 1'"'"'b1 : 32'"'"'d0;/'
mutant clear_gated_off top alloa_counters.sv 's/.enable    (zero || test_sum_q != .0),/.enable    (test_sum_q != '"'"'0),/'
mutant hit_port_open_in_reset top alloa_rtt.sv 's/    .hit_enable       (rst_n),/    .hit_enable       (1'"'"'b1),/'

[ "$survivors" -eq 0 ]
