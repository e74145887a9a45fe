// Commit pipeline that keeps the closest hit of every ray in the hit table
//
// A commit reads its table entry in cycle 0, registers the read data in
// cycle 1, and compares and writes in cycle 2. The read misses the writes of
// the two commits ahead of it, so cycle 2 takes the newest value for its
// slot from those two writes when they match. We find those matches in
// cycle 1 already, against the commits that are then in cycle 2 and just
// written. A flag per slot, cleared when a ray is written, tells an entry
// that was never written from a real one.
module alloa_commit
  import alloa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   commit_valid,
  input  logic [RESULT_BITS-1:0] commit_data,

  input  logic                   ray_write_valid,
  input  logic [RAY_ID_BITS-1:0] ray_write_id,

  output logic                   read_valid,
  output logic [RAY_ID_BITS-1:0] read_ray,
  input  logic [47:0]            read_data,

  output logic                   write_valid,
  output logic [RAY_ID_BITS-1:0] write_ray,
  output logic [47:0]            write_data,

  output logic [(1 << RAY_ID_BITS)-1:0] written
);

  localparam int SLOTS = 1 << RAY_ID_BITS;

  logic                   c0_valid;
  logic [RAY_ID_BITS-1:0] c0_ray;
  logic [47:0]            c0_hit;
  logic                   c1_valid;
  logic [RAY_ID_BITS-1:0] c1_ray;
  logic [47:0]            c1_hit;
  logic                   c1_written;
  logic                   c2_valid;
  logic [RAY_ID_BITS-1:0] c2_ray;
  logic [47:0]            c2_hit;
  logic                   c2_written;
  logic [47:0]            c2_stored;
  logic                   w1_valid;
  logic [RAY_ID_BITS-1:0] w1_ray;
  logic [47:0]            w1_hit;
  logic [47:0]            w2_hit;

  logic                   match_w1;
  logic                   match_w2;
  logic                   new_below_w1;
  logic                   new_below_w2;
  logic                   new_below_stored;
  logic                   keep_new;
  logic [47:0]            kept_hit;

  // Order of two hits: distance bits, then triangle ID
  function automatic logic below(input logic [47:0] a, input logic [47:0] b);
    return {a[31:0], a[47:32]} < {b[31:0], b[47:32]};
  endfunction

  // Cycle 0: table read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_valid <= 1'b0;
    end else begin
      c0_valid <= commit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      c0_ray <= commit_data[55:48];
      c0_hit <= commit_data[47:0];
    end
  end

  assign read_valid = c0_valid;
  assign read_ray = c0_ray;

  // Cycle 1: read data registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
    end else begin
      c1_valid <= c0_valid;
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (c0_valid) begin
      c1_ray <= c0_ray;
      c1_hit <= c0_hit;
      c1_written <= written[c0_ray];
    end
  end

  always_ff @(posedge clk) begin
    if (c1_valid) begin
      c2_ray <= c1_ray;
      c2_hit <= c1_hit;
      c2_written <= c1_written;
      c2_stored <= read_data;
      match_w1 <= c2_valid && c2_ray == c1_ray;
      match_w2 <= w1_valid && w1_ray == c1_ray;
      new_below_w2 <= below(c1_hit, w1_hit);
    end
  end

  // Cycle 2: forward, compare and write
  assign new_below_w1 = below(c2_hit, w1_hit);
  assign new_below_stored = below(c2_hit, c2_stored);

  always_comb begin
    if (match_w1) begin
      keep_new = new_below_w1;
      kept_hit = w1_hit;
    end else if (match_w2) begin
      keep_new = new_below_w2;
      kept_hit = w2_hit;
    end else begin
      keep_new = new_below_stored || !c2_written;
      kept_hit = c2_stored;
    end
  end

  assign write_valid = c2_valid;
  assign write_ray = c2_ray;
  assign write_data = keep_new ? c2_hit : kept_hit;

  // Writes of the last two cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
    end else begin
      w1_valid <= c2_valid;
    end
  end

  always_ff @(posedge clk) begin
    w1_ray <= c2_ray;
    w1_hit <= write_data;
    w2_hit <= w1_hit;
  end

  // Written flags
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (c2_valid && c2_ray == slot[RAY_ID_BITS-1:0]) begin
        written[slot] <= 1'b1;
      end else if (ray_write_valid && ray_write_id == slot[RAY_ID_BITS-1:0]) begin
        written[slot] <= 1'b0;
      end
    end
  end

endmodule
