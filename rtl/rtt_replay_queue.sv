// The replay queue holds eight entries of a triangle and a ray, which the
// exact unit reads in order. The verdict writes one entry per replaying tester
// at the tail in a single cycle, and each entry's storage is clocked only when
// it is written. Registered space flags tell the verdict how many entries are
// free, so a write never exceeds the room and no replay is lost.
module rtt_replay_queue
  import alloa_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  input  logic                                      push,
  input  logic [TESTERS_PER_TILE-1:0]               push_replay,
  input  logic [TRI_BITS-1:0]                       push_tri,
  input  logic [TESTERS_PER_TILE-1:0][RAY_BITS-1:0] push_ray,
  output logic [TESTERS_PER_TILE:1]                 space,
  output logic                                      space_next,

  output logic                                      out_valid,
  input  logic                                      out_ready,
  output logic [TRI_BITS-1:0]                       out_tri,
  output logic [RAY_BITS-1:0]                       out_ray
);

  localparam int T = TESTERS_PER_TILE;
  localparam int INDEX_BITS = $clog2(REPLAY_DEPTH);
  localparam int COUNT_BITS = $clog2(REPLAY_DEPTH + 1);

  logic [REPLAY_DEPTH-1:0] head;
  logic [INDEX_BITS-1:0]   tail;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   replay_count;
  logic [COUNT_BITS-1:0]   push_count;
  logic                    pop;

  // Entry of each replay
  logic [T-1:0][INDEX_BITS-1:0] target;

  always_comb begin
    replay_count = '0;
    for (int t = 0; t < T; t++) begin
      target[t]    = tail + INDEX_BITS'(replay_count);
      replay_count = replay_count + COUNT_BITS'(push_replay[t]);
    end
  end

  assign push_count = push ? replay_count : '0;

  // Next count
  // Push is the verdict's late decision, so we form the count and the space
  // flags both ways and let push select them.
  logic [COUNT_BITS-1:0] count_kept;
  logic [COUNT_BITS-1:0] count_pushed;
  logic [T:1]            space_kept;
  logic [T:1]            space_pushed;

  assign pop          = out_valid && out_ready;
  assign count_kept   = count - COUNT_BITS'(pop);
  assign count_pushed = count_kept + replay_count;

  always_comb begin
    for (int k = 1; k <= T; k++) begin
      space_kept[k]   = count_kept <= COUNT_BITS'(REPLAY_DEPTH - k);
      space_pushed[k] = count_pushed <= COUNT_BITS'(REPLAY_DEPTH - k);
    end
  end

  assign space_next = push ? space_pushed[T] : space_kept[T];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head      <= REPLAY_DEPTH'(1);
      tail      <= '0;
      count     <= '0;
      out_valid <= 1'b0;
      space     <= '1;
    end else begin
      if (pop) begin
        head <= {head[REPLAY_DEPTH-2:0], head[REPLAY_DEPTH-1]};
      end
      if (push) begin
        tail      <= tail + INDEX_BITS'(replay_count);
        count     <= count_pushed;
        out_valid <= count_pushed != '0;
        space     <= space_pushed;
      end else begin
        count     <= count_kept;
        out_valid <= count_kept != '0;
        space     <= space_kept;
      end
    end
  end

  // Write ports
  // The replays of one entry land on consecutive queue entries, and the depth
  // is a multiple of T, so we give entry i the port i mod T alone and select
  // each port's ray once instead of at every entry.
  logic [T-1:0][RAY_BITS-1:0] port_ray;

  always_comb begin
    port_ray = '0;
    for (int t = 0; t < T; t++) begin
      for (int b = 0; b < T; b++) begin
        if (INDEX_BITS'(target[t] % T) == INDEX_BITS'(b)) begin
          port_ray[b] = port_ray[b] | ({RAY_BITS{push_replay[t]}} & push_ray[t]);
        end
      end
    end
  end

  // Entries
  logic [TRI_BITS-1:0] entry_tri [REPLAY_DEPTH];
  logic [RAY_BITS-1:0] entry_ray [REPLAY_DEPTH];

  for (genvar i = 0; i < REPLAY_DEPTH; i++) begin : g_entry
    logic [T-1:0]        select;
    logic                entry_clk;
    logic [TRI_BITS-1:0] tri_q;
    logic [RAY_BITS-1:0] ray_q;

    always_comb begin
      for (int t = 0; t < T; t++) begin
        select[t] = push_replay[t] && target[t] == INDEX_BITS'(i);
      end
    end

    rtt_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && |select),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tri_q <= push_tri;
      ray_q <= port_ray[i % T];
    end

    assign entry_tri[i] = tri_q;
    assign entry_ray[i] = ray_q;
  end

  // Head entry
  // The head pointer is one-hot, so that no decoder stands in the exact unit's
  // first stage.
  always_comb begin
    out_tri = '0;
    out_ray = '0;
    for (int i = 0; i < REPLAY_DEPTH; i++) begin
      out_tri = out_tri | ({TRI_BITS{head[i]}} & entry_tri[i]);
      out_ray = out_ray | ({RAY_BITS{head[i]}} & entry_ray[i]);
    end
  end

  // Queue checks
  property no_overflow;
    @(posedge clk) disable iff (!rst_n)
      push |-> push_count <= COUNT_BITS'(REPLAY_DEPTH) - count;
  endproperty

  property count_in_range;
    @(posedge clk) disable iff (!rst_n)
      count <= COUNT_BITS'(REPLAY_DEPTH);
  endproperty

  property head_one_hot;
    @(posedge clk) disable iff (!rst_n)
      $onehot(head);
  endproperty

  assert property (no_overflow);
  assert property (count_in_range);
  assert property (head_one_hot);

endmodule
