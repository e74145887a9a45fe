// The stream logic registers the broadcast entry, carries its tags and its
// triangle beside the testers, and decides on it at the verdict. We process an
// entry only when its seq is the next one we expect and its epoch is new or we
// have not refused, and then either accept its replays and group end or refuse
// it. Skipped entries leave no trace, so each entry takes effect exactly once.
module rtt_tile_stream
  import alloa_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                bc_valid,
  input  logic [SEQ_BITS-1:0]                 bc_seq,
  input  logic [EPOCH_BITS-1:0]               bc_epoch,
  input  logic                                bc_slot,
  input  logic [3:0]                          bc_group,
  input  logic                                bc_null,
  input  logic                                bc_end,
  input  logic [TRI_BITS-1:0]                 bc_tri,

  output logic [TESTERS_PER_TILE-1:0]         test_slot,
  input  logic [TESTERS_PER_TILE-1:0]         test_live,
  input  logic [TESTERS_PER_TILE-1:0]         test_no_hit,
  output logic [TESTERS_PER_TILE-1:0]         test_valid,
  output logic [TRI_BITS-1:0]                 test_tri,

  input  logic [TESTERS_PER_TILE-1:0]         tester_valid,
  input  logic [TESTERS_PER_TILE-1:0]         tester_replay,

  output logic                                verdict_slot,
  input  logic [TESTERS_PER_TILE-1:0]         verdict_live,

  input  logic [TESTERS_PER_TILE:1]           queue_space,
  input  logic                                queue_space_next,
  output logic                                queue_push,
  output logic [TESTERS_PER_TILE-1:0]         queue_replay,
  output logic [TRI_BITS-1:0]                 queue_tri,

  input  logic                                end_full,
  input  logic                                end_full_next,
  output logic                                end_entry,
  output logic [3:0]                          end_group,
  output logic [TESTER_BITS:0]                end_replays,

  output logic                                refuse_valid,
  output logic [SEQ_BITS-1:0]                 refuse_seq,
  output logic [EPOCH_BITS-1:0]               refuse_epoch,
  output logic                                room,
  output logic [TESTER_BITS:0]                stat_tests
);

  localparam int T = TESTERS_PER_TILE;
  localparam int STAGES = 10;

  typedef struct packed {
    logic [SEQ_BITS-1:0]   seq;
    logic [EPOCH_BITS-1:0] epoch;
    logic                  slot;
    logic [3:0]            group;
    logic                  null_entry;
    logic                  last;
  } tags_t;

  // Stage 0 is the tile input register and stages 1 to 10 run beside the
  // testers. Each stage of tags stores the complement of the one before, so
  // that the kit's inverting flops chain without inverters. The odd stages
  // hold complements and stage 10 holds the true value.
  tags_t               stage [STAGES+1];
  logic [STAGES:0]     stage_valid;
  logic                input_carry;
  logic [TRI_BITS-1:0] input_tri;
  logic [T-1:0]        input_slot;

  // Tags and valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:0], bc_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage[0] <= '{seq: bc_seq, epoch: bc_epoch, slot: bc_slot, group: bc_group,
                  null_entry: bc_null, last: bc_end};
    for (int k = 1; k <= STAGES; k++) begin
      stage[k] <= ~stage[k-1];
    end
  end

  // The slot bit selects each tester's ray registers at the head of its first
  // stage. We keep a copy of it for every tester to halve that fanout.
  always_ff @(posedge clk) begin
    input_slot <= {T{bc_slot}};
  end

  // Triangle in the input register
  // It loads every cycle. A clock gate here would take its enable straight
  // from the ports, and the gate's early clock leaves that path too short
  // for the port budget.
  always_ff @(posedge clk) begin
    input_tri <= bc_tri;
  end

  // Tester inputs
  assign test_slot   = input_slot;
  assign test_tri    = input_tri;
  assign test_valid  = {T{stage_valid[0] && !stage[0].null_entry}} & test_live & ~test_no_hit;
  assign input_carry = |test_valid;

  // Triangle store
  // Only an entry with a replay reads its triangle again, at the verdict, so
  // each triangle is written once into a ring of ten rather than shifted
  // through ten stages (power analysis, "Stream"). The verdict reads the
  // place that is written next, which holds the entry of ten cycles before.
  logic [STAGES-1:0]   store_place;
  logic [TRI_BITS-1:0] store_tri [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_place <= STAGES'(1);
    end else begin
      store_place <= {store_place[STAGES-2:0], store_place[STAGES-1]};
    end
  end

  for (genvar k = 0; k < STAGES; k++) begin : g_store
    logic                store_clk;
    logic [TRI_BITS-1:0] tri_q;

    // Written only for an entry that some tester works on
    rtt_clock_gate u_gate (
      .clk       (clk),
      .enable    (input_carry && store_place[k]),
      .scan_en   (scan_en),
      .gated_clk (store_clk)
    );

    always_ff @(posedge store_clk) begin
      tri_q <= input_tri;
    end

    assign store_tri[k] = tri_q;
  end

  // Verdict
  tags_t                 verdict;
  logic                  verdict_valid;
  logic                  refused;
  logic [EPOCH_BITS-1:0] current_epoch;
  logic [SEQ_BITS-1:0]   next_seq;
  logic [T-1:0]          replay;
  logic [TESTER_BITS:0]  replay_count;
  logic [TESTER_BITS:0]  live_count;
  logic                  replays_fit;
  logic                  new_epoch;
  logic                  in_order;
  logic                  processed;
  logic                  fits;
  logic                  accept;
  logic                  refuse;

  assign verdict       = stage[STAGES];
  assign verdict_valid = stage_valid[STAGES];
  assign verdict_slot  = verdict.slot;
  assign replay        = tester_valid & tester_replay;

  // The triangle goes out only with a replay, so that the queue's inputs
  // stay still in between
  always_comb begin
    queue_tri = '0;
    for (int k = 0; k < STAGES; k++) begin
      queue_tri = queue_tri | ({TRI_BITS{store_place[k] && |replay}} & store_tri[k]);
    end
  end

  always_comb begin
    replay_count = '0;
    live_count   = '0;
    for (int t = 0; t < T; t++) begin
      replay_count = replay_count + (TESTER_BITS+1)'(replay[t]);
      live_count   = live_count + (TESTER_BITS+1)'(verdict_live[t]);
    end
  end

  always_comb begin
    replays_fit = 1'b1;
    for (int k = 1; k <= T; k++) begin
      if (replay_count == (TESTER_BITS+1)'(k)) begin
        replays_fit = queue_space[k];
      end
    end
  end

  // Every entry of a new epoch makes that epoch current and clears the
  // refusal, processed or not. Taking only the entry at next_seq would let a
  // reader paused inside a rewound stream wrap the two epoch bits past a tile
  // that never saw the epochs between, which then drops its next entry.
  assign new_epoch = verdict_valid && verdict.epoch != current_epoch;
  assign in_order  = verdict_valid && verdict.seq == next_seq;
  assign processed = in_order && (new_epoch || !refused);
  assign fits      = replays_fit && !(verdict.last && end_full);
  assign accept    = processed && fits;
  assign refuse    = processed && !fits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_epoch <= '0;
      next_seq      <= '0;
      refused       <= 1'b0;
    end else if (new_epoch || processed) begin
      current_epoch <= verdict.epoch;
      refused       <= refuse;
      if (accept) begin
        next_seq <= verdict.seq + 1'b1;
      end
    end
  end

  assign queue_push   = accept;
  assign queue_replay = replay;
  assign end_entry    = verdict.last;
  assign end_group    = verdict.group;
  assign end_replays  = replay_count;

  // Registered outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refuse_valid <= 1'b0;
      room         <= 1'b1;
      stat_tests   <= '0;
    end else begin
      refuse_valid <= refuse;
      room         <= queue_space_next && !end_full_next;
      stat_tests   <= (accept && !verdict.null_entry) ? live_count : '0;
    end
  end

  always_ff @(posedge clk) begin
    refuse_seq   <= verdict.seq;
    refuse_epoch <= verdict.epoch;
  end

  // Stream checks
  // A reset shorter than the pipeline clears entries in flight, so these look
  // back from the verdict only.
  property verdict_follows_input;
    @(posedge clk) disable iff (!rst_n)
      verdict_valid |-> $past(bc_valid, STAGES+1);
  endproperty

  property testers_in_step;
    @(posedge clk) disable iff (!rst_n)
      (tester_valid & ~$past(test_valid, STAGES)) == '0;
  endproperty

  assert property (verdict_follows_input);
  assert property (testers_in_step);

endmodule
