// Unit bench of the tester against the verdicts of the reference model
module tb_rtt_tester;

  localparam int LATENCY = 10;
  localparam int BLOCK = 256;
  localparam int STALL_LIMIT = 1000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         in_valid = 1'b0;
  logic [159:0] in_tri = '0;
  logic [137:0] in_ray = '0;
  logic [15:0]  in_tq = '0;
  logic         in_far_off = 1'b0;
  logic         out_valid;
  logic         out_replay;

  rtt_tester u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_tri     (in_tri),
    .in_ray     (in_ray),
    .in_tq      (in_tq),
    .in_far_off (in_far_off),
    .out_valid  (out_valid),
    .out_replay (out_replay)
  );

  always #340 clk = ~clk;

  // Pairs
  logic [159:0] tri_list [$];
  logic [137:0] ray_list [$];
  logic [15:0]  tq_list [$];
  logic         far_off_list [$];
  logic         replay_list [$];
  logic         settled_list [$];

  task automatic read_vectors(input string path);
    int           file;
    int           fields;
    logic [159:0] tri_word;
    logic [137:0] ray_word;
    logic [15:0]  tq;
    int           far_off;
    int           no_hit;
    int           replay;
    int           hit;
    logic [31:0]  distance;
    int           settled;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %d %d %d %d %h %d\n", tri_word, ray_word, tq, far_off, no_hit, replay, hit,
                       distance, settled);
      if (fields == 9) begin
        tri_list.push_back(tri_word);
        ray_list.push_back(ray_word);
        tq_list.push_back(tq);
        far_off_list.push_back(far_off[0]);
        replay_list.push_back(replay[0]);
        settled_list.push_back(settled[0]);
      end else if (fields > 0) begin
        $fatal(1, "%s: line %0d has %0d fields", path, tri_list.size() + 1, fields);
      end
    end
    $fclose(file);
  endtask

  function automatic logic [159:0] noise();
    logic [159:0] bits;
    for (int word = 0; word < 5; word++) begin
      bits[32*word +: 32] = $urandom;
    end
    return bits;
  endfunction

  // Stimulus and checks
  int next = 0;
  int checked = 0;
  int mismatches = 0;
  int errors = 0;
  int dropped = 0;
  int cycle = 0;
  int idle = 0;
  int reset_at = 0;
  int reset_cycles = 4;
  bit reset_done = 1'b0;
  int gap_percent = 0;
  int pending [$];
  logic [LATENCY-1:0] sent_history = '0;
  logic in_settled = 1'b0;

  always @(posedge clk) begin
    cycle++;

    // Latency, then the verdict of the oldest pair in flight
    if (out_valid !== sent_history[LATENCY-1]) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR cycle %0d: out_valid %b, expected %b", cycle, out_valid, sent_history[LATENCY-1]);
      end
    end
    if (out_valid === 1'b1 && pending.size() > 0) begin
      int index;
      index = pending.pop_front();
      checked++;
      if (out_replay !== replay_list[index]) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("MISMATCH pair %0d: tri %040h ray %035h tq %04h far_off %b: replay %b, model %b",
                   index, tri_list[index], ray_list[index], tq_list[index], far_off_list[index],
                   out_replay, replay_list[index]);
        end
      end
    end
    idle = (out_valid === 1'b1) ? 0 : idle + 1;

    // The tester's valid chain as it sees the inputs, cleared by a reset
    sent_history <= rst_n ? {sent_history[LATENCY-2:0], in_valid} : '0;
    if (!rst_n) begin
      dropped += pending.size();
      pending.delete();
    end

    // Reset at the start and once in the middle, with pairs in flight
    if (reset_cycles > 0) begin
      reset_cycles--;
      rst_n <= (reset_cycles == 0);
      in_valid <= 1'b0;
    end else if (!reset_done && next == reset_at) begin
      reset_done = 1'b1;
      reset_cycles = 3;
      rst_n <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      // Blocks of back-to-back pairs, short gaps and long gaps
      if (cycle % BLOCK == 0) begin
        gap_percent = (cycle / BLOCK % 3 == 0) ? 0 : (cycle / BLOCK % 3 == 1) ? 25 : 75;
      end
      scan_en <= (cycle / BLOCK % 2 == 1) ? 1'($urandom_range(1)) : 1'b0;
      if (next < tri_list.size() && $urandom_range(99) >= gap_percent) begin
        in_valid <= 1'b1;
        in_tri <= tri_list[next];
        in_ray <= ray_list[next];
        in_tq <= tq_list[next];
        in_far_off <= far_off_list[next];
        in_settled <= settled_list[next];
        pending.push_back(next);
        next++;
      end else begin
        in_valid <= 1'b0;
        in_tri <= noise();
        in_ray <= 138'(noise());
        in_tq <= 16'($urandom);
        in_far_off <= 1'($urandom);
      end
    end
  end

  // Stage clock gates
  // Stage 4 loads the pair at the inputs and stage c the pair that stage c - 1
  // holds. Stages 4 to 8 open for every pair, and stages 9 to 11 only for a
  // pair that the edge signs of cycle 8 leave open, so they stay shut for an
  // empty slot and for a settled pair.
  localparam int FIRST_STAGE = 4;
  localparam int LAST_STAGE = 11;
  localparam int SETTLE_STAGE = 9;

  logic [LAST_STAGE:FIRST_STAGE]   stage_enable;
  logic [LAST_STAGE-1:FIRST_STAGE] held = '0;
  logic [LAST_STAGE-1:FIRST_STAGE] held_settled = '0;
  int   gate_cycle = 0;
  int   gate_errors = 0;
  int   shut_settled = 0;
  int   open_unsettled = 0;
  bit   gate_known = 1'b0;

  for (genvar stage = FIRST_STAGE; stage <= LAST_STAGE; stage++) begin : g_stage_enable
    assign stage_enable[stage] = u_dut.g_gate[stage].u_gate.enable;
  end

  always @(posedge clk) begin
    logic [LAST_STAGE:FIRST_STAGE] present;
    logic [LAST_STAGE:FIRST_STAGE] settled;
    logic                          expected;

    gate_cycle++;
    present = {held, in_valid};
    settled = {held_settled, in_settled};
    if (gate_known) begin
      for (int stage = FIRST_STAGE; stage <= LAST_STAGE; stage++) begin
        expected = present[stage] && !(stage >= SETTLE_STAGE && settled[stage]);
        if (stage_enable[stage] !== expected) begin
          string slot;

          slot = "an open pair";
          if (!present[stage]) begin
            slot = "an empty slot";
          end else if (settled[stage]) begin
            slot = "a pair settled in cycle 8";
          end
          gate_errors++;
          if (gate_errors <= 10) begin
            $display("ERROR cycle %0d: stage %0d gate (g_gate[%0d].u_gate) enable %b, expected %s for %s", gate_cycle,
                     stage, stage, stage_enable[stage], expected ? "open" : "shut", slot);
          end
        end
      end
      shut_settled += int'(present[SETTLE_STAGE] && settled[SETTLE_STAGE]);
      open_unsettled += int'(present[SETTLE_STAGE] && !settled[SETTLE_STAGE]);
    end

    // Pairs held after this edge, cleared by a reset
    gate_known = gate_known || !rst_n;
    held = rst_n ? present[LAST_STAGE-1:FIRST_STAGE] : '0;
    held_settled = settled[LAST_STAGE-1:FIRST_STAGE];
  end

  initial begin
    string path;
    int    seed;
    int    missing;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "give the pairs as +vectors=FILE");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    read_vectors(path);
    if (tri_list.size() == 0) begin
      $fatal(1, "%s holds no pairs", path);
    end
    reset_at = tri_list.size() / 2;

    while (!(next == tri_list.size() && pending.size() == 0) && idle <= STALL_LIMIT) begin
      @(posedge clk);
    end
    repeat (LATENCY + 2) @(posedge clk);

    missing = tri_list.size() - checked - dropped;
    $display("tester bench: %0d pairs, %0d checked, %0d dropped by the reset, %0d never out, %0d errors of out_valid",
             tri_list.size(), checked, dropped, missing, errors);
    $display("stage gates: %0d errors, %0d pairs shut out of stages 9 to 11, %0d let in",
             gate_errors, shut_settled, open_unsettled);
    $display("%0d passed, %0d failed", checked - mismatches, mismatches + missing);
    if (shut_settled == 0 || open_unsettled == 0) begin
      $display("ERROR: the stage gates met no settled pair or no open one");
      errors++;
    end
    if (mismatches != 0 || missing != 0 || errors != 0 || gate_errors != 0) begin
      $fatal(1, "tester bench failed");
    end
    $finish;
  end

endmodule
