// Unit bench of rtt_exact against the model's vectors
module exact_bench;

  localparam int INTERVAL = 16;
  localparam int AGAIN = 40;
  localparam int SPACINGS = 12;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [159:0] in_tri = '0;
  logic [137:0] in_ray = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic         out_hit;
  logic [31:0]  out_dist;
  logic [15:0]  out_tri_id;
  logic [7:0]   out_ray_id;

  always #1 clk = ~clk;

  rtt_exact u_exact (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_tri     (in_tri),
    .in_ray     (in_ray),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_hit    (out_hit),
    .out_dist   (out_dist),
    .out_tri_id (out_tri_id),
    .out_ray_id (out_ray_id)
  );

  // Clock gates, read at their enable pins
  exact_gates u_gates (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .enable    ({u_exact.u_divide.u_gate_result.enable, u_exact.u_divide.u_gate_divide.enable,
                 u_exact.u_divide.u_gate_divisor.enable, u_exact.u_gate_output.enable,
                 u_exact.u_gate_chain.enable, u_exact.u_gate_edge_w.enable, u_exact.u_gate_edge_v.enable,
                 u_exact.u_gate_edge_u.enable, u_exact.u_gate_sum.enable, u_exact.u_gate_sheared_c.enable,
                 u_exact.u_gate_sheared_b.enable, u_exact.u_gate_sheared_a.enable,
                 u_exact.u_gate_shear_base.enable, u_exact.u_gate_product.enable,
                 u_exact.u_gate_operand.enable, u_exact.u_gate_input.enable, u_exact.u_gate_unit.enable})
  );

  // Vectors
  // +vectors=FILE in the format of alloa_model.py vectors; +sustained=N pairs
  // go in back to back, the rest with +gap percent of gaps while out_ready
  // drops in +stall percent of cycles. A later round paces +paced=N pairs.
  logic [159:0] tri_words [$];
  logic [137:0] ray_words [$];
  logic         expect_hit [$];
  logic [31:0]  expect_dist [$];
  int           total;
  int           sustained;
  int           gap_percent;
  int           stall_percent;
  int           paced;

  initial begin
    string        path;
    int           file;
    int           fields;
    logic [159:0] tri_word;
    logic [139:0] ray_word;
    logic [15:0]  tq;
    int           far_off;
    int           no_hit;
    int           replay;
    int           hit;
    logic [31:0]  distance;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "exact bench: no +vectors=FILE");
    end
    if (!$value$plusargs("sustained=%d", sustained)) begin
      sustained = 200;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 30;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 5;
    end
    if (!$value$plusargs("paced=%d", paced)) begin
      paced = 400;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "exact bench: cannot open %s", path);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %d %d %d %d %h\n", tri_word, ray_word, tq, far_off, no_hit, replay, hit, distance);
      if (fields == 8) begin
        tri_words.push_back(tri_word);
        ray_words.push_back(ray_word[137:0]);
        expect_hit.push_back(hit != 0);
        expect_dist.push_back(distance);
      end else if (fields > 0) begin
        $fatal(1, "exact bench: bad line %0d in %s", tri_words.size() + 1, path);
      end
    end
    $fclose(file);
    total = tri_words.size();
    if (total == 0) begin
      $fatal(1, "exact bench: no vectors in %s", path);
    end
    if (sustained > total) begin
      sustained = total;
    end
    if (paced > total) begin
      paced = total;
    end
  end

  // Round state, set by the sequence at the end
  int cycle = 0;
  int round_number = 0;
  int round_count = 0;
  int next_index = 0;
  int sent = 0;
  int checked = 0;
  int errors = 0;
  int hits = 0;
  bit sending = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Paced round
  // Slot k of each group of SPACINGS pairs is seen by the unit spacing(k)
  // cycles after the pair before it was taken. At 16 it comes in the cycle in
  // which the multiply gates would close, at 17 and 33 just after, with the
  // multiply turn left empty while the divide and rounding turns run, and at
  // 48 and 49 as the unit parks. The slots at 16 that follow hold out_ready
  // low, so the unit stalls with a replay waiting.
  int release_cycle = 0;
  int hold_until = 0;

  function automatic int spacing(input int slot);
    case (slot)
      0: return 16;
      1: return 17;
      2: return 31;
      3: return 32;
      4: return 33;
      5: return 48;
      6: return 49;
      7, 8: return 16;
      default: return $urandom_range(70, 1);
    endcase
  endfunction

  // Replays in
  int last_taken_cycle = -1;
  int first_taken_cycle = -1;
  int sustained_last_cycle = -1;
  int interval_errors = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      if (in_valid && in_ready) begin
        if (round_number == 1 && sent > 0 && sent < sustained && cycle - last_taken_cycle != INTERVAL) begin
          interval_errors++;
          if (interval_errors <= 5) begin
            $display("ERROR: replay %0d taken %0d cycles after the one before", sent, cycle - last_taken_cycle);
          end
        end
        if (round_number == 1 && sent == 0) begin
          first_taken_cycle = cycle;
        end
        if (round_number == 1 && sent == sustained - 1) begin
          sustained_last_cycle = cycle;
        end
        last_taken_cycle = cycle;
        sent++;
        release_cycle = cycle + spacing(sent % SPACINGS) - 1;
      end
      if (!in_valid || in_ready) begin
        if (sending && next_index < round_count
            && (round_number == 3 ? cycle >= release_cycle
                : next_index < sustained || $urandom_range(99) >= gap_percent)) begin
          in_valid <= 1'b1;
          in_tri <= tri_words[next_index];
          in_ray <= ray_words[next_index];
          next_index <= next_index + 1;
          if (round_number == 3 && next_index % SPACINGS >= 7 && next_index % SPACINGS <= 8) begin
            hold_until = cycle + $urandom_range(90, 50);
          end
        end else begin
          in_valid <= 1'b0;
          // Another pair's words while idle, which the unit must not use
          if (round_number == 3) begin
            in_tri <= tri_words[$urandom_range(total - 1)];
            in_ray <= ray_words[$urandom_range(total - 1)];
          end
        end
      end
    end
  end

  // Results out
  int          stall_left = 0;
  logic        held_valid = 1'b0;
  logic [57:0] held_result;

  always @(posedge clk) begin
    if (rst_n) begin
      if (out_valid && out_ready && checked >= sent) begin
        errors++;
        $display("ERROR: a result at cycle %0d with no replay outstanding", cycle);
      end else if (out_valid && out_ready) begin
        logic [159:0] tri_word;
        logic [137:0] ray_word;
        tri_word = tri_words[checked];
        ray_word = ray_words[checked];
        if (out_hit !== expect_hit[checked] || out_tri_id !== tri_word[159:144]
            || out_ray_id !== ray_word[7:0]
            || (expect_hit[checked] && out_dist !== expect_dist[checked])) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR: pair %0d: got hit %0d dist %08h tri %04h ray %02h, want hit %0d dist %08h tri %04h ray %02h",
                     checked, out_hit, out_dist, out_tri_id, out_ray_id, expect_hit[checked],
                     expect_dist[checked], tri_word[159:144], ray_word[7:0]);
          end
        end
        if (round_number == 1) begin
          hits += int'(out_hit);
        end
        checked++;
      end
      // A waiting result must hold still
      if (held_valid && held_result !== {out_valid, out_hit, out_dist, out_tri_id, out_ray_id}) begin
        errors++;
        $display("ERROR: result changed while it waited at cycle %0d", cycle);
      end
      held_valid <= out_valid && !out_ready;
      held_result <= {out_valid, out_hit, out_dist, out_tri_id, out_ray_id};
      if (round_number == 1 && checked < sustained) begin
        out_ready <= 1'b1;
      end else if (round_number == 3) begin
        out_ready <= cycle >= hold_until;
      end else if (stall_left > 0) begin
        out_ready <= 1'b0;
        stall_left <= stall_left - 1;
      end else if ($urandom_range(99) < stall_percent) begin
        out_ready <= 1'b0;
        stall_left <= $urandom_range(60);
      end else begin
        out_ready <= 1'b1;
      end
    end else begin
      held_valid <= 1'b0;
    end
  end

  // Ticks of the unit's own clock
  int unit_ticks = 0;

  always @(posedge u_exact.clk_unit) begin
    unit_ticks++;
  end

  // Cases of the paced round
  int arrive_closing = 0;
  int arrive_tail = 0;
  int taken_from_idle = 0;
  int empty_divide_turns = 0;
  int empty_rounding_turns = 0;
  int stalled_waits = 0;
  logic seen_valid = 1'b0;
  logic was_parked = 1'b0;

  always @(posedge clk) begin
    seen_valid <= rst_n && in_valid;
    was_parked <= rst_n && !u_exact.run;
    if (rst_n && round_number == 3) begin
      if (in_valid && !seen_valid && u_exact.run && u_exact.phase[15] && u_exact.mul_valid) begin
        arrive_closing++;
      end
      if (in_valid && !seen_valid && (u_exact.phase[0] || u_exact.phase[1]) && !u_exact.mul_valid
          && u_exact.div_valid) begin
        arrive_tail++;
      end
      if (in_valid && in_ready && was_parked) begin
        taken_from_idle++;
      end
      if (u_exact.run && u_exact.phase[15] && !u_exact.mul_valid && u_exact.div_valid) begin
        empty_divide_turns++;
      end
      if (u_exact.run && u_exact.phase[15] && !u_exact.mul_valid && !u_exact.div_valid && u_exact.rnd_valid) begin
        empty_rounding_turns++;
      end
      if (u_exact.stall && in_valid) begin
        stalled_waits++;
      end
    end
  end

  // U, V and W are cross products of sheared points (x - Ox) * 2^14 - Sx * z,
  // whose Sx * Sy terms cancel, so they are multiples of 2^14, and so are det
  // and T. Their low bits never reach the divider's normalizer or the edge
  // registers' low bits.
  int low_bit_checks = 0;

  always @(posedge clk) begin
    if (rst_n && u_exact.run && u_exact.mul_valid && u_exact.phase[12]) begin
      low_bit_checks++;
      if (u_exact.edge_u[13:0] != '0 || u_exact.edge_v[13:0] != '0 || u_exact.edge_w[13:0] != '0) begin
        errors++;
        $display("ERROR: cycle %0d: edge functions with low bits %h %h %h", cycle, u_exact.edge_u[13:0],
                 u_exact.edge_v[13:0], u_exact.edge_w[13:0]);
      end
    end
    if (rst_n && u_exact.run && u_exact.div_valid && (u_exact.phase[1] || u_exact.phase[3])
        && u_exact.u_divide.operand[13:0] != '0) begin
      errors++;
      $display("ERROR: cycle %0d: divider operand with low bits %h", cycle, u_exact.u_divide.operand[13:0]);
    end
  end

  // Sequence
  // Round one sends every pair, round two the first AGAIN after a reset, and
  // round three the first +paced pairs at the spacings above.
  task automatic start_round(input int number, input int count);
    round_number = number;
    next_index = 0;
    sent = 0;
    checked = 0;
    round_count = count;
    sending = 1'b1;
  endtask

  task automatic finish_round(input string name);
    int limit;
    limit = cycle + 200 + round_count * INTERVAL * 8;
    wait (checked == round_count || cycle > limit);
    repeat (2 * INTERVAL) @(posedge clk);
    if (checked != round_count) begin
      $display("ERROR: %s: %0d of %0d results after %0d cycles", name, checked, round_count, cycle);
      errors++;
    end
    sending = 1'b0;
  endtask

  initial begin
    int  ticks;
    real rate;
    wait (total > 0);
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    start_round(1, total);
    finish_round("round one");

    // The clock stops once the unit is idle
    ticks = unit_ticks;
    repeat (4 * INTERVAL) @(posedge clk);
    if (unit_ticks != ticks) begin
      $display("ERROR: the unit's clock ticked %0d times while idle", unit_ticks - ticks);
      errors++;
    end

    // A one-cycle reset while replays are in flight drops them all
    start_round(2, AGAIN);
    wait (sent >= 3);
    repeat (7) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    sending = 1'b0;
    if (sent - checked < 2) begin
      $display("ERROR: only %0d replays were in flight at the reset", sent - checked);
      errors++;
    end
    sent = checked;
    repeat (6 * INTERVAL) @(posedge clk);
    start_round(2, AGAIN);
    finish_round("round two");

    // Round three, paced from an idle unit
    repeat (4 * INTERVAL) @(posedge clk);
    release_cycle = 0;
    start_round(3, paced);
    finish_round("round three");
    if (paced >= 2 * SPACINGS && (arrive_closing == 0 || arrive_tail == 0 || taken_from_idle == 0
        || empty_divide_turns == 0 || empty_rounding_turns == 0 || stalled_waits == 0)) begin
      $display("ERROR: round three missed a case: %0d closing, %0d tail, %0d from idle, %0d and %0d empty turns, %0d stalled",
               arrive_closing, arrive_tail, taken_from_idle, empty_divide_turns, empty_rounding_turns, stalled_waits);
      errors++;
    end

    if (sustained > 1 && sustained_last_cycle > first_taken_cycle) begin
      rate = real'(sustained_last_cycle - first_taken_cycle) / real'(sustained - 1);
    end else begin
      rate = 0.0;
    end
    if (low_bit_checks == 0) begin
      $display("ERROR: no edge functions were checked for their low bits");
      errors++;
    end
    for (int gate = 0; gate < u_gates.GATES; gate++) begin
      if (u_gates.open_count[gate] == 0) begin
        $display("ERROR: the schedule never opened %s", u_gates.GATE_NAME[gate]);
        errors++;
      end
    end
    errors += u_gates.errors;
    if (errors > 0 || interval_errors > 0) begin
      $display("exact bench FAILED: %0d errors, %0d interval errors", errors, interval_errors);
      $fatal(1);
    end
    $display("exact bench passed: %0d pairs, %0d hits, %0d back to back at one per %.2f cycles, %0d paced",
             total, hits, sustained, rate, paced);
    $display("gate checks: %0d cycles, %0d with the product gate open, %0d with the accumulator open",
             u_gates.cycle, u_gates.open_count[u_gates.PRODUCT], u_gates.open_count[u_gates.SUM]);
    $display("paced cases: %0d closing, %0d tail, %0d from idle, %0d and %0d empty turns, %0d stalled cycles",
             arrive_closing, arrive_tail, taken_from_idle, empty_divide_turns, empty_rounding_turns, stalled_waits);
    $finish;
  end

endmodule
