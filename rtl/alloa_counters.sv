// Event counters on clk, each behind its own clock gate, and the register readout
//
// Tile and stream events are registered as they arrive and the per-tile
// counts are summed in a second register, so every counter adds at most one
// small number per cycle. CYCLES takes the running span since the first
// broadcast at every broadcast, so it ends on the latest one. For a register
// read the slave sends a one-hot select, and only the selected word,
// registered here, crosses to the slave.
module alloa_counters
  import alloa_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                clear,

  input  logic                                stat_broadcast,
  input  logic                                stat_rewind,
  input  logic [TILES-1:0][TESTER_BITS:0]     stat_tests,
  input  logic [TILES-1:0]                    stat_replay,
  input  logic                                stat_result,
  input  logic                                stat_hit,

  // readout: select STATUS, then CYCLES to HITS in address order
  input  logic [7:0]                          read_select,
  input  logic                                core_in_reset,
  input  logic                                status_leaf_empty,
  input  logic                                status_groups_idle,
  input  logic                                status_paused,
  output logic [31:0]                         read_word
);

  localparam int TEST_SUM_BITS = $clog2(TILES * ((1 << (TESTER_BITS + 1)) - 1) + 1);
  localparam int REPLAY_SUM_BITS = $clog2(TILES + 1);
  localparam int COUNTERS = 7;

  logic                                zero;

  logic [31:0]                         cycles;
  logic [31:0]                         broadcasts;
  logic [31:0]                         tests;
  logic [31:0]                         replays;
  logic [31:0]                         rewinds;
  logic [31:0]                         results;
  logic [31:0]                         hits;

  logic                                broadcast_q;
  logic                                rewind_q;
  logic [TILES-1:0][TESTER_BITS:0]     tests_q;
  logic [TILES-1:0]                    replay_q;
  logic                                result_q;
  logic                                hit_q;
  logic [TEST_SUM_BITS-1:0]            test_sum;
  logic [TEST_SUM_BITS-1:0]            test_sum_q;
  logic [REPLAY_SUM_BITS-1:0]          replay_sum;
  logic [REPLAY_SUM_BITS-1:0]          replay_sum_q;

  logic                                started;
  logic [31:0]                         span;
  logic [31:0]                         span_next;

  logic                                cycles_clk;
  logic                                span_clk;
  logic                                broadcasts_clk;
  logic                                tests_clk;
  logic                                replays_clk;
  logic                                rewinds_clk;
  logic                                results_clk;
  logic                                hits_clk;

  logic [31:0]                         status_word;
  logic [COUNTERS-1:0][31:0]           counter_words;
  logic [31:0]                         read_next;
  logic                                read_clk;

  assign zero = !rst_n || clear;

  // Event staging
  always_comb begin
    test_sum = '0;
    replay_sum = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      test_sum = test_sum + TEST_SUM_BITS'(tests_q[tile]);
      replay_sum = replay_sum + REPLAY_SUM_BITS'(replay_q[tile]);
    end
  end

  always_ff @(posedge clk) begin
    if (zero) begin
      broadcast_q <= 1'b0;
      rewind_q <= 1'b0;
      tests_q <= '0;
      replay_q <= '0;
      result_q <= 1'b0;
      hit_q <= 1'b0;
      test_sum_q <= '0;
      replay_sum_q <= '0;
    end else begin
      broadcast_q <= stat_broadcast;
      rewind_q <= stat_rewind;
      tests_q <= stat_tests;
      replay_q <= stat_replay;
      result_q <= stat_result;
      hit_q <= stat_hit;
      test_sum_q <= test_sum;
      replay_sum_q <= replay_sum;
    end
  end

  // Clock gates
  rtt_clock_gate u_cycles_gate (
    .clk       (clk),
    .enable    (zero || broadcast_q),
    .scan_en   (scan_en),
    .gated_clk (cycles_clk)
  );

  rtt_clock_gate u_span_gate (
    .clk       (clk),
    .enable    (zero || broadcast_q || started),
    .scan_en   (scan_en),
    .gated_clk (span_clk)
  );

  rtt_clock_gate u_broadcasts_gate (
    .clk       (clk),
    .enable    (zero || broadcast_q),
    .scan_en   (scan_en),
    .gated_clk (broadcasts_clk)
  );

  rtt_clock_gate u_tests_gate (
    .clk       (clk),
    .enable    (zero || test_sum_q != '0),
    .scan_en   (scan_en),
    .gated_clk (tests_clk)
  );

  rtt_clock_gate u_replays_gate (
    .clk       (clk),
    .enable    (zero || replay_sum_q != '0),
    .scan_en   (scan_en),
    .gated_clk (replays_clk)
  );

  rtt_clock_gate u_rewinds_gate (
    .clk       (clk),
    .enable    (zero || rewind_q),
    .scan_en   (scan_en),
    .gated_clk (rewinds_clk)
  );

  rtt_clock_gate u_results_gate (
    .clk       (clk),
    .enable    (zero || result_q),
    .scan_en   (scan_en),
    .gated_clk (results_clk)
  );

  rtt_clock_gate u_hits_gate (
    .clk       (clk),
    .enable    (zero || hit_q),
    .scan_en   (scan_en),
    .gated_clk (hits_clk)
  );

  // Span from the first broadcast
  assign span_next = started ? span + 1'b1 : 32'd1;

  always_ff @(posedge span_clk) begin
    if (zero) begin
      started <= 1'b0;
      span <= '0;
    end else begin
      started <= 1'b1;
      span <= span_next;
    end
  end

  always_ff @(posedge cycles_clk) begin
    if (zero) begin
      cycles <= '0;
    end else begin
      cycles <= span_next;
    end
  end

  // Event counts
  always_ff @(posedge broadcasts_clk) begin
    if (zero) begin
      broadcasts <= '0;
    end else begin
      broadcasts <= broadcasts + 1'b1;
    end
  end

  always_ff @(posedge tests_clk) begin
    if (zero) begin
      tests <= '0;
    end else begin
      tests <= tests + 32'(test_sum_q);
    end
  end

  always_ff @(posedge replays_clk) begin
    if (zero) begin
      replays <= '0;
    end else begin
      replays <= replays + 32'(replay_sum_q);
    end
  end

  always_ff @(posedge rewinds_clk) begin
    if (zero) begin
      rewinds <= '0;
    end else begin
      rewinds <= rewinds + 1'b1;
    end
  end

  always_ff @(posedge results_clk) begin
    if (zero) begin
      results <= '0;
    end else begin
      results <= results + 1'b1;
    end
  end

  always_ff @(posedge hits_clk) begin
    if (zero) begin
      hits <= '0;
    end else begin
      hits <= hits + 1'b1;
    end
  end

  // Register readout; counters read as zero while the core is in reset
  assign status_word = {28'b0, status_paused, status_groups_idle, status_leaf_empty, core_in_reset};
  assign counter_words = {hits, results, rewinds, replays, tests, broadcasts, cycles};

  always_comb begin
    read_next = read_select[0] ? status_word : '0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (read_select[index + 1] && !core_in_reset) begin
        read_next = read_next | counter_words[index];
      end
    end
  end

  rtt_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (|read_select),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= read_next;
  end

endmodule
