// Leaf reader: stream order, rewind and write protection
//
// We read the leaf buffer in stream order and keep the last 18 entries read in a
// window, with their bank, address, tags and the age of their last read. A refusal
// of the current epoch points the reader back at the refused entry in the window,
// and it re-reads the window up to the newest entry before it reads new entries.
// The writer may overwrite an entry once its last read is 18 cycles old, and may
// not write a bank while any entry there still waits for its re-read.
module alloa_leaf_reader
  import alloa_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // bank state from the writer
  input  logic [8:0]                        read_count,
  input  logic                              fill_ready,
  input  logic [1:0][15:0][3:0]             part_group,
  input  logic [1:0][15:0][7:0]             part_last,
  input  logic [1:0][15:0]                  part_null,
  input  logic [1:0][15:0]                  part_group_end,
  input  logic                              write_bank,
  input  logic [7:0]                        write_address,
  input  logic                              write_done,
  output logic                              write_hazard,
  output logic                              read_bank,
  output logic                              swap,

  // refusals and room as registered at the hub (cycle 16)
  input  logic [TILES-1:0]                  refuse_valid,
  input  logic [TILES-1:0][EPOCH_BITS-1:0]  refuse_epoch,
  input  logic                              room_all,

  // refused entries on the tiles' pins (cycle 15), for the checks only
  input  logic [TILES-1:0][SEQ_BITS-1:0]    refuse_seq,

  input  logic                              pause,

  // ray slots
  input  logic [1:0]                        slot_ready,
  output logic [1:0]                        slot_read,
  output logic [1:0]                        slot_done,
  output logic [1:0]                        slot_pending,
  output logic                              rewind_q,

  // read issue (cycle 0)
  output logic [1:0]                        read_enable,
  output logic [7:0]                        read_address,

  // entry tags beside the registered read data (cycle 2)
  output logic                              tag_valid,
  output logic                              tag_bank,
  output logic [SEQ_BITS-1:0]               tag_seq,
  output logic [EPOCH_BITS-1:0]             tag_epoch,
  output logic                              tag_slot,
  output logic [3:0]                        tag_group,
  output logic                              tag_null,
  output logic                              tag_end,

  output logic                              drained
);

  localparam int DEPTH = 18;
  localparam int REACH = 17;
  localparam int SAFE_AGE = 18;
  localparam int REFUSAL_AGE = 16;

  typedef struct packed {
    logic                 bank;
    logic [7:0]           address;
    logic [SEQ_BITS-1:0]  seq;
    logic [3:0]           group;
    logic                 slot;
    logic                 is_null;
    logic                 group_end;
  } entry_t;

  // Read position for new entries
  logic [8:0]             read_position;
  logic [4:0]             read_part;
  logic                   next_slot;
  logic [SEQ_BITS-1:0]    next_seq;
  logic [EPOCH_BITS-1:0]  epoch;
  logic [EPOCH_BITS-1:0]  epoch_next;
  logic                   wait_room;

  // Window of recent entries, newest at index 0
  entry_t [DEPTH-1:0]     window;
  logic [DEPTH-1:0]       window_valid;
  logic [DEPTH-1:0][4:0]  window_age;
  logic [DEPTH-1:0][4:0]  age_step;
  logic [DEPTH-1:0]       window_recent;
  logic [REACH-1:0]       replay_next;
  logic [REACH-1:0]       pending;
  logic                   window_clk;
  logic                   window_may_move;

  // Refusal
  logic                   rewind;
  logic [REACH-1:0]       match;
  logic [REACH-1:0]       match_span;

  // Decision
  logic                   replay_active;
  logic [REACH-1:0]       replay_select;
  logic [REACH-1:0]       replay_span;
  logic                   fill_bank;
  logic                   have_entry;
  logic                   take_swap;
  logic                   part_end_here;
  logic [1:0]             end_in_bank;
  entry_t                 new_entry;
  logic                   new_ready;
  logic                   hold;
  logic                   recent_hit;
  logic                   pending_in_bank;
  logic                   issue_replay;
  logic                   issue_new;

  // Issue (cycle 0)
  logic                   issue_valid;
  logic                   issue_is_replay;
  logic                   issue_bank;
  logic                   issue_null;
  logic                   select_bank;
  logic                   select_null;
  logic [REACH-1:0]       issue_select;
  entry_t                 issue_entry;
  logic [EPOCH_BITS-1:0]  issue_epoch;
  entry_t                 replay_entry;
  entry_t                 read_entry;

  // Tags on their way to the broadcast register
  logic                   data_valid;
  logic                   data_bank;
  logic [SEQ_BITS-1:0]    data_seq;
  logic [EPOCH_BITS-1:0]  data_epoch;
  logic                   data_slot;
  logic [3:0]             data_group;
  logic                   data_null;
  logic                   data_end;

  // A refusal of the current epoch rewinds the reader.
  always_comb begin
    rewind = 1'b0;
    for (int tile = 0; tile < TILES; tile++)
      rewind = rewind | (refuse_valid[tile] & (refuse_epoch[tile] == epoch));
  end

  assign epoch_next = epoch + EPOCH_BITS'(rewind);

  // Refused entry in the window
  // Nothing stalls between a read and the tiles' verdict, so every refusal names
  // the entry whose last read is REFUSAL_AGE cycles old when the refusal is
  // registered here. We find the entry by that age, which is settled at the start
  // of the cycle, and leave its sequence number to the checks.
  always_comb begin
    logic run;
    run = 1'b0;
    for (int k = REACH - 1; k >= 0; k--) begin
      match[k] = window_valid[k] & (window_age[k] == 5'(REFUSAL_AGE));
      run = run | match[k];
      match_span[k] = run;
    end
  end

  assign replay_active = rewind | (|pending);
  assign replay_select = rewind ? match : replay_next;
  assign replay_span = rewind ? match_span : pending;

  // Next new entry, in the read bank or first in the fill bank
  assign fill_bank = ~read_bank;
  assign have_entry = (read_position != read_count);
  assign take_swap = ~have_entry & fill_ready;
  assign swap = take_swap;

  // Both banks are compared at the part in hand, so the bank select comes last.
  for (genvar bank = 0; bank < 2; bank++) begin : g_part_end
    assign end_in_bank[bank] = (read_position[7:0] == part_last[bank][read_part[3:0]]);
  end

  always_comb begin
    if (have_entry) begin
      new_entry.bank = read_bank;
      new_entry.address = read_position[7:0];
      new_entry.group = part_group[read_bank][read_part[3:0]];
      new_entry.is_null = part_null[read_bank][read_part[3:0]];
      part_end_here = end_in_bank[read_bank];
      new_entry.group_end = part_end_here & part_group_end[read_bank][read_part[3:0]];
    end else begin
      new_entry.bank = fill_bank;
      new_entry.address = 8'd0;
      new_entry.group = part_group[fill_bank][0];
      new_entry.is_null = part_null[fill_bank][0];
      part_end_here = (part_last[fill_bank][0] == 8'd0);
      new_entry.group_end = part_end_here & part_group_end[fill_bank][0];
    end
    new_entry.seq = next_seq;
    new_entry.slot = next_slot;
  end

  // A group's first entry waits until its rays are in the testers.
  assign new_ready = (have_entry | take_swap) & slot_ready[next_slot];

  // Pause and the room wait hold the reader before its next read.
  assign hold = pause | ((wait_room | rewind) & ~room_all);
  assign issue_replay = replay_active & ~hold;
  assign issue_new = ~replay_active & ~hold & new_ready;

  // Reader state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
      read_position <= '0;
      read_part <= '0;
      next_slot <= 1'b0;
      next_seq <= '0;
      epoch <= '0;
      wait_room <= 1'b0;
      replay_next <= '0;
      pending <= '0;
      rewind_q <= 1'b0;
    end else begin
      if (take_swap)
        read_bank <= fill_bank;
      if (issue_new) begin
        read_position <= {1'b0, new_entry.address} + 9'd1;
        read_part <= (have_entry ? read_part : 5'd0) + 5'(part_end_here);
      end else if (take_swap) begin
        read_position <= '0;
        read_part <= '0;
      end
      if (issue_new & new_entry.group_end)
        next_slot <= ~next_slot;
      if (issue_new)
        next_seq <= next_seq + 1'b1;
      epoch <= epoch_next;
      wait_room <= (wait_room | rewind) & ~room_all;
      replay_next <= issue_replay ? (replay_select >> 1) : replay_select;
      pending <= issue_replay ? (replay_span >> 1) : replay_span;
      rewind_q <= rewind;
    end
  end

  // Window of recent entries
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      age_step[k] = (window_age[k] == 5'(SAFE_AGE)) ? window_age[k] : window_age[k] + 5'd1;
      window_recent[k] = window_valid[k] & (window_age[k] != 5'(SAFE_AGE));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= '0;
      window_age <= {DEPTH{5'(SAFE_AGE)}};
    end else if (issue_new) begin
      window_valid <= {window_valid[DEPTH-2:0], 1'b1};
      window_age <= {age_step[DEPTH-2:0], 5'd0};
    end else begin
      for (int k = 0; k < REACH; k++)
        window_age[k] <= (issue_replay & replay_select[k]) ? 5'd0 : age_step[k];
      window_age[DEPTH-1] <= age_step[DEPTH-1];
    end
  end

  // The gate opens whenever a new read may go out; whether it does is settled too
  // late in the cycle for a gate enable.
  rtt_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_may_move),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (issue_new)
      window <= {window[DEPTH-2:0], new_entry};
  end

  // Bank and null flag of the read, settled before the issue cycle
  always_comb begin
    select_bank = 1'b0;
    select_null = 1'b0;
    for (int k = 0; k < REACH; k++) begin
      select_bank = select_bank | (replay_select[k] & window[k].bank);
      select_null = select_null | (replay_select[k] & window[k].is_null);
    end
    if (!replay_active) begin
      select_bank = new_entry.bank;
      select_null = new_entry.is_null;
    end
  end

  // Issue register (cycle 0)
  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_valid <= 1'b0;
    else
      issue_valid <= issue_replay | issue_new;
  end

  always_ff @(posedge clk) begin
    issue_is_replay <= issue_replay;
    issue_bank <= select_bank;
    issue_null <= select_null;
    issue_select <= replay_select;
    issue_entry <= new_entry;
    issue_epoch <= epoch_next;
  end

  // A replay takes its entry from the window in the issue cycle. The window only
  // moves after a new read, so it still holds the entry chosen a cycle before.
  always_comb begin
    replay_entry = '0;
    for (int k = 0; k < REACH; k++)
      replay_entry = replay_entry | (issue_select[k] ? window[k] : '0);
    read_entry = issue_is_replay ? replay_entry : issue_entry;
  end

  assign read_enable[0] = issue_valid & ~issue_null & ~issue_bank;
  assign read_enable[1] = issue_valid & ~issue_null & issue_bank;
  assign read_address = read_entry.address;

  assign slot_read[0] = issue_valid & ~read_entry.slot;
  assign slot_read[1] = issue_valid & read_entry.slot;
  assign slot_done[0] = issue_valid & ~issue_is_replay & issue_entry.group_end & ~issue_entry.slot;
  assign slot_done[1] = issue_valid & ~issue_is_replay & issue_entry.group_end & issue_entry.slot;

  // Entry tags, cycle 1 while the macros return the data and cycle 2 beside it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      tag_valid <= 1'b0;
    end else begin
      data_valid <= issue_valid;
      tag_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_bank <= read_entry.bank;
    data_seq <= read_entry.seq;
    data_epoch <= issue_epoch;
    data_slot <= read_entry.slot;
    data_group <= read_entry.group;
    data_null <= read_entry.is_null;
    data_end <= read_entry.group_end;
    tag_bank <= data_bank;
    tag_seq <= data_seq;
    tag_epoch <= data_epoch;
    tag_slot <= data_slot;
    tag_group <= data_group;
    tag_null <= data_null;
    tag_end <= data_end;
  end

  // Write protection
  always_comb begin
    recent_hit = 1'b0;
    pending_in_bank = 1'b0;
    slot_pending = '0;
    for (int k = 0; k < DEPTH; k++)
      recent_hit = recent_hit | (window_recent[k] & (window[k].bank == write_bank) & (window[k].address == write_address));
    for (int k = 0; k < REACH; k++) begin
      pending_in_bank = pending_in_bank | (pending[k] & (window[k].bank == write_bank));
      slot_pending[0] = slot_pending[0] | (pending[k] & ~window[k].slot);
      slot_pending[1] = slot_pending[1] | (pending[k] & window[k].slot);
    end
    write_hazard = recent_hit | pending_in_bank | read_enable[write_bank];
  end

  assign window_may_move = ~pause & ~(|pending) & (have_entry | fill_ready);
  assign drained = ~have_entry & ~(|pending);

  // Checks
  logic [SEQ_BITS-1:0]   match_seq;
  logic [SEQ_BITS-1:0]   rewind_distance;
  logic                  refused_any;
  logic [EPOCH_BITS-1:0] refused_epoch;

  always_comb begin
    match_seq = '0;
    refused_any = 1'b0;
    refused_epoch = '0;
    for (int k = 0; k < REACH; k++)
      match_seq = match_seq | (match[k] ? window[k].seq : '0);
    for (int tile = 0; tile < TILES; tile++) begin
      refused_any = refused_any | refuse_valid[tile];
      refused_epoch = refused_epoch | (refuse_valid[tile] ? refuse_epoch[tile] : '0);
    end
  end

  assign rewind_distance = next_seq - match_seq;

  a_rewind_found: assert property (@(posedge clk) disable iff (!rst_n) rewind |-> (|match));
  a_rewind_reach: assert property (@(posedge clk) disable iff (!rst_n)
    rewind |-> (rewind_distance >= 1) && (rewind_distance <= SEQ_BITS'(REACH)));
  a_rewind_covers: assert property (@(posedge clk) disable iff (!rst_n) rewind |-> ((match_span & pending) == pending));
  a_pending_in_window: assert property (@(posedge clk) disable iff (!rst_n) (pending & ~window_valid[REACH-1:0]) == '0);

  // A rewind never reaches an entry that has been overwritten.
  for (genvar k = 0; k < DEPTH; k++) begin : g_recent_checks
    a_keep_recent: assert property (@(posedge clk) disable iff (!rst_n)
      (write_done && window_recent[k]) |-> !((window[k].bank == write_bank) && (window[k].address == write_address)));
  end

  for (genvar k = 0; k < REACH; k++) begin : g_pending_checks
    a_keep_pending: assert property (@(posedge clk) disable iff (!rst_n)
      (write_done && pending[k]) |-> !((window[k].bank == write_bank) && (window[k].address == write_address)));
  end

  // Refusals of one cycle carry one epoch, and those of the current epoch name
  // the entry found by its age.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_refusal_checks
    a_one_epoch: assert property (@(posedge clk) disable iff (!rst_n)
      refuse_valid[tile] |-> (refuse_epoch[tile] == refused_epoch));
    a_refused_entry: assert property (@(posedge clk) disable iff (!rst_n)
      (refuse_valid[tile] && (refuse_epoch[tile] == epoch)) |-> (match_seq == $past(refuse_seq[tile])));
  end

endmodule
