// Ray registers of a tile, two per tester, with the filter's per-ray values.
// A ray load is registered at the pins and written one cycle later. We derive
// tq and the far-off flag from tmax over that cycle and the next, and write
// them one cycle after the ray, which still meets broadcast entries driven two
// cycles after the load. Two read ports select a slot for every tester, one
// for the tester inputs and one for the replay copy at the verdict.
module rtt_ray_registers
  import alloa_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 rl_valid,
  input  logic [TESTER_BITS-1:0]               rl_tester,
  input  logic                                 rl_slot,
  input  logic                                 rl_live,
  input  logic [RAY_BITS-1:0]                  rl_ray,

  input  logic [TESTERS_PER_TILE-1:0]          test_slot,
  output logic [TESTERS_PER_TILE-1:0][RAY_BITS-1:0] test_ray,
  output logic [TESTERS_PER_TILE-1:0][15:0]    test_tq,
  output logic [TESTERS_PER_TILE-1:0]          test_far_off,
  output logic [TESTERS_PER_TILE-1:0]          test_live,
  output logic [TESTERS_PER_TILE-1:0]          test_no_hit,

  input  logic                                 verdict_slot,
  output logic [TESTERS_PER_TILE-1:0][RAY_BITS-1:0] verdict_ray,
  output logic [TESTERS_PER_TILE-1:0]          verdict_live
);

  localparam int T = TESTERS_PER_TILE;

  // Load input register
  logic                   load_valid;
  logic [TESTER_BITS-1:0] load_tester;
  logic                   load_slot;
  logic                   load_live;
  logic [RAY_BITS-1:0]    load_ray;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= rl_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_tester <= rl_tester;
    load_slot   <= rl_slot;
    load_live   <= rl_live;
    load_ray    <= rl_ray;
  end

  // Filter values from tmax
  logic [31:0] tmax;
  logic [7:0]  exponent;
  logic [15:0] half_tmax;
  logic        load_below;
  logic        load_above;
  logic        load_far_off;
  logic        load_no_hit;

  assign tmax     = load_ray[RAY_TMAX_LSB +: 32];
  assign exponent = tmax[30:23];

  // For exponents 128 to 143, floor(tmax/2) is the significand shifted right
  // by 23 less the exponent's low four bits. Below that range it is zero, and
  // above it the far cull is off.
  assign half_tmax  = 16'({1'b1, tmax[22:0]} >> (5'd23 - 5'(exponent[3:0])));
  assign load_below = !exponent[7];
  assign load_above = exponent[7] && exponent[6:4] != 3'd0;

  // 131070 is 0x47ffff00, and infinity and NaN lie above it
  assign load_far_off = tmax[30:0] >= 31'h47ff_ff00;
  assign load_no_hit  = tmax[31];

  // Filter values one cycle behind the ray
  logic                   filter_valid;
  logic [TESTER_BITS-1:0] filter_tester;
  logic                   filter_slot;
  logic [15:0]            filter_half;
  logic                   filter_below;
  logic                   filter_above;
  logic                   filter_far_off;
  logic [15:0]            filter_tq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_valid <= 1'b0;
    end else begin
      filter_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    filter_tester  <= load_tester;
    filter_slot    <= load_slot;
    filter_half    <= half_tmax;
    filter_below   <= load_below;
    filter_above   <= load_above;
    filter_far_off <= load_far_off;
  end

  always_comb begin
    if (filter_below) begin
      filter_tq = 16'd1;
    end else if (filter_above) begin
      filter_tq = 16'hffff;
    end else begin
      filter_tq = filter_half + 16'd1;
    end
  end

  // Register file
  logic [T-1:0][1:0][RAY_BITS-1:0] ray;
  logic [T-1:0][1:0][15:0]         tq;
  logic [T-1:0][1:0]               far_off;
  logic [T-1:0][1:0]               live;
  logic [T-1:0][1:0]               no_hit;

  for (genvar t = 0; t < T; t++) begin : g_tester
    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic                write;
      logic                filter_write;
      logic                slot_clk;
      logic                filter_clk;
      logic [RAY_BITS-1:0] ray_q;
      logic [15:0]         tq_q;
      logic                far_off_q;
      logic                live_q;
      logic                no_hit_q;

      assign write        = load_valid && load_tester == TESTER_BITS'(t) && load_slot == 1'(s);
      assign filter_write = filter_valid && filter_tester == TESTER_BITS'(t) && filter_slot == 1'(s);

      rtt_clock_gate u_gate (
        .clk       (clk),
        .enable    (write),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      rtt_clock_gate u_filter_gate (
        .clk       (clk),
        .enable    (filter_write),
        .scan_en   (scan_en),
        .gated_clk (filter_clk)
      );

      always_ff @(posedge slot_clk) begin
        ray_q    <= load_ray;
        live_q   <= load_live;
        no_hit_q <= load_no_hit;
      end

      always_ff @(posedge filter_clk) begin
        tq_q      <= filter_tq;
        far_off_q <= filter_far_off;
      end

      assign ray[t][s]     = ray_q;
      assign tq[t][s]      = tq_q;
      assign far_off[t][s] = far_off_q;
      assign live[t][s]    = live_q;
      assign no_hit[t][s]  = no_hit_q;
    end

    // Read ports
    assign test_ray[t]     = ray[t][test_slot[t]];
    assign test_tq[t]      = tq[t][test_slot[t]];
    assign test_far_off[t] = far_off[t][test_slot[t]];
    assign test_live[t]    = live[t][test_slot[t]];
    assign test_no_hit[t]  = no_hit[t][test_slot[t]];

    assign verdict_ray[t]  = ray[t][verdict_slot];
    assign verdict_live[t] = live[t][verdict_slot];
  end

endmodule
