// Ray group states, ray writes and the lane-valid bits
module alloa_groups
  import alloa_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // ray at the head of the ray port buffer
  input  logic                          head_valid,
  input  logic [RAY_ID_BITS-1:0]        head_id,
  input  logic                          head_last,
  input  logic                          load_busy,
  output logic                          write_fire,

  input  logic                          group_free_valid,
  input  logic [3:0]                    group_free_id,
  input  logic                          group_loaded_valid,
  input  logic [3:0]                    group_loaded_id,

  output logic [GROUPS-1:0]             group_complete,
  output logic [2**RAY_ID_BITS-1:0]     lane_live,
  output logic                          ray_write_valid,
  output logic [RAY_ID_BITS-1:0]        ray_write_id,
  output logic                          groups_idle
);

  localparam int GROUP_LANES = 2**RAY_ID_BITS / GROUPS;
  localparam int LANE_BITS = $clog2(GROUP_LANES);

  logic [GROUPS-1:0]  receiving;
  logic [GROUPS-1:0]  closed;
  logic [GROUPS-1:0]  loaded;
  logic [3:0]         head_group;

  // A ray of a complete group waits here until the group is free again.
  assign head_group = head_id[RAY_ID_BITS-1:LANE_BITS];
  assign write_fire = head_valid & ~closed[head_group] & ~load_busy;

  // A group that is closed but already loaded still belongs to its previous use:
  // its next rays wait here, and its next leaves wait for them.
  assign group_complete = closed & ~loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= '0;
      closed <= '0;
      loaded <= '0;
      ray_write_valid <= 1'b0;
      groups_idle <= 1'b1;
    end else begin
      if (write_fire) begin
        receiving[head_group] <= ~head_last;
        closed[head_group] <= head_last;
      end
      if (group_loaded_valid)
        loaded[group_loaded_id] <= 1'b1;
      if (group_free_valid) begin
        receiving[group_free_id] <= 1'b0;
        closed[group_free_id] <= 1'b0;
        loaded[group_free_id] <= 1'b0;
      end
      ray_write_valid <= write_fire;
      groups_idle <= ~(|receiving) & ~(|closed);
    end
  end

  always_ff @(posedge clk) begin
    if (write_fire)
      ray_write_id <= head_id;
  end

  // Lane-valid bits, gated per group
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic                    group_write;
    logic                    group_clear;
    logic                    group_clk;
    logic [GROUP_LANES-1:0]  live;

    assign group_write = head_valid & (head_group == 4'(group));
    assign group_clear = group_free_valid & (group_free_id == 4'(group));

    rtt_clock_gate u_live_gate (
      .clk       (clk),
      .enable    (group_write | group_clear | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!rst_n | group_clear)
        live <= '0;
      else if (write_fire)
        live[head_id[LANE_BITS-1:0]] <= 1'b1;
    end

    assign lane_live[group*GROUP_LANES +: GROUP_LANES] = live;
  end

  a_free_loaded: assert property (@(posedge clk) disable iff (!rst_n)
    group_free_valid |-> closed[group_free_id] && loaded[group_free_id]);
  a_load_complete: assert property (@(posedge clk) disable iff (!rst_n)
    group_loaded_valid |-> group_complete[group_loaded_id]);

endmodule
