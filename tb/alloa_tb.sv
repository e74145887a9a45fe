`timescale 1ns/1ps
// Top-level bench of alloa_rtt, driven by a case file of tests/gen_cases.py
module alloa_tb;

  localparam int RECORDS = 32768;
  localparam int INSTANCES = 1024;
  localparam int PHASES = 32;
  localparam int LANES = 16;
  localparam int GROUPS = 16;
  localparam int VARS = 16;
  localparam longint STALL_LIMIT = 5000;
  localparam int MAX_ERRORS = 20;

  // Record kinds; the layout is that of tests/gen_cases.py
  localparam logic [7:0] KIND_RAY = 8'h01;
  localparam logic [7:0] KIND_LEAF = 8'h02;
  localparam logic [7:0] KIND_CTRL = 8'h03;
  localparam logic [7:0] KIND_EXPECT = 8'h04;
  localparam logic [7:0] KIND_HEADER = 8'h10;
  localparam logic [7:0] KIND_TRAILER = 8'h11;
  localparam logic [15:0] MAGIC = 16'hA77A;

  // Control operations
  localparam int OP_WAIT = 1;
  localparam int OP_WAIT_RAYS = 2;
  localparam int OP_WAIT_LEAVES = 3;
  localparam int OP_WAIT_DONE = 4;
  localparam int OP_HIT_READY = 5;
  localparam int OP_CORE_RESET = 6;
  localparam int OP_AXI_RESET = 7;
  localparam int OP_AXI_WRITE = 8;
  localparam int OP_AXI_READ = 9;
  localparam int OP_AXI_WRITE_READ = 11;
  localparam int OP_MARK = 12;
  localparam int OP_RATE = 13;
  localparam int OP_END = 14;
  localparam int OP_SEED = 15;
  localparam int OP_WATCHDOG = 16;
  localparam int OP_RELEASE = 17;

  // Read checks
  localparam int READ_EQUAL = 0;
  localparam int READ_SAVE = 1;
  localparam int READ_EQUAL_VAR = 2;
  localparam int READ_ABOVE_VAR = 3;
  localparam int READ_AT_LEAST = 4;
  localparam int READ_AT_LEAST_VAR = 5;
  localparam int READ_AT_MOST_ELAPSED = 6;
  localparam int READ_EQUAL_IF_VAR_ZERO = 7;
  localparam int READ_OLD_OR_NEW = 8;
  localparam int READ_AT_MOST = 9;

  // Ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic leaf_valid = 1'b0;
  logic leaf_ready;
  logic [159:0] leaf_data = '0;
  logic leaf_last = 1'b0;
  logic leaf_end = 1'b0;
  logic leaf_null = 1'b0;
  logic [3:0] leaf_group = '0;
  logic ray_valid = 1'b0;
  logic ray_ready;
  logic [143:0] ray_data = '0;
  logic hit_valid;
  logic hit_ready = 1'b0;
  logic [63:0] hit_data;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic [36:0] scan_in = '0;
  logic [36:0] scan_out;

  alloa_rtt dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .leaf_valid    (leaf_valid),
    .leaf_ready    (leaf_ready),
    .leaf_data     (leaf_data),
    .leaf_last     (leaf_last),
    .leaf_end      (leaf_end),
    .leaf_null     (leaf_null),
    .leaf_group    (leaf_group),
    .ray_valid     (ray_valid),
    .ray_ready     (ray_ready),
    .ray_data      (ray_data),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .hit_data      (hit_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Failure reporting
  int errors = 0;
  longint cycle = 0;
  string test_name = "";
  bit finished = 1'b0;

  task automatic fail(input string message);
    if (finished)
      return;
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      finished = 1'b1;
      $finish;
    end
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // The design's assertions judge nothing until the first reset has reached
  // every unit, since the flops power up at random and reset is synchronous.
  initial begin
    $assertoff;
    repeat (8) @(posedge clk);
    $asserton;
  end

  // Clocks: axi_clk rises with every other clk rise
  real period_ns = 0.68;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.68;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Case file
  logic [223:0] records [0:RECORDS-1];
  int ray_at [0:RECORDS-1];
  int leaf_at [0:RECORDS-1];
  int ctrl_at [0:RECORDS-1];
  int ray_count = 0;
  int leaf_count = 0;
  int ctrl_count = 0;
  int instance_count = 0;
  bit loaded = 1'b0;

  int inst_group [0:INSTANCES-1];
  int inst_phase [0:INSTANCES-1];
  int inst_rays [0:INSTANCES-1];
  int inst_first_ray [0:INSTANCES-1];
  bit inst_early [0:INSTANCES-1];
  logic [15:0] inst_live [0:INSTANCES-1];
  logic [15:0] inst_expected [0:INSTANCES-1];
  logic [63:0] inst_expect [0:INSTANCES-1][0:LANES-1];

  int phase_ray_first [0:PHASES];
  int phase_leaf_first [0:PHASES];
  int phase_inst_first [0:PHASES];

  function automatic logic [7:0] kind_of(input logic [223:0] record);
    return record[223:216];
  endfunction

  function automatic int field_key(input logic [223:0] record);
    return int'(record[215:200]);
  endfunction

  function automatic int field_gap(input logic [223:0] record);
    return int'(record[199:184]);
  endfunction

  function automatic int field_phase(input logic [223:0] record);
    return int'(record[183:176]);
  endfunction

  function automatic logic [31:0] ctrl_arg(input logic [223:0] record, input int index);
    return record[32*index +: 32];
  endfunction

  task automatic load_case();
    string path;
    int trailer;
    logic [159:0] header;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
      return;
    end
    path = {"tests/cases/", test_name, ".hex"};
    for (int i = 0; i < RECORDS; i++)
      records[i] = '0;
    $readmemh(path, records);
    if (kind_of(records[0]) != KIND_HEADER || records[0][215:200] != MAGIC) begin
      fail($sformatf("%s is missing or has no header", path));
      finish_run();
      return;
    end

    // Sort the records by kind
    trailer = -1;
    for (int i = 1; i < RECORDS && trailer < 0; i++) begin
      case (kind_of(records[i]))
        KIND_RAY: begin
          ray_at[ray_count] = i;
          ray_count++;
        end
        KIND_LEAF: begin
          leaf_at[leaf_count] = i;
          leaf_count++;
        end
        KIND_CTRL: begin
          ctrl_at[ctrl_count] = i;
          ctrl_count++;
        end
        KIND_EXPECT: ;
        KIND_TRAILER: trailer = i;
        default: begin
          fail($sformatf("%s: record %0d has unknown kind %h", path, i, kind_of(records[i])));
          finish_run();
          return;
        end
      endcase
    end
    header = records[0][159:0];
    if (trailer < 0 || records[trailer][215:200] != MAGIC || int'(records[trailer][31:0]) != trailer + 1
        || int'(header[31:0]) != ray_count || int'(header[63:32]) != leaf_count
        || int'(header[95:64]) != ctrl_count) begin
      fail($sformatf("%s is truncated or inconsistent", path));
      finish_run();
      return;
    end
    instance_count = int'(header[159:128]);
    if (instance_count > INSTANCES) begin
      fail("too many group instances for the bench");
      finish_run();
      return;
    end

    // Group instances from their rays
    for (int n = 0; n < instance_count; n++) begin
      inst_rays[n] = 0;
      inst_live[n] = '0;
      inst_expected[n] = '0;
      inst_phase[n] = -1;
      inst_group[n] = -1;
      inst_early[n] = 1'b0;
    end
    for (int k = 0; k < ray_count; k++) begin
      logic [223:0] record;
      int n;
      int lane;
      record = records[ray_at[k]];
      n = field_key(record);
      lane = int'(record[3:0]);
      if (n >= instance_count) begin
        fail($sformatf("case file: ray %0d names instance %0d of %0d", k, n, instance_count));
        finish_run();
        return;
      end
      if (inst_rays[n] == 0) begin
        inst_first_ray[n] = k;
        inst_early[n] = record[161:160] != 0;
        inst_group[n] = int'(record[7:4]);
        inst_phase[n] = field_phase(record);
      end
      if (inst_live[n][lane] || inst_group[n] != int'(record[7:4]))
        fail($sformatf("case file: instance %0d has a bad ray %0d", n, k));
      inst_live[n][lane] = 1'b1;
      inst_rays[n]++;
    end
    for (int i = 1; i < trailer; i++) begin
      if (kind_of(records[i]) == KIND_EXPECT) begin
        int n;
        int lane;
        n = field_key(records[i]);
        lane = int'(records[i][51:48]);
        if (n >= instance_count || int'(records[i][55:52]) != inst_group[n] || !inst_live[n][lane])
          fail($sformatf("case file: expectation %0d matches no live ray", i));
        inst_expect[n][lane] = records[i][63:0];
        inst_expected[n][lane] = 1'b1;
      end
    end
    for (int n = 0; n < instance_count; n++)
      if (inst_expected[n] != inst_live[n] || inst_rays[n] == 0)
        fail($sformatf("case file: instance %0d lacks rays or expectations", n));

    // Phases split by core resets
    for (int p = 0; p <= PHASES; p++) begin
      phase_ray_first[p] = ray_count;
      phase_leaf_first[p] = leaf_count;
      phase_inst_first[p] = instance_count;
    end
    for (int n = 0; n < instance_count; n++)
      if (inst_phase[n] < 0 || inst_phase[n] >= PHASES) begin
        fail("case file: too many core resets for the bench");
        finish_run();
        return;
      end
    for (int k = ray_count - 1; k >= 0; k--)
      phase_ray_first[field_phase(records[ray_at[k]])] = k;
    for (int k = leaf_count - 1; k >= 0; k--)
      phase_leaf_first[field_phase(records[leaf_at[k]])] = k;
    for (int n = instance_count - 1; n >= 0; n--)
      phase_inst_first[inst_phase[n]] = n;
    for (int p = PHASES - 1; p >= 0; p--) begin
      if (phase_ray_first[p] > phase_ray_first[p + 1])
        phase_ray_first[p] = phase_ray_first[p + 1];
      if (phase_leaf_first[p] > phase_leaf_first[p + 1])
        phase_leaf_first[p] = phase_leaf_first[p + 1];
      if (phase_inst_first[p] > phase_inst_first[p + 1])
        phase_inst_first[p] = phase_inst_first[p + 1];
    end
    $display("case %s: %0d rays, %0d leaf transfers, %0d groups, %0d control operations",
             test_name, ray_count, leaf_count, instance_count, ctrl_count);
    if (errors != 0) begin
      finish_run();
      return;
    end
    loaded = 1'b1;
  endtask

  initial
    load_case();

  // Random numbers for hit_ready and idle port data. Idle data carries noise so that the design
  // is seen to ignore data without valid.
  logic [31:0] noise = 32'h1234_5678;
  logic [31:0] seed_value = 32'h1234_5678;
  int seed_id = 0;
  int seed_taken = 0;

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    return y ^ (y << 5);
  endfunction

  // Core reset of one cycle or longer. E is the first edge that samples rst_n low and L the last.
  // The drivers keep offering across the reset. A transfer at E is cleared with everything taken
  // before it, the new phase's first ray is offered from E on, and a leaf or ray still offered from
  // before the reset is withdrawn at L+4, because its group went with the reset.
  int core_reset_id = 0;
  int core_reset_length = 0;
  int core_reset_taken = 0;
  int core_hold = 16;
  int phase = 0;
  int reset_edges = 0;
  int release_edges = 0;
  logic core_closed;
  logic core_quiet;

  always_comb begin
    core_closed = !rst_n || release_edges < 4;
    core_quiet = (core_reset_id != core_reset_taken) || core_closed;
  end

  always @(posedge clk) begin
    if (core_reset_id != core_reset_taken) begin
      core_reset_taken <= core_reset_id;
      core_hold <= (core_reset_length < 1) ? 1 : core_reset_length;
      rst_n <= 1'b0;
      phase <= phase + 1;
    end else if (core_hold > 1) begin
      core_hold <= core_hold - 1;
    end else if (core_hold == 1) begin
      core_hold <= 0;
      rst_n <= 1'b1;
    end
  end

  // Edges in the reset, and edges since it ended (up to 8)
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
      release_edges <= 0;
    end else begin
      reset_edges <= 0;
      if (release_edges < 8)
        release_edges <= release_edges + 1;
    end
  end

  // hit_ready
  int ready_mode = 1;
  int ready_chance = 256;

  always @(posedge clk) begin
    logic [31:0] next;
    next = (seed_id != seed_taken) ? seed_value : xorshift(noise);
    seed_taken <= seed_id;
    noise <= next;
    case (ready_mode)
      0: hit_ready <= 1'b0;
      1: hit_ready <= 1'b1;
      default: hit_ready <= int'(next[15:8]) < ready_chance;
    endcase
  end

  // Scoreboard state shared by the drivers and the result monitor. An instance whose rays were
  // offered early waits in group_next until the group's previous instance has all its results.
  int group_inst [0:GROUPS-1];
  int group_next [0:GROUPS-1];
  int inst_rays_sent [0:INSTANCES-1];
  logic [15:0] inst_got [0:INSTANCES-1];
  int results_started = 0;
  int results_delivered = 0;
  longint last_progress = 0;

  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      group_inst[g] = -1;
      group_next[g] = -1;
    end
    for (int n = 0; n < INSTANCES; n++) begin
      inst_rays_sent[n] = 0;
      inst_got[n] = '0;
    end
  end

  function automatic bit inst_complete(input int n);
    return n < 0 || inst_got[n] == inst_live[n];
  endfunction

  // Traffic released so far by the sequencer
  int ray_limit = 0;
  int leaf_limit = 0;

  // Ray driver
  int ray_pos = 0;
  int ray_gap = -1;

  always @(posedge clk) begin
    logic [223:0] record;
    int pos;
    int gap;
    bit offer;
    bit sent;
    bit fresh;
    int n;
    int g;
    int current;
    int waiting;
    int started;

    // From edge E until the readies may rise, the phase starts afresh at every edge
    fresh = core_closed;
    sent = ray_valid && ray_ready && !fresh;
    if (!loaded) begin
      ray_valid <= 1'b0;
    end else begin
      if (fresh) begin
        for (int i = 0; i < GROUPS; i++) begin
          group_inst[i] <= -1;
          group_next[i] <= -1;
        end
        pos = phase_ray_first[phase];
        gap = -1;
        offer = 1'b0;
        started = 0;
      end else begin
        for (int i = 0; i < GROUPS; i++)
          if (group_next[i] >= 0 && inst_complete(group_inst[i])) begin
            group_inst[i] <= group_next[i];
            group_next[i] <= -1;
          end
        pos = ray_pos;
        gap = ray_gap;
        offer = ray_valid;
        started = results_started;
      end

      if (sent) begin
        record = records[ray_at[pos]];
        n = field_key(record);
        inst_rays_sent[n] <= inst_rays_sent[n] + 1;
        if (pos == inst_first_ray[n] && inst_early[n]) begin
          group_next[inst_group[n]] <= n;
          started += inst_rays[n];
        end
        pos++;
        offer = 1'b0;
        gap = -1;
      end
      if (!offer && pos < ray_limit) begin
        record = records[ray_at[pos]];
        n = field_key(record);
        g = inst_group[n];
        current = fresh ? -1 : group_inst[g];
        waiting = fresh ? -1 : group_next[g];
        if (gap < 0)
          gap = field_gap(record);
        if (field_phase(record) == phase) begin
          if (gap > 0) begin
            gap--;
          end else if (pos != inst_first_ray[n]) begin
            offer = 1'b1;
          end else if (waiting < 0) begin
            if (record[160]) begin
              offer = 1'b1;
            end else if (record[161]) begin
              offer = current < 0 || inst_got[current] != 0;
            end else if (inst_complete(current)) begin
              offer = 1'b1;
              group_inst[g] <= n;
              started += inst_rays[n];
            end
          end
        end
        if (offer)
          ray_data <= record[143:0];
      end

      // A ray offered from before the reset stays until L+4
      if (offer) begin
        ray_valid <= 1'b1;
      end else if (!(fresh && ray_valid && !(rst_n && release_edges == 3))) begin
        ray_valid <= 1'b0;
        ray_data <= {noise, noise, noise, noise, noise[15:0]};
      end
      ray_pos <= pos;
      ray_gap <= gap;
      results_started <= started;
    end
  end

  // Leaf driver
  int leaf_pos = 0;
  int leaf_gap = -1;

  always @(posedge clk) begin
    logic [223:0] record;
    int pos;
    int gap;
    bit offer;
    bit fresh;
    int n;

    fresh = core_closed;
    if (!loaded) begin
      leaf_valid <= 1'b0;
    end else begin
      if (fresh) begin
        pos = phase_leaf_first[phase];
        gap = -1;
        offer = 1'b0;
      end else begin
        pos = leaf_pos;
        gap = leaf_gap;
        offer = leaf_valid;
      end
      if (leaf_valid && leaf_ready && !fresh) begin
        pos++;
        offer = 1'b0;
        gap = -1;
      end
      if (!offer && pos < leaf_limit) begin
        record = records[leaf_at[pos]];
        n = field_key(record);
        if (gap < 0)
          gap = field_gap(record);
        if (field_phase(record) == phase) begin
          if (gap > 0) begin
            gap--;
          end else if (inst_rays_sent[n] == inst_rays[n]) begin
            offer = 1'b1;
            leaf_data <= record[159:0];
            leaf_last <= record[160];
            leaf_end <= record[161];
            leaf_null <= record[162];
            leaf_group <= record[171:168];
          end
        end
      end

      // A leaf cut by the reset stays offered until L+4
      if (offer) begin
        leaf_valid <= 1'b1;
      end else if (!(fresh && leaf_valid && !(rst_n && release_edges == 3))) begin
        leaf_valid <= 1'b0;
        leaf_data <= {noise, noise, noise, noise, noise};
        {leaf_last, leaf_end, leaf_null} <= noise[2:0];
        leaf_group <= noise[7:4];
      end
      leaf_pos <= pos;
      leaf_gap <= gap;
    end
  end

  // Results against the expectations of the open group instance
  int retire_next = 0;
  logic hit_pending = 1'b0;
  logic [63:0] hit_held = '0;

  always @(posedge clk) begin
    int g;
    int lane;
    int n;

    if (!rst_n) begin
      results_delivered <= 0;
      retire_next <= phase_inst_first[phase];
      hit_pending <= 1'b0;
    end else if (rst_n && loaded) begin
      if (hit_pending && (!hit_valid || hit_data != hit_held))
        fail($sformatf("hit port: result %h withdrawn or changed to %h before hit_ready", hit_held, hit_data));
      hit_pending <= hit_valid && !hit_ready;
      hit_held <= hit_data;
      if (hit_valid && hit_ready) begin
        g = int'(hit_data[55:52]);
        lane = int'(hit_data[51:48]);
        n = group_inst[g];
        if (inst_complete(n) && group_next[g] >= 0)
          n = group_next[g];
        if (n < 0 || inst_phase[n] != phase) begin
          fail($sformatf("hit port: result %h for group %0d, which has no rays outstanding", hit_data, g));
        end else if (!inst_live[n][lane]) begin
          fail($sformatf("hit port: result %h for empty lane %0d of group %0d (instance %0d)",
                         hit_data, lane, g, n));
        end else if (inst_got[n][lane]) begin
          fail($sformatf("hit port: second result %h for ray %02h (instance %0d)", hit_data, hit_data[55:48], n));
        end else begin
          if (hit_data != inst_expect[n][lane])
            fail($sformatf("hit port: ray %02h (instance %0d): got hit %0d tri %04h dist %08h [%h], expected hit %0d tri %04h dist %08h [%h]",
                           hit_data[55:48], n, hit_data[56], hit_data[47:32], hit_data[31:0], hit_data,
                           inst_expect[n][lane][56], inst_expect[n][lane][47:32], inst_expect[n][lane][31:0],
                           inst_expect[n][lane]));
          if (n != retire_next)
            fail($sformatf("hit port: result for instance %0d (group %0d) before instance %0d has all its results",
                           n, g, retire_next));
          inst_got[n][lane] <= 1'b1;
          results_delivered <= results_delivered + 1;
          if ((inst_got[n] | (16'd1 << lane)) == inst_live[n] && n == retire_next)
            retire_next <= n + 1;
        end
      end
    end else begin
      hit_pending <= 1'b0;
    end
  end

  // Transfer trace on request
  bit trace = 1'b0;

  initial
    trace = $test$plusargs("trace");

  always @(posedge clk)
    if (trace && rst_n) begin
      if (ray_valid && ray_ready)
        $display("cycle %0d: ray %02h%s", cycle, ray_data[7:0], ray_data[138] ? " last" : "");
      if (leaf_valid && leaf_ready)
        $display("cycle %0d: leaf group %0d tri %04h%s%s%s", cycle, leaf_group, leaf_data[159:144],
                 leaf_last ? " last" : "", leaf_end ? " end" : "", leaf_null ? " null" : "");
      if (hit_valid && hit_ready)
        $display("cycle %0d: result %h", cycle, hit_data);
    end

  // Traversal-unit rules on our own stimulus, and core outputs around a reset. Only edge E may
  // still show the outputs from before a reset, at power-up too, so they are judged at every
  // edge from E+1 through L+4.
  localparam int RULE_FREE = 0;
  localparam int RULE_RAYS = 1;
  localparam int RULE_RAYS_DONE = 2;
  localparam int RULE_LEAVES = 3;
  localparam int RULE_ENDED = 4;

  int rule_state [0:GROUPS-1];
  logic [15:0] rule_lanes [0:GROUPS-1];
  logic [15:0] rule_results [0:GROUPS-1];
  int rule_open_group = -1;
  int cut_asked = 0;
  int cut_seen = 0;

  function automatic string taken_at_reset();
    if (leaf_valid && leaf_ready && ray_valid && ray_ready)
      return ", leaf and ray taken";
    if (leaf_valid && leaf_ready)
      return ", leaf taken";
    if (ray_valid && ray_ready)
      return ", ray taken";
    return "";
  endfunction

  // Rays taken for a group that is still open, and the leaves that follow them, belong to the
  // group's next instance and get their own state until the group is free. The hub holds such
  // rays at the head of its two-entry port buffer, so they and every ray taken behind them are
  // known to wait there. This state is written with blocking assignments because a ray or leaf
  // and the group's last result can meet on one edge.
  int early_state [0:GROUPS-1];
  logic [15:0] early_lanes [0:GROUPS-1];
  int port_held = 0;
  int port_held_group = -1;

  initial
    for (int g = 0; g < GROUPS; g++) begin
      rule_state[g] = RULE_FREE;
      rule_lanes[g] = '0;
      rule_results[g] = '0;
      early_state[g] = RULE_FREE;
      early_lanes[g] = '0;
    end

  always @(posedge clk) begin
    int g;
    int lane;
    int n;
    bit next_instance;

    if (!rst_n) begin
      if (reset_edges == 0 && (leaf_valid && leaf_ready || ray_valid && ray_ready)) begin
        // Cleared by the reset, and dropped by the drivers
        cut_seen++;
        $display("cycle %0d: core reset: transfer at its first edge%s", cycle, taken_at_reset());
      end
      if (reset_edges >= 1 && (leaf_ready || ray_ready || hit_valid))
        fail($sformatf("core reset: leaf_ready %b ray_ready %b hit_valid %b at reset edge %0d%s",
                       leaf_ready, ray_ready, hit_valid, reset_edges + 1, taken_at_reset()));
      for (int i = 0; i < GROUPS; i++) begin
        rule_state[i] <= RULE_FREE;
        rule_lanes[i] <= '0;
        rule_results[i] <= '0;
        early_state[i] = RULE_FREE;
        early_lanes[i] = '0;
      end
      rule_open_group <= -1;
      port_held = 0;
      port_held_group = -1;
    end else if (release_edges < 4) begin
      if (leaf_ready || ray_ready || hit_valid)
        fail($sformatf("core reset: leaf_ready %b ray_ready %b hit_valid %b in cycle %0d after reset%s",
                       leaf_ready, ray_ready, hit_valid, release_edges + 1, taken_at_reset()));
    end else begin
      // Full port buffer
      if (port_held >= 2 && ray_ready && !ray_valid)
        fail($sformatf("ray port: ray_ready high while two rays wait for group %0d to be free", port_held_group));

      if (ray_valid && ray_ready) begin
        g = int'(ray_data[7:4]);
        lane = int'(ray_data[3:0]);
        n = field_key(records[ray_at[ray_pos]]);
        next_instance = early_state[g] != RULE_FREE
                        || (rule_state[g] != RULE_FREE && rule_state[g] != RULE_RAYS);
        assert (port_held < 2)
          else fail($sformatf("ray port: ray %02h accepted while two rays wait for group %0d to be free",
                              ray_data[7:0], port_held_group));
        assert (ray_data[143:139] == 0)
          else fail($sformatf("stimulus: ray %02h sent with bits 143:139 set", ray_data[7:0]));
        if (port_held > 0) begin
          port_held++;
        end else if (next_instance) begin
          port_held = 1;
          port_held_group = g;
        end

        if (next_instance) begin
          assert (inst_early[n] && (early_state[g] == RULE_FREE || early_state[g] == RULE_RAYS))
            else fail($sformatf("rule 3: ray %02h accepted while group %0d is still open", ray_data[7:0], g));
          assert (!early_lanes[g][lane])
            else fail($sformatf("stimulus: ray %02h sent twice", ray_data[7:0]));
          early_lanes[g][lane] = 1'b1;
          early_state[g] = ray_data[138] ? RULE_RAYS_DONE : RULE_RAYS;
        end else begin
          assert (!rule_lanes[g][lane])
            else fail($sformatf("stimulus: ray %02h sent twice", ray_data[7:0]));
          rule_lanes[g][lane] <= 1'b1;
          rule_results[g] <= '0;
          rule_state[g] <= ray_data[138] ? RULE_RAYS_DONE : RULE_RAYS;
        end
      end

      if (leaf_valid && leaf_ready) begin
        g = int'(leaf_group);
        next_instance = rule_state[g] == RULE_ENDED && early_state[g] != RULE_FREE;
        assert (next_instance ? early_state[g] == RULE_RAYS_DONE || early_state[g] == RULE_LEAVES
                              : rule_state[g] == RULE_RAYS_DONE || rule_state[g] == RULE_LEAVES)
          else fail($sformatf("rule 1: leaf for group %0d before all of its rays", g));
        assert (rule_open_group < 0 || rule_open_group == g)
          else fail($sformatf("rule 2: leaf for group %0d inside the leaves of group %0d", g, rule_open_group));
        assert (!leaf_null || (leaf_last && leaf_end))
          else fail("stimulus: null transfer without leaf_last and leaf_end");
        if (next_instance)
          early_state[g] = (leaf_last && leaf_end) ? RULE_ENDED : RULE_LEAVES;
        else
          rule_state[g] <= (leaf_last && leaf_end) ? RULE_ENDED : RULE_LEAVES;
        rule_open_group <= (leaf_last && leaf_end) ? -1 : g;
      end

      if (hit_valid && hit_ready) begin
        g = int'(hit_data[55:52]);
        lane = int'(hit_data[51:48]);
        if (rule_state[g] != RULE_ENDED)
          fail($sformatf("hit port: result for ray %02h before its group's last leaf", hit_data[55:48]));
        if ((rule_results[g] | (16'd1 << lane)) == rule_lanes[g]) begin
          // Group free, the next instance takes over
          rule_state[g] <= early_state[g];
          rule_lanes[g] <= early_lanes[g];
          rule_results[g] <= '0;
          early_state[g] = RULE_FREE;
          early_lanes[g] = '0;
          if (port_held_group == g) begin
            port_held = 0;
            port_held_group = -1;
          end
        end else begin
          rule_results[g] <= rule_results[g] | (16'd1 << lane);
        end
      end
    end
  end

  // AXI4-Lite master
  int axi_reset_id = 0;
  int axi_reset_length = 0;
  int axi_reset_taken = 0;
  int axi_hold = 8;
  int axi_reset_edges = 0;
  longint axi_cycle = 0;

  int wr_cmd = 0;
  int wr_taken = 0;
  int wr_done = 0;
  logic [11:0] wr_addr;
  logic [31:0] wr_data;
  logic [3:0] wr_strb;
  logic [1:0] wr_resp;
  int wr_aw_delay;
  int wr_w_delay;
  int wr_b_delay;

  int rd_cmd = 0;
  int rd_taken = 0;
  int rd_done = 0;
  logic [11:0] rd_addr;
  logic [31:0] rd_expect;
  logic [31:0] rd_other;
  logic [31:0] rd_mask;
  int rd_mode;
  logic [1:0] rd_resp;
  int rd_var;
  int rd_ar_delay;
  int rd_r_delay;

  logic [31:0] vars [0:VARS-1];
  longint marks [0:VARS-1];

  bit wr_active = 1'b0;
  bit aw_done;
  bit w_done;
  int aw_left;
  int w_left;
  int b_left;
  longint aw_at;
  longint w_at;
  bit rd_active = 1'b0;
  bit ar_done;
  int ar_left;
  int r_left;
  longint ar_at;
  bit b_pending = 1'b0;
  bit r_pending = 1'b0;
  logic [1:0] b_held;
  logic [33:0] r_held;
  bit same_cycle_seen = 1'b0;
  bit same_cycle_asked = 1'b0;

  initial
    for (int v = 0; v < VARS; v++) begin
      vars[v] = '0;
      marks[v] = 0;
    end

  task automatic check_read(input logic [31:0] data, input logic [1:0] resp);
    string what;
    bit good;
    what = $sformatf("AXI read of %03h", rd_addr);
    if (resp != rd_resp)
      fail($sformatf("%s: response %0d, expected %0d", what, resp, rd_resp));
    case (rd_mode)
      READ_EQUAL: good = (data & rd_mask) == (rd_expect & rd_mask);
      READ_SAVE: begin
        vars[rd_var] = data;
        good = 1'b1;
        $display("cycle %0d: register %03h reads %0d", cycle, rd_addr, data);
      end
      READ_EQUAL_VAR: good = data == vars[rd_var];
      READ_ABOVE_VAR: good = data > vars[rd_var];
      READ_AT_LEAST: good = data >= rd_expect;
      READ_AT_LEAST_VAR: good = data >= vars[rd_var];
      READ_AT_MOST_ELAPSED: good = longint'(data) <= cycle - marks[rd_var];
      READ_EQUAL_IF_VAR_ZERO: good = (vars[rd_var] != 0) || data == rd_expect;
      READ_AT_MOST: good = data <= rd_expect;
      READ_OLD_OR_NEW: begin
        if (aw_done && w_done && ar_at == aw_at && ar_at == w_at) begin
          same_cycle_seen = 1'b1;
          good = data == rd_expect;
        end else begin
          $display("note: cycle %0d: write and read of %03h were not accepted in one cycle", cycle, rd_addr);
          good = data == rd_expect || data == rd_other;
        end
      end
      default: good = 1'b0;
    endcase
    if (!good)
      fail($sformatf("%s: got %h, check %0d against %h (mask %h, variable %0d = %h)",
                     what, data, rd_mode, rd_expect, rd_mask, rd_var, vars[rd_var]));
  endtask

  always @(posedge axi_clk) begin
    axi_cycle <= axi_cycle + 1;
    if (axi_reset_id != axi_reset_taken) begin
      axi_reset_taken <= axi_reset_id;
      axi_hold <= (axi_reset_length < 1) ? 1 : axi_reset_length;
      axi_rst_n <= 1'b0;
    end else if (axi_hold > 1) begin
      axi_hold <= axi_hold - 1;
    end else if (axi_hold == 1) begin
      axi_hold <= 0;
      axi_rst_n <= 1'b1;
    end

    // Outputs in reset and held responses
    if (!axi_rst_n) begin
      axi_reset_edges <= axi_reset_edges + 1;
      if (axi_reset_edges >= 3
          && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        fail("AXI reset: a ready or response valid is high during the reset");
      b_pending = 1'b0;
      r_pending = 1'b0;
    end else begin
      axi_reset_edges <= 0;
      if (b_pending && (!s_axi_bvalid || s_axi_bresp != b_held))
        fail("AXI: write response withdrawn or changed before bready");
      if (r_pending && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != r_held))
        fail("AXI: read response withdrawn or changed before rready");
      b_pending = s_axi_bvalid && !s_axi_bready;
      r_pending = s_axi_rvalid && !s_axi_rready;
      b_held = s_axi_bresp;
      r_held = {s_axi_rresp, s_axi_rdata};
      if (s_axi_bvalid && !(wr_active && aw_done && w_done))
        fail("AXI: write response without an accepted write");
      if (s_axi_rvalid && !(rd_active && ar_done))
        fail("AXI: read response without an accepted read");
    end

    if (!axi_rst_n && axi_hold != 1 || axi_reset_id != axi_reset_taken) begin
      // Transactions cut by the reset are dropped unchecked
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_rready <= 1'b0;
      if (wr_active) begin
        wr_active = 1'b0;
        wr_done <= wr_taken;
      end
      if (rd_active) begin
        rd_active = 1'b0;
        rd_done <= rd_taken;
      end
    end else begin
      // Write
      if (!wr_active && wr_cmd != wr_taken) begin
        wr_active = 1'b1;
        wr_taken <= wr_cmd;
        aw_done = 1'b0;
        w_done = 1'b0;
        aw_left = wr_aw_delay;
        w_left = wr_w_delay;
        b_left = wr_b_delay;
      end
      if (wr_active) begin
        if (s_axi_awvalid && s_axi_awready && axi_rst_n) begin
          s_axi_awvalid <= 1'b0;
          aw_done = 1'b1;
          aw_at = axi_cycle;
        end else if (!aw_done && !s_axi_awvalid) begin
          if (aw_left == 0) begin
            s_axi_awvalid <= 1'b1;
            s_axi_awaddr <= wr_addr;
          end else
            aw_left--;
        end
        if (s_axi_wvalid && s_axi_wready && axi_rst_n) begin
          s_axi_wvalid <= 1'b0;
          w_done = 1'b1;
          w_at = axi_cycle;
        end else if (!w_done && !s_axi_wvalid) begin
          if (w_left == 0) begin
            s_axi_wvalid <= 1'b1;
            s_axi_wdata <= wr_data;
            s_axi_wstrb <= wr_strb;
          end else
            w_left--;
        end
        if (s_axi_bvalid && s_axi_bready && axi_rst_n) begin
          if (s_axi_bresp != wr_resp)
            fail($sformatf("AXI write of %h to %03h (strobes %b): response %0d, expected %0d",
                           wr_data, wr_addr, wr_strb, s_axi_bresp, wr_resp));
          s_axi_bready <= 1'b0;
          wr_active = 1'b0;
          wr_done <= wr_taken;
        end else if (aw_done && w_done) begin
          if (b_left == 0)
            s_axi_bready <= 1'b1;
          else
            b_left--;
        end
      end

      // Read
      if (!rd_active && rd_cmd != rd_taken) begin
        rd_active = 1'b1;
        rd_taken <= rd_cmd;
        ar_done = 1'b0;
        ar_left = rd_ar_delay;
        r_left = rd_r_delay;
      end
      if (rd_active) begin
        if (s_axi_arvalid && s_axi_arready && axi_rst_n) begin
          s_axi_arvalid <= 1'b0;
          ar_done = 1'b1;
          ar_at = axi_cycle;
        end else if (!ar_done && !s_axi_arvalid) begin
          if (ar_left == 0) begin
            s_axi_arvalid <= 1'b1;
            s_axi_araddr <= rd_addr;
          end else
            ar_left--;
        end
        if (s_axi_rvalid && s_axi_rready && axi_rst_n) begin
          check_read(s_axi_rdata, s_axi_rresp);
          s_axi_rready <= 1'b0;
          rd_active = 1'b0;
          rd_done <= rd_taken;
        end else if (ar_done) begin
          if (r_left == 0)
            s_axi_rready <= 1'b1;
          else
            r_left--;
        end
      end
    end
  end

  // Stall watchdog and cycle limit
  longint watchdog_limit = 200000;

  always @(posedge clk) begin
    if (leaf_valid && leaf_ready || ray_valid && ray_ready || hit_valid && hit_ready
        || s_axi_bvalid && s_axi_bready || s_axi_rvalid && s_axi_rready || !rst_n)
      last_progress <= cycle;
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles (rays %0d/%0d, leaves %0d/%0d, results %0d/%0d)",
                     watchdog_limit, ray_pos, ray_count, leaf_pos, leaf_count, results_delivered, results_started));
      finish_run();
    end
    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles (rays %0d/%0d, leaves %0d/%0d, results %0d/%0d)",
                     STALL_LIMIT, ray_pos, ray_count, leaf_pos, leaf_count, results_delivered, results_started));
      finish_run();
    end
  end

  // Sequencer
  task automatic post_write(input logic [31:0] addr, input logic [31:0] data, input logic [31:0] flags,
                            input logic [31:0] delays);
    while (wr_done != wr_cmd)
      @(posedge clk);
    wr_addr = addr[11:0];
    wr_data = data;
    wr_strb = flags[3:0];
    wr_resp = flags[5:4];
    wr_aw_delay = int'(delays[7:0]);
    wr_w_delay = int'(delays[15:8]);
    wr_b_delay = int'(delays[23:16]);
    wr_cmd = wr_cmd + 1;
  endtask

  task automatic post_read(input logic [31:0] addr, input logic [31:0] expect_value, input logic [31:0] other,
                           input logic [31:0] mask, input int mode, input logic [1:0] resp, input int var_index,
                           input logic [31:0] delays);
    while (rd_done != rd_cmd)
      @(posedge clk);
    rd_addr = addr[11:0];
    rd_expect = expect_value;
    rd_other = other;
    rd_mask = mask;
    rd_mode = mode;
    rd_resp = resp;
    rd_var = var_index;
    rd_ar_delay = int'(delays[7:0]);
    rd_r_delay = int'(delays[15:8]);
    rd_cmd = rd_cmd + 1;
  endtask

  function automatic bit phase_done();
    return ray_pos >= ray_limit && leaf_pos >= leaf_limit
           && results_delivered == results_started && !core_quiet;
  endfunction

  initial begin : sequencer
    logic [223:0] record;
    logic [31:0] arg [0:4];
    int op;

    wait (loaded);
    while (!(rst_n && axi_rst_n))
      @(posedge clk);
    for (int k = 0; k < ctrl_count && !finished; k++) begin
      record = records[ctrl_at[k]];
      op = field_key(record);
      for (int i = 0; i < 5; i++)
        arg[i] = ctrl_arg(record, i);
      case (op)
        OP_WAIT:
          repeat (int'(arg[0]))
            @(posedge clk);
        OP_WAIT_RAYS:
          while (ray_pos < int'(arg[0]))
            @(posedge clk);
        OP_WAIT_LEAVES: begin
          longint deadline;
          deadline = (arg[1] == 0) ? 64'h7FFF_FFFF_FFFF : cycle + longint'(arg[1]);
          while (leaf_pos < int'(arg[0]) && cycle < deadline)
            @(posedge clk);
        end
        OP_WAIT_DONE:
          while (!phase_done())
            @(posedge clk);
        OP_HIT_READY: begin
          ready_mode = int'(arg[0]);
          ready_chance = int'(arg[1]);
          @(posedge clk);
        end
        OP_CORE_RESET: begin
          // Posted between edges, so that the traffic released behind it is offered from edge E on
          @(negedge clk);
          $display("cycle %0d: core reset for %0d cycles", cycle, arg[0]);
          core_reset_length = int'(arg[0]);
          core_reset_id = core_reset_id + 1;
          if (arg[1][0])
            cut_asked++;
        end
        OP_AXI_RESET: begin
          $display("cycle %0d: AXI reset for %0d axi_clk cycles", cycle, arg[0]);
          axi_reset_length = int'(arg[0]);
          axi_reset_id = axi_reset_id + 1;
          @(posedge clk);
          while (axi_reset_taken != axi_reset_id)
            @(posedge clk);
        end
        OP_AXI_WRITE: begin
          post_write(arg[0], arg[1], arg[2], arg[3]);
          @(posedge clk);
          if (!arg[2][12])
            while (wr_done != wr_cmd)
              @(posedge clk);
        end
        OP_AXI_READ: begin
          post_read(arg[0], arg[1], 32'h0, arg[2], int'(arg[3][3:0]), arg[3][5:4], int'(arg[3][11:8]), arg[4]);
          @(posedge clk);
          if (!arg[3][12])
            while (rd_done != rd_cmd)
              @(posedge clk);
        end
        OP_AXI_WRITE_READ: begin
          same_cycle_asked = 1'b1;
          while (wr_done != wr_cmd || rd_done != rd_cmd)
            @(posedge clk);
          @(posedge axi_clk);
          post_write(arg[0], arg[1], {28'h0, arg[2][3:0]}, 32'h0);
          post_read(arg[0], arg[3], arg[4], 32'hFFFF_FFFF, READ_OLD_OR_NEW, 2'b00, 0, 32'h0);
          @(posedge clk);
          while (wr_done != wr_cmd || rd_done != rd_cmd)
            @(posedge clk);
          post_read(arg[0], arg[4], 32'h0, 32'hFFFF_FFFF, READ_EQUAL, 2'b00, 0, 32'h0);
          @(posedge clk);
          while (rd_done != rd_cmd)
            @(posedge clk);
        end
        OP_MARK: begin
          marks[int'(arg[0])] = cycle;
          @(posedge clk);
        end
        OP_RATE: begin
          if (vars[int'(arg[1])] == 0) begin
            fail("rate: CYCLES read as zero");
          end else if (arg[2] == 0) begin
            $display("FIGURE tests_per_cycle %0.3f", real'(vars[int'(arg[0])]) / real'(vars[int'(arg[1])]));
          end else begin
            real rate;
            string traffic;
            rate = real'(vars[int'(arg[0])]) / real'(vars[int'(arg[1])]);
            case (arg[2])
              1: traffic = "16-triangle groups";
              2: traffic = "one-triangle leaves";
              3: traffic = "leaves of 1 to 256 triangles";
              default: traffic = "unknown traffic";
            endcase
            $display("tests per cycle with %s: %0.3f (%0d tests in %0d cycles)", traffic, rate,
                     vars[int'(arg[0])], vars[int'(arg[1])]);
            if (arg[3] != 0 && rate < real'(arg[3]) / 1000.0)
              fail($sformatf("rate: %0.3f tests per cycle with %s, below %0.3f", rate, traffic,
                             real'(arg[3]) / 1000.0));
          end
        end
        OP_END: begin
          while (wr_done != wr_cmd || rd_done != rd_cmd)
            @(posedge clk);
          if (!phase_done() || ray_limit != ray_count || leaf_limit != leaf_count)
            fail($sformatf("end: traffic left (rays %0d/%0d, leaves %0d/%0d, results %0d/%0d)",
                           ray_pos, phase_ray_first[phase + 1], leaf_pos, phase_leaf_first[phase + 1],
                           results_delivered, results_started));
          if (same_cycle_asked && !same_cycle_seen)
            fail("end: no write and read of one register were accepted in one cycle, so that check did not run");
          if (cut_asked != 0 && cut_seen == 0)
            fail("end: no ray or leaf was taken at the first edge of a core reset, so no such transfer was dropped");
          for (int n = phase_inst_first[phase]; n < phase_inst_first[phase + 1]; n++)
            if (!inst_complete(n))
              fail($sformatf("end: instance %0d (group %0d) has lanes %b of %b", n, inst_group[n], inst_got[n],
                             inst_live[n]));
          $display("%s: %0d cycles, %0d results checked", test_name, cycle, results_delivered);
          finish_run();
        end
        OP_SEED: begin
          seed_value = arg[0];
          seed_id = seed_id + 1;
          @(posedge clk);
        end
        OP_WATCHDOG: watchdog_limit = longint'(arg[0]);
        OP_RELEASE: begin
          ray_limit = int'(arg[0]);
          leaf_limit = int'(arg[1]);
        end
        default: begin
          fail($sformatf("case file: unknown operation %0d", op));
          finish_run();
        end
      endcase
    end
    fail("case file ends without an end operation");
    finish_run();
  end

endmodule
