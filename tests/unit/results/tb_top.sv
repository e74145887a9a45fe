// Unit bench of the top's own logic: resets, registers, counters and wiring
module tb_top;
  import alloa_pkg::*;

  localparam logic [11:0] ID         = 12'h000;
  localparam logic [11:0] CONTROL    = 12'h004;
  localparam logic [11:0] STATUS     = 12'h008;
  localparam logic [11:0] CYCLES     = 12'h010;
  localparam logic [11:0] BROADCASTS = 12'h014;
  localparam logic [11:0] TESTS      = 12'h018;
  localparam logic [11:0] REPLAYS    = 12'h01C;
  localparam logic [11:0] REWINDS    = 12'h020;
  localparam logic [11:0] RESULTS    = 12'h024;
  localparam logic [11:0] HITS       = 12'h028;
  localparam logic [11:0] SCRATCH    = 12'h02C;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic                         clk = 1'b0;
  logic                         axi_clk = 1'b0;
  logic                         rst_n = 1'b0;
  logic                         axi_rst_n = 1'b0;

  logic                         leaf_ready;
  logic                         ray_ready;
  logic                         hit_valid;
  logic                         hit_ready = 1'b1;
  logic [HIT_BITS-1:0]          hit_data;

  logic                         awvalid = 1'b0;
  logic                         awready;
  logic [11:0]                  awaddr = '0;
  logic                         wvalid = 1'b0;
  logic                         wready;
  logic [31:0]                  wdata = '0;
  logic [3:0]                   wstrb = '0;
  logic                         bvalid;
  logic                         bready = 1'b0;
  logic [1:0]                   bresp;
  logic                         arvalid = 1'b0;
  logic                         arready;
  logic [11:0]                  araddr = '0;
  logic                         rvalid;
  logic                         rready = 1'b0;
  logic [31:0]                  rdata;
  logic [1:0]                   rresp;

  logic                         scan_en = 1'b0;
  logic [5+4*TILES-1:0]         scan_in = '0;
  logic [5+4*TILES-1:0]         scan_out;

  int                           errors = 0;
  int                           cycle = 0;

  // Coinciding rising edges, axi_clk at half the rate
  always #340 clk = ~clk;

  initial begin
    #340;
    forever begin
      axi_clk = 1'b1;
      #680;
      axi_clk = 1'b0;
      #680;
    end
  end

  alloa_rtt u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .leaf_valid    (1'b0),
    .leaf_ready    (leaf_ready),
    .leaf_data     ('0),
    .leaf_last     (1'b0),
    .leaf_end      (1'b0),
    .leaf_null     (1'b0),
    .leaf_group    ('0),
    .ray_valid     (1'b0),
    .ray_ready     (ray_ready),
    .ray_data      ('0),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .hit_data      (hit_data),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // Stand-in outputs
  task automatic set_tile(int tile, logic valid, logic is_end, logic [RESULT_BITS-1:0] data,
                          logic [TESTER_BITS:0] tests, logic replay);
    case (tile)
      0: begin
        u_dut.u_tile_0.res_valid = valid;
        u_dut.u_tile_0.res_end = is_end;
        u_dut.u_tile_0.res_data = data;
        u_dut.u_tile_0.stat_tests = tests;
        u_dut.u_tile_0.stat_replay = replay;
      end
      1: begin
        u_dut.u_tile_1.res_valid = valid;
        u_dut.u_tile_1.res_end = is_end;
        u_dut.u_tile_1.res_data = data;
        u_dut.u_tile_1.stat_tests = tests;
        u_dut.u_tile_1.stat_replay = replay;
      end
      2: begin
        u_dut.u_tile_2.res_valid = valid;
        u_dut.u_tile_2.res_end = is_end;
        u_dut.u_tile_2.res_data = data;
        u_dut.u_tile_2.stat_tests = tests;
        u_dut.u_tile_2.stat_replay = replay;
      end
      3: begin
        u_dut.u_tile_3.res_valid = valid;
        u_dut.u_tile_3.res_end = is_end;
        u_dut.u_tile_3.res_data = data;
        u_dut.u_tile_3.stat_tests = tests;
        u_dut.u_tile_3.stat_replay = replay;
      end
      4: begin
        u_dut.u_tile_4.res_valid = valid;
        u_dut.u_tile_4.res_end = is_end;
        u_dut.u_tile_4.res_data = data;
        u_dut.u_tile_4.stat_tests = tests;
        u_dut.u_tile_4.stat_replay = replay;
      end
      5: begin
        u_dut.u_tile_5.res_valid = valid;
        u_dut.u_tile_5.res_end = is_end;
        u_dut.u_tile_5.res_data = data;
        u_dut.u_tile_5.stat_tests = tests;
        u_dut.u_tile_5.stat_replay = replay;
      end
      6: begin
        u_dut.u_tile_6.res_valid = valid;
        u_dut.u_tile_6.res_end = is_end;
        u_dut.u_tile_6.res_data = data;
        u_dut.u_tile_6.stat_tests = tests;
        u_dut.u_tile_6.stat_replay = replay;
      end
      default: begin
        u_dut.u_tile_7.res_valid = valid;
        u_dut.u_tile_7.res_end = is_end;
        u_dut.u_tile_7.res_data = data;
        u_dut.u_tile_7.stat_tests = tests;
        u_dut.u_tile_7.stat_replay = replay;
      end
    endcase
  endtask

  function automatic logic [TILES-1:0] tile_resets();
    return {u_dut.u_tile_7.rst_n, u_dut.u_tile_6.rst_n, u_dut.u_tile_5.rst_n, u_dut.u_tile_4.rst_n,
            u_dut.u_tile_3.rst_n, u_dut.u_tile_2.rst_n, u_dut.u_tile_1.rst_n, u_dut.u_tile_0.rst_n};
  endfunction

  initial begin
    for (int tile = 0; tile < TILES; tile++) begin
      set_tile(tile, 1'b0, 1'b0, '0, '0, 1'b0);
    end
    u_dut.u_stream.leaf_ready = 1'b0;
    u_dut.u_stream.ray_ready = 1'b0;
    u_dut.u_stream.ray_write_valid = 1'b0;
    u_dut.u_stream.ray_write_id = '0;
    u_dut.u_stream.lane_live = '0;
    u_dut.u_stream.stat_broadcast = 1'b0;
    u_dut.u_stream.stat_rewind = 1'b0;
    u_dut.u_stream.status_leaf_empty = 1'b1;
    u_dut.u_stream.status_groups_idle = 1'b1;
    u_dut.u_stream.status_paused = 1'b0;
  end

  // Reset latency: with rst_n sampled high for the first time at edge 0, the
  // tiles leave reset at edge 2 and the hub at edge 3
  int high_edges = 0;
  int low_edges = 0;
  int broadcast_first = -1;
  int broadcast_last = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    high_edges <= rst_n ? high_edges + 1 : 0;
    low_edges <= rst_n ? 0 : low_edges + 1;
    if (rst_n && cycle > 0) begin
      if (tile_resets() != (high_edges >= 2 ? '1 : '0)) begin
        fail($sformatf("tile resets %b at %0d edges after rst_n rose", tile_resets(), high_edges));
      end
      if (u_dut.u_stream.rst_n != (high_edges >= 3)) begin
        fail($sformatf("hub reset %b at %0d edges after rst_n rose", u_dut.u_stream.rst_n, high_edges));
      end
    end
    if (!rst_n && low_edges >= 1 && u_dut.u_stream.rst_n) begin
      fail("hub not in reset a cycle after rst_n fell");
    end
    if (!rst_n && low_edges >= 2 && tile_resets() != '0) begin
      fail("tiles not in reset two cycles after rst_n fell");
    end
    if (cycle > 0 && !u_dut.u_stream.rst_n && hit_valid) begin
      fail("hit_valid high while the hub is in reset");
    end
    if (u_dut.u_stream.stat_broadcast) begin
      if (broadcast_first < 0) begin
        broadcast_first <= cycle;
      end
      broadcast_last <= cycle;
    end
  end

  // AXI checks on axi_clk: readies and valids low during the reset, outputs held
  logic        axi_rst_n_q = 1'b1;
  logic        b_held = 1'b0;
  logic [1:0]  b_held_resp;
  logic        r_held = 1'b0;
  logic [33:0] r_held_word;

  always @(posedge axi_clk) begin
    axi_rst_n_q <= axi_rst_n;
    if (!axi_rst_n && !axi_rst_n_q && (awready || wready || arready || bvalid || rvalid)) begin
      fail("AXI handshake signal high after the first edge of the AXI reset");
    end
    if (axi_rst_n && b_held && !(bvalid && bresp == b_held_resp)) begin
      fail("bvalid dropped or bresp changed before the transfer");
    end
    if (axi_rst_n && r_held && !(rvalid && {rresp, rdata} == r_held_word)) begin
      fail("rvalid dropped or rdata changed before the transfer");
    end
    b_held <= axi_rst_n && bvalid && !bready;
    b_held_resp <= bresp;
    r_held <= axi_rst_n && rvalid && !rready;
    r_held_word <= {rresp, rdata};
  end

  // AXI master; it drives and samples at falling edges, so a handshake seen
  // there takes place at the next rising edge
  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes,
                           int data_delay, logic [1:0] expected);
    bit address_done = 0;
    bit data_done = 0;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    int waited = 0;
    @(negedge axi_clk);
    while (!(address_done && data_done)) begin
      if (!address_done && waited >= -data_delay) begin
        awvalid = 1'b1;
        awaddr = address;
      end
      if (!data_done && waited >= data_delay) begin
        wvalid = 1'b1;
        wdata = data;
        wstrb = strobes;
      end
      #1;
      address_fire = awvalid && awready;
      data_fire = wvalid && wready;
      @(negedge axi_clk);
      waited++;
      if (address_fire) begin
        address_done = 1;
        awvalid = 1'b0;
      end
      if (data_fire) begin
        data_done = 1;
        wvalid = 1'b0;
      end
      if (waited > 50) begin
        fail($sformatf("write to %h not accepted", address));
        awvalid = 1'b0;
        wvalid = 1'b0;
        return;
      end
    end
    repeat ($urandom_range(2)) @(negedge axi_clk);
    bready = 1'b1;
    do begin
      #1;
      response_fire = bvalid;
      if (response_fire && bresp != expected) begin
        fail($sformatf("write to %h answered %0d, expected %0d", address, bresp, expected));
      end
      @(negedge axi_clk);
    end while (!response_fire);
    bready = 1'b0;
  endtask

  task automatic read_response(output logic [31:0] data, output logic [1:0] response);
    bit response_fire;
    int waited = 0;
    rready = 1'b1;
    do begin
      #1;
      response_fire = rvalid;
      data = rdata;
      response = rresp;
      @(negedge axi_clk);
      waited++;
      if (waited > 50) begin
        fail("no read response");
        response_fire = 1;
      end
    end while (!response_fire);
    rready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_fire;
    int waited = 0;
    @(negedge axi_clk);
    arvalid = 1'b1;
    araddr = address;
    do begin
      #1;
      address_fire = arready;
      @(negedge axi_clk);
      waited++;
      if (waited > 50) begin
        fail($sformatf("read of %h not accepted", address));
        arvalid = 1'b0;
        return;
      end
    end while (!address_fire);
    arvalid = 1'b0;
    repeat ($urandom_range(2)) @(negedge axi_clk);
    read_response(data, response);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (data !== expected || response !== expected_response) begin
      fail($sformatf("read of %h gave %h/%0d, expected %h/%0d", address, data, response,
                     expected, expected_response));
    end
  endtask

  // Stand-in events, driven at falling edges of clk
  task automatic wait_clk(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic broadcast_at(int gap);
    wait_clk(gap + 1);
    u_dut.u_stream.stat_broadcast = 1'b1;
    wait_clk(1);
    u_dut.u_stream.stat_broadcast = 1'b0;
  endtask

  task automatic tile_send(int tile, logic is_end, logic [RESULT_BITS-1:0] data);
    bit fire;
    wait_clk(1);
    set_tile(tile, 1'b1, is_end, data, '0, 1'b0);
    do begin
      #1;
      fire = u_dut.res_ready[tile];
      wait_clk(1);
    end while (!fire);
    set_tile(tile, 1'b0, 1'b0, '0, '0, 1'b0);
  endtask

  // Sequence
  int          results_seen = 0;
  int          hits_seen = 0;
  int          frees_seen = 0;
  logic [3:0]  last_free;
  bit          hub_was_reset = 0;

  always @(posedge clk) begin
    if (!u_dut.u_stream.rst_n) begin
      hub_was_reset <= 1;
    end
    if (hub_was_reset && hit_valid && hit_ready) begin
      results_seen <= results_seen + 1;
      hits_seen <= hits_seen + int'(hit_data[56]);
    end
    if (hub_was_reset && u_dut.u_stream.rst_n && u_dut.u_stream.group_free_valid) begin
      frees_seen <= frees_seen + 1;
      last_free <= u_dut.u_stream.group_free_id;
    end
  end

  initial begin
    int seed;
    int tests_sent;
    int replays_sent;
    logic [31:0] data;
    logic [1:0] response;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Both resets, AXI first
    wait_clk(6);
    @(negedge axi_clk);
    axi_rst_n = 1'b1;
    expect_read(STATUS, 32'h0000_0007, OKAY);
    expect_read(CYCLES, 32'h0, OKAY);
    wait_clk(1);
    rst_n = 1'b1;
    wait_clk(8);
    expect_read(STATUS, 32'h0000_0006, OKAY);

    // Identity, unmapped addresses, read-only writes
    expect_read(ID, 32'h5254_5401, OKAY);
    expect_read(12'h00C, 32'h0, SLVERR);
    expect_read(12'h030, 32'h0, SLVERR);
    expect_read(12'hFFC, 32'h0, SLVERR);
    axi_write(ID, 32'hFFFF_FFFF, 4'hF, 0, SLVERR);
    axi_write(STATUS, 32'hFFFF_FFFF, 4'hF, 0, SLVERR);
    axi_write(HITS, 32'hFFFF_FFFF, 4'hF, 0, SLVERR);
    axi_write(12'h100, 32'hFFFF_FFFF, 4'hF, 0, SLVERR);
    expect_read(ID, 32'h5254_5401, OKAY);
    expect_read(HITS, 32'h0, OKAY);

    // SCRATCH with strobes and both channel orders
    axi_write(SCRATCH, 32'h1234_5678, 4'hF, 0, OKAY);
    expect_read(SCRATCH, 32'h1234_5678, OKAY);
    axi_write(SCRATCH, 32'hAABB_CCDD, 4'b0101, 3, OKAY);
    expect_read(SCRATCH, 32'h12BB_56DD, OKAY);
    axi_write(SCRATCH, 32'hEEFF_0011, 4'b1010, -3, OKAY);
    expect_read(SCRATCH, 32'hEEBB_00DD, OKAY);
    axi_write(SCRATCH, 32'h0, 4'b0000, 1, OKAY);
    expect_read(SCRATCH, 32'hEEBB_00DD, OKAY);

    // A write and a read of SCRATCH accepted together: the read sees the old value
    @(negedge axi_clk);
    awvalid = 1'b1;
    awaddr = SCRATCH;
    wvalid = 1'b1;
    wdata = 32'hCAFE_F00D;
    wstrb = 4'hF;
    arvalid = 1'b1;
    araddr = SCRATCH;
    #1;
    if (!(awready && wready && arready)) begin
      fail("write and read not accepted together");
    end
    @(negedge axi_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b1;
    rready = 1'b1;
    #1;
    if (!(bvalid && rvalid)) begin
      fail("no responses after a joint write and read");
    end
    if (rdata != 32'hEEBB_00DD || bresp != OKAY) begin
      fail($sformatf("joint read gave %h, expected the old value", rdata));
    end
    @(negedge axi_clk);
    bready = 1'b0;
    rready = 1'b0;
    expect_read(SCRATCH, 32'hCAFE_F00D, OKAY);

    // PAUSE reaches the stream side; CLEAR reads as zero; no strobe, no change
    axi_write(CONTROL, 32'h1, 4'h1, 0, OKAY);
    wait_clk(2);
    if (!u_dut.u_stream.pause) begin
      fail("PAUSE did not reach the stream side");
    end
    expect_read(CONTROL, 32'h1, OKAY);
    axi_write(CONTROL, 32'h0, 4'h0, 0, OKAY);
    expect_read(CONTROL, 32'h1, OKAY);
    axi_write(CONTROL, 32'h0, 4'h1, 0, OKAY);
    wait_clk(2);
    if (u_dut.u_stream.pause) begin
      fail("PAUSE did not clear");
    end

    // Counters: broadcasts spanning 13 cycles, tests, replays and a rewind
    broadcast_at(0);
    broadcast_at(2);
    broadcast_at(6);
    wait_clk(1);
    u_dut.u_stream.stat_rewind = 1'b1;
    wait_clk(1);
    u_dut.u_stream.stat_rewind = 1'b0;
    tests_sent = 0;
    replays_sent = 0;
    for (int n = 0; n < 20; n++) begin
      for (int tile = 0; tile < TILES; tile++) begin
        logic [TESTER_BITS:0] tests;
        logic replay;
        tests = (TESTER_BITS + 1)'($urandom_range(TESTERS_PER_TILE));
        replay = 1'($urandom_range(1));
        tests_sent += int'(tests);
        replays_sent += int'(replay);
        set_tile(tile, 1'b0, 1'b0, '0, tests, replay);
      end
      wait_clk(1);
    end
    for (int tile = 0; tile < TILES; tile++) begin
      set_tile(tile, 1'b0, 1'b0, '0, '0, 1'b0);
    end
    wait_clk(4);
    expect_read(CYCLES, 32'd13, OKAY);
    expect_read(BROADCASTS, 32'd3, OKAY);
    expect_read(REWINDS, 32'd1, OKAY);
    expect_read(TESTS, 32'(tests_sent), OKAY);
    expect_read(REPLAYS, 32'(replays_sent), OKAY);
    broadcast_at(4);
    wait_clk(4);
    expect_read(CYCLES, 32'(broadcast_last - broadcast_first + 1), OKAY);

    // One group end to end: lanes 5 and 6 of group 2, one hit from tile 3
    wait_clk(1);
    u_dut.u_stream.lane_live[2 * 16 +: 16] = 16'h0060;
    u_dut.u_stream.ray_write_valid = 1'b1;
    u_dut.u_stream.ray_write_id = 8'h25;
    wait_clk(1);
    u_dut.u_stream.ray_write_id = 8'h26;
    wait_clk(1);
    u_dut.u_stream.ray_write_valid = 1'b0;
    tile_send(3, 1'b0, {8'h25, 16'h0042, 32'h3F00_0000});
    for (int tile = 0; tile < TILES; tile++) begin
      tile_send(tile, 1'b1, {4'd2, 52'b0});
    end
    wait_clk(30);
    if (results_seen != 2 || hits_seen != 1 || frees_seen != 1 || last_free != 4'd2) begin
      fail($sformatf("group 2: %0d results, %0d hits, %0d frees", results_seen, hits_seen, frees_seen));
    end
    expect_read(RESULTS, 32'd2, OKAY);
    expect_read(HITS, 32'd1, OKAY);

    // CLEAR empties every counter and leaves PAUSE alone
    axi_write(CONTROL, 32'h1, 4'h1, 0, OKAY);
    axi_write(CONTROL, 32'h3, 4'h1, 0, OKAY);
    wait_clk(4);
    expect_read(CONTROL, 32'h1, OKAY);
    expect_read(CYCLES, 32'h0, OKAY);
    expect_read(BROADCASTS, 32'h0, OKAY);
    expect_read(TESTS, 32'h0, OKAY);
    expect_read(REPLAYS, 32'h0, OKAY);
    expect_read(REWINDS, 32'h0, OKAY);
    expect_read(RESULTS, 32'h0, OKAY);
    expect_read(HITS, 32'h0, OKAY);
    broadcast_at(0);
    broadcast_at(0);
    wait_clk(4);
    expect_read(BROADCASTS, 32'd2, OKAY);
    expect_read(CYCLES, 32'd3, OKAY);

    // Core reset alone: counters read zero from its first cycle on, even before
    // they are cleared, and AXI and CONTROL are untouched. rst_n falls at the
    // second clk falling edge after the address is offered, so the counter
    // word is taken in the first cycle of the reset, while the counters still
    // hold their counts. One edge earlier the word is taken before the reset.
    @(negedge axi_clk);
    arvalid = 1'b1;
    araddr = BROADCASTS;
    #1;
    if (!arready) begin
      fail("slave busy before the core reset read");
    end
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    @(negedge axi_clk);
    arvalid = 1'b0;
    read_response(data, response);
    if (data != 32'h0) begin
      fail($sformatf("BROADCASTS read %h in the first cycle of a core reset", data));
    end
    expect_read(BROADCASTS, 32'h0, OKAY);
    expect_read(STATUS, 32'h0000_0007, OKAY);
    expect_read(SCRATCH, 32'hCAFE_F00D, OKAY);
    expect_read(CONTROL, 32'h1, OKAY);
    axi_write(SCRATCH, 32'h5A5A_A5A5, 4'hF, 0, OKAY);
    wait_clk(1);
    rst_n = 1'b1;
    wait_clk(6);
    expect_read(BROADCASTS, 32'h0, OKAY);
    expect_read(SCRATCH, 32'h5A5A_A5A5, OKAY);
    if (!u_dut.u_stream.pause) begin
      fail("PAUSE lost in a core reset");
    end

    // AXI reset alone: CONTROL and SCRATCH clear, the core keeps counting
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    broadcast_at(0);
    broadcast_at(1);
    repeat (3) @(negedge axi_clk);
    if (u_dut.u_stream.pause) begin
      fail("PAUSE kept through an AXI reset");
    end
    axi_rst_n = 1'b1;
    arvalid = 1'b1;
    araddr = BROADCASTS;
    @(negedge axi_clk);
    #1;
    if (!arready) begin
      fail("read offered in the first cycle after the AXI reset not taken in the second");
    end
    @(negedge axi_clk);
    arvalid = 1'b0;
    read_response(data, response);
    if (data != 32'd2) begin
      fail($sformatf("BROADCASTS after an AXI reset read %h", data));
    end
    expect_read(CONTROL, 32'h0, OKAY);
    expect_read(SCRATCH, 32'h0, OKAY);

    // A core reset with a result waiting on the hit port
    hit_ready = 1'b0;
    wait_clk(1);
    u_dut.u_stream.ray_write_valid = 1'b1;
    u_dut.u_stream.ray_write_id = 8'h25;
    wait_clk(1);
    u_dut.u_stream.ray_write_valid = 1'b0;
    for (int tile = 0; tile < TILES; tile++) begin
      tile_send(tile, 1'b1, {4'd2, 52'b0});
    end
    wait_clk(10);
    if (!hit_valid) begin
      fail("no result waiting before the reset");
    end
    rst_n = 1'b0;
    wait_clk(1);
    if (hit_valid) begin
      fail("hit_valid still high in the first cycle of a core reset");
    end
    wait_clk(2);
    rst_n = 1'b1;
    wait_clk(6);
    if (hit_valid) begin
      fail("result survived a core reset");
    end
    hit_ready = 1'b1;

    // Scan wiring
    for (int n = 0; n < 8; n++) begin
      scan_in = (5 + 4 * TILES)'({$urandom, $urandom});
      #1;
      if (scan_out[4:0] != '0) begin
        fail("top scan outputs not tied low");
      end
      if (scan_out[5+4*TILES-1:5] != ~scan_in[5+4*TILES-1:5]) begin
        fail("tile scan chains miswired");
      end
      wait_clk(1);
    end

    if (errors != 0) begin
      $fatal(1, "tb_top FAILED with %0d errors", errors);
    end
    $display("tb_top PASSED");
    $finish;
  end

  initial begin
    #(680 * 100_000);
    $fatal(1, "tb_top timed out");
  end

endmodule
