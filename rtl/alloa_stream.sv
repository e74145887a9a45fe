// Hub stream side: leaf and ray buffers, ray loading and the broadcast
//
// Leaves fill a double-banked buffer that we read in stream order and broadcast to
// the tiles, one entry per cycle, tagged with its sequence number and epoch. Rays go
// to a ray buffer and are loaded into the testers a group at a time before the
// group's first entry is read. A refusal from the tiles rewinds the reader to the
// refused entry in a new epoch, and the reader then waits until every tile has room.
module alloa_stream
  import alloa_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              port_enable,
  input  logic                              scan_en,

  // leaf port
  input  logic                              leaf_valid,
  output logic                              leaf_ready,
  input  logic [TRI_BITS-1:0]               leaf_data,
  input  logic                              leaf_last,
  input  logic                              leaf_end,
  input  logic                              leaf_null,
  input  logic [3:0]                        leaf_group,

  // ray port
  input  logic                              ray_valid,
  output logic                              ray_ready,
  input  logic [RAY_PORT_BITS-1:0]          ray_data,

  // broadcast, west half (tiles 0 to 3)
  output logic                              bc_west_valid,
  output logic [SEQ_BITS-1:0]               bc_west_seq,
  output logic [EPOCH_BITS-1:0]             bc_west_epoch,
  output logic                              bc_west_slot,
  output logic [3:0]                        bc_west_group,
  output logic                              bc_west_null,
  output logic                              bc_west_end,
  output logic [TRI_BITS-1:0]               bc_west_tri,

  // broadcast, east half (tiles 4 to 7)
  output logic                              bc_east_valid,
  output logic [SEQ_BITS-1:0]               bc_east_seq,
  output logic [EPOCH_BITS-1:0]             bc_east_epoch,
  output logic                              bc_east_slot,
  output logic [3:0]                        bc_east_group,
  output logic                              bc_east_null,
  output logic                              bc_east_end,
  output logic [TRI_BITS-1:0]               bc_east_tri,

  // ray load
  output logic [TILES-1:0]                  rl_valid,
  output logic [TESTER_BITS-1:0]            rl_west_tester,
  output logic                              rl_west_slot,
  output logic                              rl_west_live,
  output logic [RAY_BITS-1:0]               rl_west_ray,
  output logic [TESTER_BITS-1:0]            rl_east_tester,
  output logic                              rl_east_slot,
  output logic                              rl_east_live,
  output logic [RAY_BITS-1:0]               rl_east_ray,

  // tile refusals and room (cycle 15)
  input  logic [TILES-1:0]                  refuse_valid,
  input  logic [TILES-1:0][SEQ_BITS-1:0]    refuse_seq,
  input  logic [TILES-1:0][EPOCH_BITS-1:0]  refuse_epoch,
  input  logic [TILES-1:0]                  room,

  input  logic                              pause,

  // results side
  output logic                              ray_write_valid,
  output logic [RAY_ID_BITS-1:0]            ray_write_id,
  output logic [2**RAY_ID_BITS-1:0]         lane_live,
  input  logic                              group_free_valid,
  input  logic [3:0]                        group_free_id,

  // statistics and status
  output logic                              stat_broadcast,
  output logic                              stat_rewind,
  output logic                              status_leaf_empty,
  output logic                              status_groups_idle,
  output logic                              status_paused
);

  // Leaf path
  logic                             head_valid;
  logic [TRI_BITS-1:0]              head_data;
  logic                             head_last;
  logic                             head_end;
  logic                             head_null;
  logic [3:0]                       head_group;
  logic                             head_pop;
  logic                             write_done;
  logic                             input_empty;
  logic                             read_bank;
  logic                             swap;
  logic                             write_hazard;
  logic [1:0]                       read_enable;
  logic [7:0]                       read_address;
  logic                             write_bank;
  logic [7:0]                       write_address;
  logic [8:0]                       read_count;
  logic [8:0]                       fill_count;
  logic                             fill_ready;
  logic [1:0][15:0][3:0]            part_group;
  logic [1:0][15:0][7:0]            part_last;
  logic [1:0][15:0]                 part_null;
  logic [1:0][15:0]                 part_group_end;
  logic                             group_start_valid;
  logic [3:0]                       group_start;
  logic [1:0][TRI_BITS-1:0]         read_data;
  logic                             drained;

  // Entry tags (cycle 2)
  logic                             tag_valid;
  logic                             tag_bank;
  logic [SEQ_BITS-1:0]              tag_seq;
  logic [EPOCH_BITS-1:0]            tag_epoch;
  logic                             tag_slot;
  logic [3:0]                       tag_group;
  logic                             tag_null;
  logic                             tag_end;

  // Ray path
  logic                             ray_head_valid;
  logic [RAY_BITS-1:0]              ray_head;
  logic                             ray_head_last;
  logic                             ray_write;
  logic [GROUPS-1:0]                group_complete;
  logic                             load_valid;
  logic [RAY_ID_BITS-1:0]           load_id;
  logic [RAY_BITS-1:0]              read_ray;
  logic [1:0]                       slot_ready;
  logic [1:0][3:0]                  slot_group;
  logic                             group_loaded_valid;
  logic [3:0]                       group_loaded_id;
  logic [1:0]                       slot_read;
  logic [1:0]                       slot_done;
  logic [1:0]                       slot_pending;
  logic                             rewind_q;

  // Tile reports (cycle 16)
  logic [TILES-1:0]                 refuse_valid_q;
  logic [TILES-1:0][EPOCH_BITS-1:0] refuse_epoch_q;
  logic [TILES-1:0]                 room_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refuse_valid_q <= '0;
      room_q <= '0;
    end else begin
      refuse_valid_q <= refuse_valid;
      room_q <= room;
    end
  end

  always_ff @(posedge clk) begin
    refuse_epoch_q <= refuse_epoch;
  end

  // Leaf input, buffer and reader
  alloa_leaf_input u_leaf_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_enable (port_enable),
    .scan_en     (scan_en),
    .leaf_valid  (leaf_valid),
    .leaf_ready  (leaf_ready),
    .leaf_data   (leaf_data),
    .leaf_last   (leaf_last),
    .leaf_end    (leaf_end),
    .leaf_null   (leaf_null),
    .leaf_group  (leaf_group),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_last   (head_last),
    .head_end    (head_end),
    .head_null   (head_null),
    .head_group  (head_group),
    .head_pop    (head_pop),
    .empty       (input_empty)
  );

  alloa_leaf_buffer u_leaf_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_last         (head_last),
    .head_end          (head_end),
    .head_null         (head_null),
    .head_group        (head_group),
    .head_pop          (head_pop),
    .write_done        (write_done),
    .read_bank         (read_bank),
    .swap              (swap),
    .write_hazard      (write_hazard),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .write_bank        (write_bank),
    .write_address     (write_address),
    .read_count        (read_count),
    .fill_count        (fill_count),
    .fill_ready        (fill_ready),
    .part_group        (part_group),
    .part_last         (part_last),
    .part_null         (part_null),
    .part_group_end    (part_group_end),
    .group_start_valid (group_start_valid),
    .group_start       (group_start),
    .read_data         (read_data)
  );

  alloa_leaf_reader u_leaf_reader (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_count     (read_count),
    .fill_ready     (fill_ready),
    .part_group     (part_group),
    .part_last      (part_last),
    .part_null      (part_null),
    .part_group_end (part_group_end),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_done     (write_done),
    .write_hazard   (write_hazard),
    .read_bank      (read_bank),
    .swap           (swap),
    .refuse_valid   (refuse_valid_q),
    .refuse_epoch   (refuse_epoch_q),
    .room_all       (&room_q),
    .refuse_seq     (refuse_seq),
    .pause          (pause),
    .slot_ready     (slot_ready),
    .slot_read      (slot_read),
    .slot_done      (slot_done),
    .slot_pending   (slot_pending),
    .rewind_q       (rewind_q),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .tag_valid      (tag_valid),
    .tag_bank       (tag_bank),
    .tag_seq        (tag_seq),
    .tag_epoch      (tag_epoch),
    .tag_slot       (tag_slot),
    .tag_group      (tag_group),
    .tag_null       (tag_null),
    .tag_end        (tag_end),
    .drained        (drained)
  );

  alloa_broadcast u_broadcast (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .tag_valid      (tag_valid),
    .tag_bank       (tag_bank),
    .tag_seq        (tag_seq),
    .tag_epoch      (tag_epoch),
    .tag_slot       (tag_slot),
    .tag_group      (tag_group),
    .tag_null       (tag_null),
    .tag_end        (tag_end),
    .read_data      (read_data),
    .bc_west_valid  (bc_west_valid),
    .bc_west_seq    (bc_west_seq),
    .bc_west_epoch  (bc_west_epoch),
    .bc_west_slot   (bc_west_slot),
    .bc_west_group  (bc_west_group),
    .bc_west_null   (bc_west_null),
    .bc_west_end    (bc_west_end),
    .bc_west_tri    (bc_west_tri),
    .bc_east_valid  (bc_east_valid),
    .bc_east_seq    (bc_east_seq),
    .bc_east_epoch  (bc_east_epoch),
    .bc_east_slot   (bc_east_slot),
    .bc_east_group  (bc_east_group),
    .bc_east_null   (bc_east_null),
    .bc_east_end    (bc_east_end),
    .bc_east_tri    (bc_east_tri),
    .stat_broadcast (stat_broadcast)
  );

  // Ray input, group states, buffer and loader
  alloa_ray_input u_ray_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_enable (port_enable),
    .scan_en     (scan_en),
    .ray_valid   (ray_valid),
    .ray_ready   (ray_ready),
    .ray_data    (ray_data),
    .head_valid  (ray_head_valid),
    .head_ray    (ray_head),
    .head_last   (ray_head_last),
    .head_pop    (ray_write)
  );

  alloa_groups u_groups (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .head_valid         (ray_head_valid),
    .head_id            (ray_head[RAY_ID_BITS-1:0]),
    .head_last          (ray_head_last),
    .load_busy          (load_valid),
    .write_fire         (ray_write),
    .group_free_valid   (group_free_valid),
    .group_free_id      (group_free_id),
    .group_loaded_valid (group_loaded_valid),
    .group_loaded_id    (group_loaded_id),
    .group_complete     (group_complete),
    .lane_live          (lane_live),
    .ray_write_valid    (ray_write_valid),
    .ray_write_id       (ray_write_id),
    .groups_idle        (status_groups_idle)
  );

  alloa_ray_buffer u_ray_buffer (
    .clk         (clk),
    .load_valid  (load_valid),
    .load_id     (load_id),
    .write_valid (ray_write),
    .write_id    (ray_head[RAY_ID_BITS-1:0]),
    .write_ray   (ray_head),
    .read_ray    (read_ray)
  );

  alloa_ray_loader u_ray_loader (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .group_start_valid  (group_start_valid),
    .group_start        (group_start),
    .group_complete     (group_complete),
    .lane_live          (lane_live),
    .slot_read          (slot_read),
    .slot_done          (slot_done),
    .slot_pending       (slot_pending),
    .rewind_q           (rewind_q),
    .slot_ready         (slot_ready),
    .slot_group         (slot_group),
    .group_loaded_valid (group_loaded_valid),
    .group_loaded_id    (group_loaded_id),
    .load_valid         (load_valid),
    .load_id            (load_id),
    .read_ray           (read_ray),
    .rl_valid           (rl_valid),
    .rl_west_tester     (rl_west_tester),
    .rl_west_slot       (rl_west_slot),
    .rl_west_live       (rl_west_live),
    .rl_west_ray        (rl_west_ray),
    .rl_east_tester     (rl_east_tester),
    .rl_east_slot       (rl_east_slot),
    .rl_east_live       (rl_east_live),
    .rl_east_ray        (rl_east_ray)
  );

  // Statistics and status
  assign stat_rewind = rewind_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_leaf_empty <= 1'b1;
      status_paused <= 1'b0;
    end else begin
      status_leaf_empty <= input_empty & drained & (fill_count == 9'd0);
      status_paused <= pause;
    end
  end

  // A group's entries carry the slot its rays were loaded into.
  a_slot_group: assert property (@(posedge clk) disable iff (!rst_n)
    tag_valid |-> (slot_group[tag_slot] == tag_group));

endmodule
