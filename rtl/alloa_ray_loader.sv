// Ray loader: group order, ray slots and the ray-load bus
//
// Each tester holds two ray registers (slots) and groups take them in turn. We load
// the next group in stream order into its slot, one lane per cycle, once the group
// is complete, its first entry is in the leaf buffer and the slot's previous group
// is past the rewind horizon. The first lane goes out 17 cycles after the last read
// of the previous group, and a rewind in the two cycles before that cancels the load.
module alloa_ray_loader
  import alloa_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // groups in stream order, from the leaf writer
  input  logic                          group_start_valid,
  input  logic [3:0]                    group_start,
  input  logic [GROUPS-1:0]             group_complete,
  input  logic [2**RAY_ID_BITS-1:0]     lane_live,

  // reader events
  input  logic [1:0]                    slot_read,
  input  logic [1:0]                    slot_done,
  input  logic [1:0]                    slot_pending,
  input  logic                          rewind_q,
  output logic [1:0]                    slot_ready,
  output logic [1:0][3:0]               slot_group,
  output logic                          group_loaded_valid,
  output logic [3:0]                    group_loaded_id,

  // ray buffer read port
  output logic                          load_valid,
  output logic [RAY_ID_BITS-1:0]        load_id,
  input  logic [RAY_BITS-1:0]           read_ray,

  // ray-load bus
  output logic [TILES-1:0]              rl_valid,
  output logic [TESTER_BITS-1:0]        rl_west_tester,
  output logic                          rl_west_slot,
  output logic                          rl_west_live,
  output logic [RAY_BITS-1:0]           rl_west_ray,
  output logic [TESTER_BITS-1:0]        rl_east_tester,
  output logic                          rl_east_slot,
  output logic                          rl_east_live,
  output logic [RAY_BITS-1:0]           rl_east_ray
);

  localparam int GROUP_LANES = 2**RAY_ID_BITS / GROUPS;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int ORDER_DEPTH = GROUPS;
  localparam int HORIZON_AGE = 14;

  // Group order
  logic [ORDER_DEPTH-1:0][3:0]  order;
  logic [3:0]                   order_write;
  logic [3:0]                   order_read;
  logic [4:0]                   order_count;
  logic                         order_pop;
  logic [3:0]                   order_head;

  // Slots
  logic [1:0]                   slot_loading;
  logic [1:0]                   slot_loaded;
  logic [1:0][3:0]              slot_age;
  logic                         target_slot;
  logic                         target_free;

  // Loader
  logic                         active;
  logic                         committed;
  logic [LANE_BITS-1:0]         lane;
  logic                         load_slot;
  logic [3:0]                   load_group;
  logic [LANES-1:0]             load_live;
  logic                         start;
  logic                         abort;
  logic                         last_lane;

  // Lane in flight (ray buffer read data arrives)
  logic                         flight_valid;
  logic                         flight_first;
  logic [LANE_BITS-1:0]         flight_lane;
  logic                         flight_slot;
  logic                         flight_live;
  logic                         drive;
  logic [2:0]                   drive_tile;
  logic [TESTER_BITS-1:0]       drive_tester;
  logic                         drive_west;
  logic                         west_clk;
  logic                         east_clk;

  // Group order
  assign order_head = order[order_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end else begin
      if (group_start_valid)
        order_write <= order_write + 4'd1;
      if (order_pop)
        order_read <= order_read + 4'd1;
      order_count <= order_count + 5'(group_start_valid) - 5'(order_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (group_start_valid)
      order[order_write] <= group_start;
  end

  // Slot is free once its group is past the rewind horizon
  assign target_free = ~slot_loading[target_slot] & ~slot_loaded[target_slot]
                     & (slot_age[target_slot] >= 4'(HORIZON_AGE))
                     & ~slot_pending[target_slot] & ~slot_read[target_slot];

  assign start = ~active & (order_count != 5'd0) & group_complete[order_head] & target_free;
  assign last_lane = (lane == LANE_BITS'(LANES - 1));
  assign abort = rewind_q & active & ~committed;
  assign drive = flight_valid & ~abort;
  assign order_pop = drive & flight_first;
  assign group_loaded_valid = order_pop;
  assign group_loaded_id = load_group;

  assign load_valid = active;
  assign load_id = {load_group, 4'(lane)};

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    assign slot_ready[slot] = slot_loaded[slot]
                            | (active & committed & last_lane & (load_slot == 1'(slot)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      committed <= 1'b0;
      lane <= '0;
      target_slot <= 1'b0;
      slot_loading <= '0;
      slot_loaded <= '0;
      slot_age <= {2{4'hf}};
      flight_valid <= 1'b0;
    end else begin
      // Loader
      if (start) begin
        active <= 1'b1;
        committed <= 1'b0;
        lane <= '0;
      end else if (abort) begin
        active <= 1'b0;
      end else if (active) begin
        lane <= lane + 1'b1;
        if (last_lane)
          active <= 1'b0;
      end
      flight_valid <= active & ~abort;

      // The first lane driven commits the load to its slot.
      if (order_pop) begin
        committed <= 1'b1;
        target_slot <= ~target_slot;
        slot_loading[flight_slot] <= 1'b1;
      end
      if (active & committed & last_lane) begin
        slot_loading[load_slot] <= 1'b0;
        slot_loaded[load_slot] <= 1'b1;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_done[slot])
          slot_loaded[slot] <= 1'b0;
        if (slot_read[slot])
          slot_age[slot] <= '0;
        else if (slot_age[slot] != 4'hf)
          slot_age[slot] <= slot_age[slot] + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      load_slot <= target_slot;
      load_group <= order_head;
      load_live <= lane_live[order_head*GROUP_LANES +: LANES];
    end
    if (order_pop)
      slot_group[flight_slot] <= load_group;
    flight_first <= ~committed & (lane == '0);
    flight_lane <= lane;
    flight_slot <= load_slot;
    flight_live <= load_live[lane];
  end

  // Ray-load bus: lane T*k + t is tester t of tile k
  assign drive_tile = 3'(flight_lane / TESTERS_PER_TILE);
  assign drive_tester = TESTER_BITS'(flight_lane % TESTERS_PER_TILE);
  assign drive_west = (drive_tile < 3'(TILES / 2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rl_valid <= '0;
    end else begin
      for (int tile = 0; tile < TILES; tile++)
        rl_valid[tile] <= drive & (drive_tile == 3'(tile));
    end
  end

  always_ff @(posedge clk) begin
    if (drive & drive_west) begin
      rl_west_tester <= drive_tester;
      rl_west_slot <= flight_slot;
      rl_west_live <= flight_live;
    end
    if (drive & ~drive_west) begin
      rl_east_tester <= drive_tester;
      rl_east_slot <= flight_slot;
      rl_east_live <= flight_live;
    end
  end

  // An empty lane loads no ray data.
  rtt_clock_gate u_west_gate (
    .clk       (clk),
    .enable    (drive & drive_west & flight_live),
    .scan_en   (scan_en),
    .gated_clk (west_clk)
  );

  rtt_clock_gate u_east_gate (
    .clk       (clk),
    .enable    (drive & ~drive_west & flight_live),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  always_ff @(posedge west_clk) begin
    rl_west_ray <= read_ray;
  end

  always_ff @(posedge east_clk) begin
    rl_east_ray <= read_ray;
  end

  a_order_room: assert property (@(posedge clk) disable iff (!rst_n)
    group_start_valid |-> (order_count != 5'(ORDER_DEPTH)) || order_pop);
  a_commit_first: assert property (@(posedge clk) disable iff (!rst_n)
    drive |-> (flight_first == ~committed));

endmodule
