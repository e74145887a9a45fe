// Leaf buffer: two banks of 256 entries, their part lists and the writer
//
// The writer fills the bank that the reader is not reading and records every run
// of entries of one group as a part: the leaves of a group come one after another,
// and a leaf that does not end its group goes on in the same part. A null entry is
// a part of its own. A group that reaches the end of a bank goes on as a new part
// in the other bank. The reader tells us when a write would be unsafe and when the
// banks swap.
module alloa_leaf_buffer
  import alloa_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // entry at the head of the leaf port buffer
  input  logic                         head_valid,
  input  logic [TRI_BITS-1:0]          head_data,
  input  logic                         head_last,
  input  logic                         head_end,
  input  logic                         head_null,
  input  logic [3:0]                   head_group,
  output logic                         head_pop,
  output logic                         write_done,

  // reader control
  input  logic                         read_bank,
  input  logic                         swap,
  input  logic                         write_hazard,
  input  logic [1:0]                   read_enable,
  input  logic [7:0]                   read_address,

  // write target and bank state
  output logic                         write_bank,
  output logic [7:0]                   write_address,
  output logic [8:0]                   read_count,
  output logic [8:0]                   fill_count,
  output logic                         fill_ready,
  output logic [1:0][15:0][3:0]        part_group,
  output logic [1:0][15:0][7:0]        part_last,
  output logic [1:0][15:0]             part_null,
  output logic [1:0][15:0]             part_group_end,

  // first entry of a group written
  output logic                         group_start_valid,
  output logic [3:0]                   group_start,

  // read data, one register per bank (cycle 1)
  output logic [1:0][TRI_BITS-1:0]     read_data
);

  localparam int PARTS = 16;
  localparam int SWAP_FILL = 18;

  logic [4:0]        fill_parts;
  logic              fill_has_end;
  logic              part_open;
  logic              part_join;
  logic              group_first;
  logic              fill_full;
  logic              can_write;
  logic              write_fire;
  logic [3:0]        part_index;
  logic [1:0]        write_macro;
  logic [1:0]        read_enable_q;

  // Write target
  assign write_bank = ~read_bank;
  assign write_address = fill_count[7:0];
  // The head entry goes on in the open part unless it is null.
  assign part_join = part_open & ~head_null;
  assign fill_full = fill_count[8] | ((fill_parts == 5'(PARTS)) & ~part_join);

  // A bank of 18 or more entries is ready to be read, whether or not it holds the
  // end of a leaf, so the reader never waits for a long leaf to end. We swap to a
  // bank of fewer than 18 entries only while it holds the end of a leaf and
  // nothing waits at the leaf port. The entries of a small bank are still too
  // recent to overwrite when the writer comes back to it, so the writer would
  // stall and the next bank would be smaller still.
  assign fill_ready = fill_full | (fill_count >= 9'(SWAP_FILL)) | (fill_has_end & ~head_valid);

  assign can_write = ~fill_count[8] & (part_join | (fill_parts != 5'(PARTS)));
  assign write_fire = head_valid & can_write & ~write_hazard;
  assign head_pop = write_fire;
  assign write_done = |write_macro;
  assign part_index = part_join ? 4'(fill_parts - 5'd1) : fill_parts[3:0];

  assign group_start_valid = write_fire & group_first;
  assign group_start = head_group;

  // Bank bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= '0;
      fill_count <= '0;
      fill_parts <= '0;
      fill_has_end <= 1'b0;
      part_open <= 1'b0;
      group_first <= 1'b1;
    end else begin
      if (write_fire) begin
        fill_count <= fill_count + 9'd1;
        fill_parts <= part_join ? fill_parts : fill_parts + 5'd1;
        part_open <= ~(head_last & head_end) & ~head_null;
        group_first <= head_last & head_end;
        if (head_last)
          fill_has_end <= 1'b1;
      end
      // The old read bank becomes the fill bank; a group still open goes on as a new part there.
      if (swap) begin
        read_count <= write_fire ? fill_count + 9'd1 : fill_count;
        fill_count <= '0;
        fill_parts <= '0;
        fill_has_end <= 1'b0;
        part_open <= 1'b0;
      end
    end
  end

  // Part lists, one gated record per part
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_parts
    for (genvar part = 0; part < PARTS; part++) begin : g_part
      logic        part_target;
      logic        part_clk;
      logic [3:0]  record_group;
      logic [7:0]  record_last;
      logic        record_null;
      logic        record_group_end;

      // The gate opens for the part the next write would reach; the write itself
      // comes too late in the cycle for a gate enable.
      assign part_target = head_valid & (write_bank == 1'(bank)) & (part_index == 4'(part));

      rtt_clock_gate u_part_gate (
        .clk       (clk),
        .enable    (part_target),
        .scan_en   (scan_en),
        .gated_clk (part_clk)
      );

      always_ff @(posedge part_clk) begin
        if (write_fire) begin
          record_group <= head_group;
          record_last <= write_address;
          record_null <= head_null;
          record_group_end <= head_last & head_end;
        end
      end

      assign part_group[bank][part] = record_group;
      assign part_last[bank][part] = record_last;
      assign part_null[bank][part] = record_null;
      assign part_group_end[bank][part] = record_group_end;
    end
  end

  // Banks: two 64-bit macros and one 32-bit macro each
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic                 macro_enable;
    logic [7:0]           macro_address;
    logic [TRI_BITS-1:0]  macro_data;
    logic                 data_clk;
    logic [TRI_BITS-1:0]  data_register;

    assign write_macro[bank] = write_fire & ~head_null & (write_bank == 1'(bank));
    assign macro_enable = read_enable[bank] | write_macro[bank];
    assign macro_address = read_enable[bank] ? read_address : write_address;

    rtt_sram_256x64 u_low (
      .clk          (clk),
      .enable       (macro_enable),
      .write_enable (write_macro[bank]),
      .address      (macro_address),
      .write_data   (head_data[63:0]),
      .read_data    (macro_data[63:0])
    );

    rtt_sram_256x64 u_middle (
      .clk          (clk),
      .enable       (macro_enable),
      .write_enable (write_macro[bank]),
      .address      (macro_address),
      .write_data   (head_data[127:64]),
      .read_data    (macro_data[127:64])
    );

    rtt_sram7_256x32 u_high (
      .clk          (clk),
      .enable       (macro_enable),
      .write_enable (write_macro[bank]),
      .address      (macro_address),
      .write_data   (head_data[159:128]),
      .read_data    (macro_data[159:128])
    );

    // Read data register beside the macros
    rtt_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (read_enable_q[bank]),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_register <= macro_data;
    end

    assign read_data[bank] = data_register;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_enable_q <= '0;
    else
      read_enable_q <= read_enable;
  end

  // A bank is never read and written in one cycle, and an entry is written only once
  // its last read is 18 cycles old. Only reads since the latest reset count: a reset
  // clears the reader's window and the tiles, so no rewind reaches a read before it.
  // edges_since_reset counts the edges since the last one in reset, up to 17; it
  // feeds the checks alone.
  logic [4:0] edges_since_reset;

  always_ff @(posedge clk) begin
    if (!rst_n)
      edges_since_reset <= '0;
    else if (edges_since_reset != 5'd17)
      edges_since_reset <= edges_since_reset + 5'd1;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_checks
    a_single_port: assert property (@(posedge clk) disable iff (!rst_n) !(read_enable[bank] && write_macro[bank]));

    // Cycles before the first reset count as no read.
    for (genvar age = 1; age < 18; age++) begin : g_age
      a_write_age: assert property (@(posedge clk) disable iff (!rst_n)
        write_macro[bank] |-> !((edges_since_reset >= 5'(age)) && ($past(read_enable[bank], age) === 1'b1)
                                && ($past(read_address, age) == write_address)));
    end
  end

endmodule
