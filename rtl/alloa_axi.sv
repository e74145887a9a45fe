// AXI4-Lite register slave on axi_clk, with CONTROL handed to clk
//
// We take one write and one read at a time. A write is carried out at the
// edge where both its address and its data have arrived. ID, CONTROL and
// SCRATCH are answered from their values just before the address edge, so a
// read accepted with a write returns the old value. STATUS and the counters
// are selected at the address edge and answered two cycles later. The select
// and the word each pass a clk register here in the slave, so the two clocks
// meet only inside it and the long wires to the counters run on clk alone.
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

  // core words: select STATUS, then CYCLES to HITS in address order
  output logic [7:0]  read_select,
  input  logic [31:0] read_word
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

  logic [9:0]  read_address;
  logic [31:0] read_value;
  logic        read_mapped;
  logic [7:0]  core_select;
  logic        core_address;
  logic [7:0]  axi_select;
  logic        axi_wait;
  logic [31:0] core_word;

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

  // Read select to the counters and their word back, on clk
  always_ff @(posedge clk) begin
    read_select <= axi_select;
    core_word <= read_word;
  end

  // Read channel
  assign read_address = s_axi_araddr[11:2];

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    core_select = '0;
    case (read_address)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CONTROL:    read_value = {31'b0, control_pause};
      ADDR_STATUS:     core_select[0] = 1'b1;
      ADDR_CYCLES:     core_select[1] = 1'b1;
      ADDR_BROADCASTS: core_select[2] = 1'b1;
      ADDR_TESTS:      core_select[3] = 1'b1;
      ADDR_REPLAYS:    core_select[4] = 1'b1;
      ADDR_REWINDS:    core_select[5] = 1'b1;
      ADDR_RESULTS:    core_select[6] = 1'b1;
      ADDR_HITS:       core_select[7] = 1'b1;
      ADDR_SCRATCH:    read_value = scratch;
      default:         read_mapped = 1'b0;
    endcase
  end

  assign core_address = |core_select;
  assign rvalid_next = (ar_fire && !core_address) || axi_wait || (s_axi_rvalid && !s_axi_rready);

  // The select lasts one cycle and also opens the clock gate of the counters'
  // word. The word is taken at the end of the wait cycle that follows.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_arready <= 1'b0;
      axi_select <= '0;
      axi_wait <= 1'b0;
    end else begin
      s_axi_rvalid <= rvalid_next;
      s_axi_arready <= !rvalid_next && !(ar_fire && core_address) && !(|axi_select);
      axi_select <= ar_fire ? core_select : '0;
      axi_wait <= |axi_select;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ar_fire) begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_mapped ? OKAY : SLVERR;
    end else if (axi_wait) begin
      s_axi_rdata <= core_word;
    end
  end

endmodule
