// AXI4-Lite register slave on axi_clk, with CONTROL handed to clk
//
// We take one write and one read at a time. A write is carried out at the
// edge where both its address and its data have arrived, and a read is
// answered from the register values just before its address edge, so a read
// accepted with a write returns the old value. Counter values come straight
// from their clk registers, which the related clocks allow.
module alloa_axi
  import alloa_pkg::*;
(
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        clk,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        pause,
  output logic        clear,

  input  logic        core_in_reset,
  input  logic        status_leaf_empty,
  input  logic        status_groups_idle,
  input  logic        status_paused,
  input  logic [31:0] cycles,
  input  logic [31:0] broadcasts,
  input  logic [31:0] tests,
  input  logic [31:0] replays,
  input  logic [31:0] rewinds,
  input  logic [31:0] results,
  input  logic [31:0] hits
);

  localparam logic [31:0] ID_VALUE = 32'h5254_5401;

  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_CONTROL    = 10'h001;
  localparam logic [9:0] ADDR_STATUS     = 10'h002;
  localparam logic [9:0] ADDR_CYCLES     = 10'h004;
  localparam logic [9:0] ADDR_BROADCASTS = 10'h005;
  localparam logic [9:0] ADDR_TESTS      = 10'h006;
  localparam logic [9:0] ADDR_REPLAYS    = 10'h007;
  localparam logic [9:0] ADDR_REWINDS    = 10'h008;
  localparam logic [9:0] ADDR_RESULTS    = 10'h009;
  localparam logic [9:0] ADDR_HITS       = 10'h00A;
  localparam logic [9:0] ADDR_SCRATCH    = 10'h00B;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        aw_held;
  logic        aw_held_next;
  logic [9:0]  aw_word_q;
  logic        w_held;
  logic        w_held_next;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        bvalid_next;
  logic        rvalid_next;

  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        write_now;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        write_control;
  logic        write_scratch;

  logic        control_pause;
  logic        control_clear;
  logic [31:0] scratch;

  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        read_counter;

  // Handshakes; every handshake output is a register that the reset clears
  assign aw_fire = s_axi_awvalid && s_axi_awready;
  assign w_fire = s_axi_wvalid && s_axi_wready;
  assign ar_fire = s_axi_arvalid && s_axi_arready;

  // Write channel
  assign write_now = (aw_held || aw_fire) && (w_held || w_fire);
  assign write_word = aw_held ? aw_word_q : s_axi_awaddr[11:2];
  assign write_data = w_held ? w_data_q : s_axi_wdata;
  assign write_strb = w_held ? w_strb_q : s_axi_wstrb;
  assign write_control = write_now && write_word == ADDR_CONTROL;
  assign write_scratch = write_now && write_word == ADDR_SCRATCH;

  assign aw_held_next = (aw_held || aw_fire) && !write_now;
  assign w_held_next = (w_held || w_fire) && !write_now;
  assign bvalid_next = write_now || (s_axi_bvalid && !s_axi_bready);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      s_axi_bvalid <= bvalid_next;
      s_axi_awready <= !aw_held_next && !bvalid_next;
      s_axi_wready <= !w_held_next && !bvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_fire) begin
      aw_word_q <= s_axi_awaddr[11:2];
    end
    if (w_fire) begin
      w_data_q <= s_axi_wdata;
      w_strb_q <= s_axi_wstrb;
    end
    if (write_now) begin
      s_axi_bresp <= (write_control || write_scratch) ? OKAY : SLVERR;
    end
  end

  // CONTROL and SCRATCH
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      control_pause <= 1'b0;
      control_clear <= 1'b0;
      scratch <= '0;
    end else begin
      control_clear <= write_control && write_strb[0] && write_data[1];
      if (write_control && write_strb[0]) begin
        control_pause <= write_data[0];
      end
      for (int i = 0; i < 4; i++) begin
        if (write_scratch && write_strb[i]) begin
          scratch[8*i +: 8] <= write_data[8*i +: 8];
        end
      end
    end
  end

  // Crossing to clk; CLEAR lasts two clk cycles, which is harmless
  always_ff @(posedge clk) begin
    pause <= control_pause;
    clear <= control_clear;
  end

  // Read channel
  assign read_word = s_axi_araddr[11:2];

  assign read_counter = read_word >= ADDR_CYCLES && read_word <= ADDR_HITS;

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    case (read_word)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CONTROL:    read_value = {31'b0, control_pause};
      ADDR_STATUS:     read_value = {28'b0, status_paused, status_groups_idle, status_leaf_empty, core_in_reset};
      ADDR_CYCLES:     read_value = cycles;
      ADDR_BROADCASTS: read_value = broadcasts;
      ADDR_TESTS:      read_value = tests;
      ADDR_REPLAYS:    read_value = replays;
      ADDR_REWINDS:    read_value = rewinds;
      ADDR_RESULTS:    read_value = results;
      ADDR_HITS:       read_value = hits;
      ADDR_SCRATCH:    read_value = scratch;
      default:         read_mapped = 1'b0;
    endcase
    if (read_counter && core_in_reset) begin
      read_value = '0;
    end
  end

  assign rvalid_next = ar_fire || (s_axi_rvalid && !s_axi_rready);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_rvalid <= rvalid_next;
      s_axi_arready <= !rvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ar_fire) begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_mapped ? OKAY : SLVERR;
    end
  end

endmodule
