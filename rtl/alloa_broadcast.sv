// Broadcast register (cycle 2), one copy for each half of the strip
module alloa_broadcast
  import alloa_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // entry tags and registered read data (cycle 2)
  input  logic                          tag_valid,
  input  logic                          tag_bank,
  input  logic [SEQ_BITS-1:0]           tag_seq,
  input  logic [EPOCH_BITS-1:0]         tag_epoch,
  input  logic                          tag_slot,
  input  logic [3:0]                    tag_group,
  input  logic                          tag_null,
  input  logic                          tag_end,
  input  logic [1:0][TRI_BITS-1:0]      read_data,

  output logic                          bc_west_valid,
  output logic [SEQ_BITS-1:0]           bc_west_seq,
  output logic [EPOCH_BITS-1:0]         bc_west_epoch,
  output logic                          bc_west_slot,
  output logic [3:0]                    bc_west_group,
  output logic                          bc_west_null,
  output logic                          bc_west_end,
  output logic [TRI_BITS-1:0]           bc_west_tri,

  output logic                          bc_east_valid,
  output logic [SEQ_BITS-1:0]           bc_east_seq,
  output logic [EPOCH_BITS-1:0]         bc_east_epoch,
  output logic                          bc_east_slot,
  output logic [3:0]                    bc_east_group,
  output logic                          bc_east_null,
  output logic                          bc_east_end,
  output logic [TRI_BITS-1:0]           bc_east_tri,

  output logic                          stat_broadcast
);

  logic [TRI_BITS-1:0]  triangle;
  logic                 triangle_load;
  logic                 west_clk;
  logic                 east_clk;

  assign triangle = tag_bank ? read_data[1] : read_data[0];
  assign triangle_load = tag_valid & ~tag_null;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_west_valid <= 1'b0;
      bc_east_valid <= 1'b0;
      stat_broadcast <= 1'b0;
    end else begin
      bc_west_valid <= tag_valid;
      bc_east_valid <= tag_valid;
      stat_broadcast <= tag_valid;
    end
  end

  // Tags
  always_ff @(posedge clk) begin
    if (tag_valid) begin
      bc_west_seq <= tag_seq;
      bc_west_epoch <= tag_epoch;
      bc_west_slot <= tag_slot;
      bc_west_group <= tag_group;
      bc_west_null <= tag_null;
      bc_west_end <= tag_end;
      bc_east_seq <= tag_seq;
      bc_east_epoch <= tag_epoch;
      bc_east_slot <= tag_slot;
      bc_east_group <= tag_group;
      bc_east_null <= tag_null;
      bc_east_end <= tag_end;
    end
  end

  // Triangles; a null entry keeps the previous triangle.
  rtt_clock_gate u_west_gate (
    .clk       (clk),
    .enable    (triangle_load),
    .scan_en   (scan_en),
    .gated_clk (west_clk)
  );

  rtt_clock_gate u_east_gate (
    .clk       (clk),
    .enable    (triangle_load),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  always_ff @(posedge west_clk) begin
    bc_west_tri <= triangle;
  end

  always_ff @(posedge east_clk) begin
    bc_east_tri <= triangle;
  end

endmodule
