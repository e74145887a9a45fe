// Unit bench of the result side against a reference of every ray's closest hit
module tb_results;
  import alloa_pkg::*;

  localparam int SLOTS = 1 << RAY_ID_BITS;

  typedef enum int {
    RANDOM,
    SAME_RAY,
    TWO_RAYS,
    TIES,
    EMPTY,
    NO_HITS,
    LATE_HIT
  } scenario_t;

  typedef enum int {
    READY_HIGH,
    READY_RANDOM,
    READY_LONG_LOW
  } ready_mode_t;

  logic                              clk = 1'b0;
  logic                              rst_n = 1'b0;
  logic [TILES-1:0]                  res_valid = '0;
  logic [TILES-1:0]                  res_ready;
  logic [TILES-1:0]                  res_end = '0;
  logic [TILES-1:0][RESULT_BITS-1:0] res_data = '0;
  logic                              ray_write_valid = 1'b0;
  logic [RAY_ID_BITS-1:0]            ray_write_id = '0;
  logic [SLOTS-1:0]                  lane_live = '0;
  logic                              group_free_valid;
  logic [3:0]                        group_free_id;
  logic                              hit_valid;
  logic                              hit_ready = 1'b0;
  logic [HIT_BITS-1:0]               hit_data;

  always #340 clk = ~clk;

  alloa_results u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hit_enable       (rst_n),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_end          (res_end),
    .res_data         (res_data),
    .ray_write_valid  (ray_write_valid),
    .ray_write_id     (ray_write_id),
    .lane_live        (lane_live),
    .group_free_valid (group_free_valid),
    .group_free_id    (group_free_id),
    .hit_valid        (hit_valid),
    .hit_ready        (hit_ready),
    .hit_data         (hit_data)
  );

  // Reference state
  logic [56:0]  tile_items [TILES][$];
  int           tile_gap_percent = 30;
  logic [47:0]  best [SLOTS];
  bit           best_valid [SLOTS];
  bit           delivered [SLOTS];
  int           delivered_count [GROUPS];
  int           needed [GROUPS];
  bit           group_busy [GROUPS];
  int           open_order [$];
  int           errors = 0;
  int           groups_freed = 0;
  ready_mode_t  ready_mode = READY_HIGH;

  // Coverage
  int           cover_forward_newer = 0;
  int           cover_forward_older = 0;
  int           cover_forward_both = 0;
  int           cover_forward_kept_old = 0;
  int           cover_port_contest = 0;
  int           cover_commit_beside_miss = 0;
  int           cover_empty_free = 0;
  int           cover_queue_full = 0;
  int           cover_tie = 0;
  int           cover_duplicate = 0;
  int           cover_hits = 0;
  int           cover_misses = 0;
  int           stall_run = 0;
  int           longest_stall = 0;

  function automatic logic [47:0] key_of(logic [47:0] hit);
    return {hit[31:0], hit[47:32]};
  endfunction

  function automatic int first_open_group();
    foreach (open_order[i]) begin
      if (delivered_count[open_order[i]] < needed[open_order[i]]) begin
        return open_order[i];
      end
    end
    return -1;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // Tile drivers: valid holds with its data until taken
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    always @(posedge clk) begin
      if (!rst_n) begin
        res_valid[tile] <= 1'b0;
      end else if (!res_valid[tile] || res_ready[tile]) begin
        if (res_valid[tile]) begin
          void'(tile_items[tile].pop_front());
        end
        if (tile_items[tile].size() > 0 && $urandom_range(99) >= tile_gap_percent) begin
          res_valid[tile] <= 1'b1;
          {res_end[tile], res_data[tile]} <= tile_items[tile][0];
        end else begin
          res_valid[tile] <= 1'b0;
        end
      end
    end
  end

  // Hit port consumer; a long stall ends by itself
  int low_cycles = 0;

  always @(posedge clk) begin
    low_cycles <= (ready_mode == READY_LONG_LOW) ? low_cycles + 1 : 0;
    if (ready_mode == READY_LONG_LOW && low_cycles >= 1500) begin
      ready_mode <= READY_RANDOM;
    end
    case (ready_mode)
      READY_HIGH:     hit_ready <= 1'b1;
      READY_RANDOM:   hit_ready <= $urandom_range(99) < 60;
      READY_LONG_LOW: hit_ready <= 1'b0;
      default:        hit_ready <= 1'b1;
    endcase
  end

  // Hit port checks
  logic        held_valid = 1'b0;
  logic [63:0] held_data;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && !(hit_valid && hit_data == held_data)) begin
        fail("hit_valid dropped or hit_data changed before the transfer");
      end
      held_valid <= hit_valid && !hit_ready;
      held_data <= hit_data;
      if (hit_valid && !hit_ready) begin
        stall_run <= stall_run + 1;
        if (stall_run + 1 > longest_stall) begin
          longest_stall <= stall_run + 1;
        end
      end else begin
        stall_run <= 0;
      end
      if (hit_valid && hit_ready) begin
        check_result(hit_data);
      end
      if (group_free_valid) begin
        check_free(int'(group_free_id));
      end
    end
  end

  task automatic check_result(logic [63:0] data);
    int ray;
    int group;
    int expected_group;
    logic [63:0] expected;
    ray = int'(data[55:48]);
    group = ray / 16;
    expected_group = first_open_group();
    if (group != expected_group) begin
      fail($sformatf("result for ray %0d of group %0d, expected group %0d", ray, group, expected_group));
    end
    if (!lane_live[ray]) begin
      fail($sformatf("result for ray %0d, which holds no ray", ray));
    end
    if (delivered[ray]) begin
      fail($sformatf("second result for ray %0d", ray));
    end
    expected = best_valid[ray] ? {7'b0, 1'b1, 8'(ray), best[ray]} : {7'b0, 1'b0, 8'(ray), 48'b0};
    if (data !== expected) begin
      fail($sformatf("ray %0d: got %h, expected %h", ray, data, expected));
    end
    if (best_valid[ray]) begin
      cover_hits++;
    end else begin
      cover_misses++;
    end
    delivered[ray] = 1'b1;
    delivered_count[group]++;
  endtask

  task automatic check_free(int group);
    if (open_order.size() == 0 || open_order[0] != group) begin
      fail($sformatf("group %0d freed out of order", group));
      return;
    end
    if (delivered_count[group] != needed[group]) begin
      fail($sformatf("group %0d freed with %0d of %0d results", group, delivered_count[group], needed[group]));
    end
    void'(open_order.pop_front());
    group_busy[group] = 1'b0;
    groups_freed++;
  endtask

  // Read port and output queue rules, and coverage probes
  always @(posedge clk) begin
    if (rst_n) begin
      if (u_dut.commit_read_valid && u_dut.retire_read_valid) begin
        fail("commit and retire read the hit table in one cycle");
      end
      if (u_dut.result_valid && u_dut.u_hit_output.queue_used[3] && !(hit_valid && hit_ready)) begin
        fail("result arrived at a full output queue");
      end
      if (u_dut.u_commit.c2_valid && u_dut.u_commit.match_w1) begin
        cover_forward_newer++;
      end
      if (u_dut.u_commit.c2_valid && !u_dut.u_commit.match_w1 && u_dut.u_commit.match_w2) begin
        cover_forward_older++;
      end
      if (u_dut.u_commit.c2_valid && u_dut.u_commit.match_w1 && u_dut.u_commit.match_w2) begin
        cover_forward_both++;
      end
      if (u_dut.u_commit.c2_valid && (u_dut.u_commit.match_w1 || u_dut.u_commit.match_w2)
          && !u_dut.u_commit.keep_new) begin
        cover_forward_kept_old++;
      end
      if (u_dut.u_arbiter.port_contest) begin
        cover_port_contest++;
      end
      if (u_dut.u_commit.read_valid && u_dut.u_retire.r0_valid && !u_dut.u_retire.r0_hit) begin
        cover_commit_beside_miss++;
      end
      if (u_dut.u_retire.empty_free) begin
        cover_empty_free++;
      end
      if (u_dut.u_hit_output.queue_used[3]) begin
        cover_queue_full++;
      end
    end
  end

  // Arbiter order. The tile after the one served last goes next whenever its
  // head waits. With +strict_round_robin we also check that no tile is served
  // twice while another head waits, so a head waits for at most TILES - 1
  // turns of other tiles.
  bit               strict_round_robin;
  int               served_last;
  logic [TILES-1:0] served_while_waiting [TILES];
  int               cover_next_turn = 0;
  int               longest_wait = 0;

  initial begin
    strict_round_robin = $test$plusargs("strict_round_robin");
    for (int tile = 0; tile < TILES; tile++) begin
      served_while_waiting[tile] = '0;
    end
  end

  always @(posedge clk) begin
    int next;

    if (!rst_n) begin
      served_last = TILES - 1;
    end else if (u_dut.pop != '0) begin
      next = (served_last + 1) % TILES;
      if (u_dut.head_valid[next]) begin
        if (!u_dut.pop[next]) begin
          fail($sformatf("tile %0d served after tile %0d while tile %0d waited", $clog2(u_dut.pop), served_last,
                         next));
        end
        cover_next_turn++;
      end
      served_last = $clog2(u_dut.pop);
    end
    for (int tile = 0; tile < TILES && strict_round_robin; tile++) begin
      if (!rst_n || !u_dut.head_valid[tile] || u_dut.pop[tile]) begin
        served_while_waiting[tile] = '0;
      end else if (u_dut.pop != '0) begin
        if ((served_while_waiting[tile] & u_dut.pop) != '0) begin
          fail($sformatf("tile %0d served twice while tile %0d waited", $clog2(u_dut.pop), tile));
        end
        served_while_waiting[tile] |= u_dut.pop;
        if ($countones(served_while_waiting[tile]) > longest_wait) begin
          longest_wait = $countones(served_while_waiting[tile]);
        end
      end
    end
  end

  // Stream model: open a group, write its rays, queue its results and ends
  function automatic logic [47:0] random_hit(int scenario_kind);
    logic [31:0] distance;
    logic [15:0] id;
    case ($urandom_range(3))
      0: distance = 32'($urandom);
      default: distance = 32'h3F80_0000 + 32'($urandom_range(3));
    endcase
    id = 16'($urandom_range(5));
    if (scenario_kind == TIES) begin
      distance = 32'h4000_0000;
      id = 16'($urandom_range(65535));
    end
    return {id, distance};
  endfunction

  task automatic add_result(int tile, int ray, logic [47:0] hit);
    if (best_valid[ray] && hit == best[ray]) begin
      cover_duplicate++;
    end else if (best_valid[ray] && hit[31:0] == best[ray][31:0]) begin
      cover_tie++;
    end
    if (!best_valid[ray] || key_of(hit) < key_of(best[ray])) begin
      best[ray] = hit;
    end
    best_valid[ray] = 1'b1;
    tile_items[tile].push_back({1'b0, 8'(ray), hit});
  endtask

  task automatic open_group(scenario_t scenario);
    int group;
    int lanes [$];
    logic [15:0] live;
    int candidates [$];

    while (1) begin
      candidates.delete();
      for (int g = 0; g < GROUPS; g++) begin
        if (!group_busy[g]) begin
          candidates.push_back(g);
        end
      end
      if (candidates.size() > 0) begin
        break;
      end
      @(posedge clk);
    end
    group = candidates[$urandom_range(candidates.size() - 1)];
    group_busy[group] = 1'b1;

    case (scenario)
      EMPTY:    live = '0;
      SAME_RAY, LATE_HIT: live = 16'h0001 << $urandom_range(15);
      TWO_RAYS: live = 16'h0003 << $urandom_range(14);
      default:  live = 16'($urandom) | 16'($urandom);
    endcase
    if (scenario == RANDOM && $urandom_range(15) == 0) begin
      live = '0;
    end
    if (scenario == TIES && live == '0) begin
      live = 16'h0001;
    end

    // Rays of the group
    lane_live[group * 16 +: 16] <= live;
    for (int lane = 0; lane < 16; lane++) begin
      if (live[lane]) begin
        lanes.push_back(lane);
        @(posedge clk);
        ray_write_valid <= 1'b1;
        ray_write_id <= 8'(group * 16 + lane);
        best_valid[group * 16 + lane] = 1'b0;
        delivered[group * 16 + lane] = 1'b0;
      end
    end
    @(posedge clk);
    ray_write_valid <= 1'b0;
    @(posedge clk);
    needed[group] = lanes.size();
    delivered_count[group] = 0;

    // The only hit of a group comes from tile 0 just before the group's last end
    if (scenario == LATE_HIT) begin
      for (int tile = 1; tile < TILES; tile++) begin
        tile_items[tile].push_back({1'b1, 4'(group), 52'b0});
      end
      repeat (10) @(posedge clk);
      add_result(0, group * 16 + lanes[0], random_hit(scenario));
      tile_items[0].push_back({1'b1, 4'(group), 52'b0});
      open_order.push_back(group);
      return;
    end

    // Results, then one end from every tile
    for (int tile = 0; tile < TILES; tile++) begin
      case (scenario)
        SAME_RAY: begin
          for (int n = 0; n < 3; n++) begin
            add_result(tile, group * 16 + lanes[0], random_hit(scenario));
          end
        end
        TWO_RAYS: begin
          for (int n = 0; n < 3; n++) begin
            add_result(tile, group * 16 + lanes[(tile + n) % 2], random_hit(scenario));
          end
        end
        TIES: begin
          for (int n = 0; n < 2; n++) begin
            add_result(tile, group * 16 + lanes[0], random_hit(scenario));
          end
        end
        RANDOM: begin
          if (lanes.size() > 0) begin
            for (int n = $urandom_range(5); n > 0; n--) begin
              add_result(tile, group * 16 + lanes[$urandom_range(lanes.size() - 1)], random_hit(scenario));
            end
          end
        end
        default: begin
        end
      endcase
      tile_items[tile].push_back({1'b1, 4'(group), 52'b0});
    end
    open_order.push_back(group);
  endtask

  task automatic wait_idle(int limit);
    int waited = 0;
    while (open_order.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d groups still open after %0d cycles", open_order.size(), limit));
        return;
      end
    end
  endtask

  // Sequence
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // Directed: back-to-back commits, commits two apart, ties, empty groups
    tile_gap_percent = 0;
    open_group(SAME_RAY);
    wait_idle(500);
    open_group(TWO_RAYS);
    wait_idle(500);
    open_group(TIES);
    open_group(EMPTY);
    open_group(NO_HITS);
    wait_idle(500);
    open_group(LATE_HIT);
    wait_idle(500);

    // Directed: a retire readout between the commits of the next groups
    open_group(NO_HITS);
    open_group(SAME_RAY);
    open_group(TWO_RAYS);
    open_group(RANDOM);
    wait_idle(1000);

    // Directed: hit_ready low for a long time while groups complete
    ready_mode = READY_LONG_LOW;
    repeat (4) open_group(RANDOM);
    wait_idle(4000);

    // Random groups under changing hit_ready
    for (int n = 0; n < 3000; n++) begin
      if (n % 200 == 0) begin
        ready_mode = ready_mode_t'($urandom_range(2));
        tile_gap_percent = $urandom_range(2) * 30;
      end
      case ($urandom_range(9))
        0: open_group(SAME_RAY);
        1: open_group(TWO_RAYS);
        2: open_group(TIES);
        default: open_group(RANDOM);
      endcase
    end
    ready_mode = READY_RANDOM;
    wait_idle(20000);

    for (int tile = 0; tile < TILES; tile++) begin
      if (tile_items[tile].size() != 0 || res_valid[tile]) begin
        fail($sformatf("tile %0d still holds %0d items", tile, tile_items[tile].size()));
      end
    end

    $display("groups freed                  %0d", groups_freed);
    $display("hits delivered                %0d", cover_hits);
    $display("misses delivered              %0d", cover_misses);
    $display("forwarded from previous write %0d", cover_forward_newer);
    $display("forwarded from older write    %0d", cover_forward_older);
    $display("both writes matched           %0d", cover_forward_both);
    $display("forwarded value kept          %0d", cover_forward_kept_old);
    $display("read port contests            %0d", cover_port_contest);
    $display("commit beside a miss readout  %0d", cover_commit_beside_miss);
    $display("empty groups freed            %0d", cover_empty_free);
    $display("cycles with output queue full %0d", cover_queue_full);
    $display("distance ties                 %0d", cover_tie);
    $display("repeated hits                 %0d", cover_duplicate);
    $display("longest hit_ready stall       %0d", longest_stall);
    $display("next tile served in its turn  %0d", cover_next_turn);
    if (strict_round_robin) begin
      $display("longest wait in turns         %0d", longest_wait);
    end

    if (cover_forward_newer == 0 || cover_forward_older == 0 || cover_forward_both == 0
        || cover_forward_kept_old == 0 || cover_port_contest == 0 || cover_commit_beside_miss == 0
        || cover_empty_free == 0 || cover_queue_full == 0 || cover_tie == 0
        || cover_duplicate == 0 || longest_stall < 1000 || cover_next_turn == 0) begin
      fail("a coverage goal was not reached");
    end

    if (errors != 0) begin
      $fatal(1, "tb_results FAILED with %0d errors", errors);
    end
    $display("tb_results PASSED");
    $finish;
  end

  // Watchdog
  initial begin
    #(680 * 2_000_000);
    $fatal(1, "tb_results timed out");
  end

endmodule
