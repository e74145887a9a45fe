// Unit bench of alloa_stream: traversal unit, eight tiles and the results side
`timescale 1ns/1ps

module tb_stream;
  import alloa_pkg::*;

  localparam int T = TESTERS_PER_TILE;
  localparam int REACH = 17;
  localparam int VERDICT = 11;
  localparam int MAX_CYCLES = 400000;

  typedef struct packed {
    logic [TRI_BITS-1:0]  data;
    logic                 last;
    logic                 end_flag;
    logic                 null_flag;
    logic [3:0]           group;
    logic [15:0]          instance_index;
  } leaf_t;

  typedef struct packed {
    logic [RAY_PORT_BITS-1:0]  data;
    logic [15:0]               instance_index;
    logic                      first;
  } ray_t;

  typedef struct packed {
    logic                 valid;
    logic [5:0]           seq;
    logic [1:0]           epoch;
    logic                 slot;
    logic [3:0]           group;
    logic                 null_flag;
    logic                 end_flag;
    logic [TRI_BITS-1:0]  triangle;
    logic [31:0]          drive;
  } entry_t;

  typedef struct packed {
    logic [31:0]  drive;
    logic         slot;
    logic [4:0]   lane;
    logic [15:0]  burst;
  } load_t;

  // Clock, reset and the unit
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  logic                              leaf_valid = 1'b0;
  logic                              leaf_ready;
  logic [TRI_BITS-1:0]               leaf_data = '0;
  logic                              leaf_last = 1'b0;
  logic                              leaf_end = 1'b0;
  logic                              leaf_null = 1'b0;
  logic [3:0]                        leaf_group = '0;
  logic                              ray_valid = 1'b0;
  logic                              ray_ready;
  logic [RAY_PORT_BITS-1:0]          ray_data = '0;
  logic                              bc_west_valid;
  logic [SEQ_BITS-1:0]               bc_west_seq;
  logic [EPOCH_BITS-1:0]             bc_west_epoch;
  logic                              bc_west_slot;
  logic [3:0]                        bc_west_group;
  logic                              bc_west_null;
  logic                              bc_west_end;
  logic [TRI_BITS-1:0]               bc_west_tri;
  logic                              bc_east_valid;
  logic [SEQ_BITS-1:0]               bc_east_seq;
  logic [EPOCH_BITS-1:0]             bc_east_epoch;
  logic                              bc_east_slot;
  logic [3:0]                        bc_east_group;
  logic                              bc_east_null;
  logic                              bc_east_end;
  logic [TRI_BITS-1:0]               bc_east_tri;
  logic [TILES-1:0]                  rl_valid;
  logic [TESTER_BITS-1:0]            rl_west_tester;
  logic                              rl_west_slot;
  logic                              rl_west_live;
  logic [RAY_BITS-1:0]               rl_west_ray;
  logic [TESTER_BITS-1:0]            rl_east_tester;
  logic                              rl_east_slot;
  logic                              rl_east_live;
  logic [RAY_BITS-1:0]               rl_east_ray;
  logic [TILES-1:0]                  refuse_valid = '0;
  logic [TILES-1:0][SEQ_BITS-1:0]    refuse_seq = '0;
  logic [TILES-1:0][EPOCH_BITS-1:0]  refuse_epoch = '0;
  logic [TILES-1:0]                  room = '1;
  logic                              pause = 1'b0;
  logic                              ray_write_valid;
  logic [RAY_ID_BITS-1:0]            ray_write_id;
  logic [2**RAY_ID_BITS-1:0]         lane_live;
  logic                              group_free_valid = 1'b0;
  logic [3:0]                        group_free_id = '0;
  logic                              stat_broadcast;
  logic                              stat_rewind;
  logic                              status_leaf_empty;
  logic                              status_groups_idle;
  logic                              status_paused;

  alloa_stream dut (.*, .port_enable(rst_n), .scan_en(1'b0));

  // Test knobs
  string  test_name;
  int     seed;
  int     instances;
  int     triangles_low, triangles_high;
  int     leaf_low, leaf_high;
  int     null_pm;
  int     lanes_low, lanes_high;
  int     leaf_gap_pm, ray_gap_pm;
  int     refuse_pht;
  int     join_pm;
  int     room_low, room_high;
  int     room_blip_pm;
  int     keep_room;
  int     pause_pm, pause_low, pause_high;
  int     free_low, free_high;
  int     violate_instance;
  int     start_paused;
  int     short_final;
  int     null_final;
  int     null_end_pm;
  int     bank_trigger;
  int     same_bank_trigger;
  int     early_rewind;
  int     measure;
  int     measure_min_centi;
  int     refuse_ends;
  int     refuse_nulls;
  int     null_leaf_delay;
  int     null_pause;
  int     again_pm;
  int     violate_lanes;

  int     errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Random numbers of the bench's own, so that a seed gives the same run anywhere
  longint unsigned random_state;

  function automatic int unsigned draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + int'(draw() % (high - low + 1));
  endfunction

  function automatic bit chance(int per_mille);
    return (draw() % 1000) < per_mille;
  endfunction

  // Reference stream, in the order the traversal unit sends it
  leaf_t                leaf_queue[$];
  ray_t                 ray_queue[$];
  logic [TRI_BITS-1:0]  expect_triangle[$];
  int                   expect_group[$];
  bit                   expect_null[$];
  bit                   expect_end[$];
  int                   expect_instance[$];
  int                   instance_group[$];
  logic [15:0]          instance_lanes[$];
  int                   instance_previous[$];
  int                   instance_entries[$];
  logic [RAY_BITS-1:0]  reference_ray[int];

  function automatic void build_stream();
    int last_with_id[16];
    for (int g = 0; g < 16; g++)
      last_with_id[g] = -1;
    for (int i = 0; i < instances; i++) begin
      int group;
      int lane_count;
      logic [15:0] lanes;
      int order[$];
      bit is_null;
      int triangles;
      // The rule-3 test sends a group again right behind itself.
      group = (i == violate_instance) ? instance_group[i - 1] : i % 16;
      instance_group.push_back(group);
      instance_previous.push_back(last_with_id[group]);
      last_with_id[group] = i;

      // Rays on a random set of lanes, in random order, the last one marked
      lane_count = pick(lanes_low, lanes_high);
      if (i == violate_instance && violate_lanes > 0)
        lane_count = pick(1, violate_lanes);
      lanes = '0;
      while ($countones(lanes) < lane_count)
        lanes[pick(0, LANES - 1)] = 1'b1;
      instance_lanes.push_back(lanes);
      for (int lane = 0; lane < 16; lane++)
        if (lanes[lane])
          order.push_back(lane);
      for (int r = order.size() - 1; r > 0; r--) begin
        int other;
        int lane;
        other = pick(0, r);
        lane = order[r];
        order[r] = order[other];
        order[other] = lane;
      end
      for (int r = 0; r < order.size(); r++) begin
        logic [RAY_BITS-1:0] ray;
        ray_t item;
        ray = {draw(), draw(), draw(), draw(), 10'(draw())};
        ray[7:0] = {4'(group), 4'(order[r])};
        reference_ray[i*16 + order[r]] = ray;
        item.data = {5'd0, (r == order.size() - 1), ray};
        item.instance_index = 16'(i);
        item.first = (r == 0);
        ray_queue.push_back(item);
      end

      // Leaves, or one null transfer for a group that reached no leaf
      is_null = chance(null_pm) || (null_final != 0 && i == instances - 1);
      triangles = is_null ? 0 : pick(triangles_low, triangles_high);
      if (is_null) begin
        leaf_t item;
        item.data = '0;
        item.last = 1'b1;
        item.end_flag = 1'b1;
        item.null_flag = 1'b1;
        item.group = 4'(group);
        item.instance_index = 16'(i);
        leaf_queue.push_back(item);
        expect_triangle.push_back('0);
        expect_group.push_back(group);
        expect_null.push_back(1'b1);
        expect_end.push_back(1'b1);
        expect_instance.push_back(i);
        instance_entries.push_back(1);
      end else begin
        int remaining;
        bit null_end;
        remaining = triangles;
        // A group whose leaves carry no leaf_end, ended by a null transfer
        null_end = (null_end_pm != 0) && chance(null_end_pm);
        instance_entries.push_back(triangles + int'(null_end));
        while (remaining > 0) begin
          int size;
          size = pick(leaf_low, leaf_high);
          if (short_final != 0 && i == instances - 1 && remaining > 1 && remaining <= leaf_high)
            size = remaining - 1;
          if (size > remaining)
            size = remaining;
          for (int t = 0; t < size; t++) begin
            leaf_t item;
            bit group_last;
            group_last = (remaining == size) && !null_end;
            item.data = {16'(expect_triangle.size()), 16'(i), draw(), draw(), draw(), draw()};
            item.last = (t == size - 1);
            item.end_flag = group_last;
            item.null_flag = 1'b0;
            item.group = 4'(group);
            item.instance_index = 16'(i);
            leaf_queue.push_back(item);
            expect_triangle.push_back(item.data);
            expect_group.push_back(group);
            expect_null.push_back(1'b0);
            expect_end.push_back(group_last && (t == size - 1));
            expect_instance.push_back(i);
          end
          remaining = remaining - size;
        end
        if (null_end) begin
          leaf_t item;
          item.data = '0;
          item.last = 1'b1;
          item.end_flag = 1'b1;
          item.null_flag = 1'b1;
          item.group = 4'(group);
          item.instance_index = 16'(i);
          leaf_queue.push_back(item);
          expect_triangle.push_back('0);
          expect_group.push_back(group);
          expect_null.push_back(1'b1);
          expect_end.push_back(1'b1);
          expect_instance.push_back(i);
        end
      end
    end
  endfunction

  // Traversal unit: rays
  int  ray_position = 0;
  bit  rays_done[int];
  bit  freed[int];
  int  ray_hold_seen = 0;
  int  violation_ray_cycle = -1;

  always @(posedge clk) begin
    bit presenting;
    presenting = ray_valid;
    if (rst_n && ray_valid && ray_ready) begin
      ray_t item;
      item = ray_queue[ray_position];
      if (item.data[RAY_LAST_BIT])
        rays_done[int'(item.instance_index)] = 1'b1;
      ray_position++;
      presenting = 1'b0;
    end
    if (rst_n && ray_valid && !ray_ready && violate_instance >= 0)
      ray_hold_seen++;
    if (rst_n && !presenting && ray_position < ray_queue.size() && !chance(ray_gap_pm)) begin
      ray_t item;
      int previous;
      bit allowed;
      item = ray_queue[ray_position];
      previous = instance_previous[item.instance_index];
      allowed = !item.first || previous < 0 || freed.exists(previous) || (int'(item.instance_index) == violate_instance);
      if (allowed) begin
        presenting = 1'b1;
        if (item.first && int'(item.instance_index) == violate_instance)
          violation_ray_cycle = cycle;
      end
    end
    ray_valid <= presenting;
    if (presenting)
      ray_data <= ray_queue[ray_position].data;
  end

  // Traversal unit: leaves
  // With null_leaf_delay, a null transfer waits that many cycles after the
  // leaf before it, so that the next group's rays are loaded by the time the
  // reader takes the null entry, and the next group's entries follow it
  // without a gap.
  int leaf_position = 0;
  int leaf_taken_cycle = 0;

  always @(posedge clk) begin
    bit presenting;
    presenting = leaf_valid;
    if (rst_n && leaf_valid && leaf_ready) begin
      leaf_position++;
      leaf_taken_cycle = cycle;
      presenting = 1'b0;
    end
    if (rst_n && !presenting && leaf_position < leaf_queue.size() && !chance(leaf_gap_pm)) begin
      leaf_t item;
      bit first_of_instance;
      item = leaf_queue[leaf_position];
      first_of_instance = (leaf_position == 0) || (leaf_queue[leaf_position - 1].instance_index != item.instance_index);
      if ((!first_of_instance || rays_done.exists(int'(item.instance_index)))
          && !(item.null_flag && cycle < leaf_taken_cycle + null_leaf_delay))
        presenting = 1'b1;
    end
    leaf_valid <= presenting;
    if (presenting) begin
      leaf_data <= leaf_queue[leaf_position].data;
      leaf_last <= leaf_queue[leaf_position].last;
      leaf_end <= leaf_queue[leaf_position].end_flag;
      leaf_null <= leaf_queue[leaf_position].null_flag;
      leaf_group <= leaf_queue[leaf_position].group;
    end
  end

  // Reader pause
  int pause_until = 0;
  int both_full_cycles = 0;

  always @(posedge clk) begin
    if (start_paused != 0) begin
      // Released after 40 cycles without a leaf transfer: the port is held, or
      // its next leaves wait behind rays of a group that is still in use.
      both_full_cycles = (leaf_valid && leaf_ready) ? 0 : both_full_cycles + 1;
      if (both_full_cycles > 40)
        start_paused = 0;
      pause <= (start_paused != 0);
    end else begin
      if (cycle >= pause_until && chance(pause_pm))
        pause_until = cycle + pick(pause_low, pause_high);
      // A null transfer on the leaf port holds the reader while the next
      // group's leaves and rays come in behind it.
      if (null_pause != 0 && leaf_valid && leaf_null && cycle >= pause_until)
        pause_until = cycle + null_pause;
      pause <= (cycle < pause_until);
    end
  end

  // Tiles
  entry_t  pipe_west[VERDICT];
  entry_t  pipe_east[VERDICT];
  int      processed[TILES];
  int      tile_epoch[TILES];
  bit      tile_refused[TILES];
  int      room_until[TILES];
  int      plan_refuse[longint];
  int      ends_seen[int];
  int      tests_done = 0;

  // Hub epoch as the bench expects it, and the rewinds it owes
  int      hub_epoch = 0;
  int      owed_target[$];
  int      owed_cycle[$];
  int      rewinds_expected = 0;
  bit      room_all_at[int];

  // Group frees
  int      free_time[$];
  int      free_instance[$];

  function automatic entry_t sample(bit west);
    entry_t entry;
    entry.valid = west ? bc_west_valid : bc_east_valid;
    entry.seq = west ? bc_west_seq : bc_east_seq;
    entry.epoch = west ? bc_west_epoch : bc_east_epoch;
    entry.slot = west ? bc_west_slot : bc_east_slot;
    entry.group = west ? bc_west_group : bc_east_group;
    entry.null_flag = west ? bc_west_null : bc_east_null;
    entry.end_flag = west ? bc_west_end : bc_east_end;
    entry.triangle = west ? bc_west_tri : bc_east_tri;
    entry.drive = 32'(cycle - 1);
    return entry;
  endfunction

  always @(posedge clk) begin
    logic [TILES-1:0]                  next_valid;
    logic [TILES-1:0][SEQ_BITS-1:0]    next_seq;
    logic [TILES-1:0][EPOCH_BITS-1:0]  next_epoch;
    bit                                refused_now;
    int                                refused_index;
    next_valid = '0;
    next_seq = '0;
    next_epoch = '0;
    refused_now = 1'b0;
    refused_index = -1;
    if (rst_n) begin
      for (int tile = 0; tile < TILES; tile++) begin
        entry_t entry;
        int n;
        entry = (tile < TILES / 2) ? pipe_west[VERDICT - 1] : pipe_east[VERDICT - 1];
        n = processed[tile];
        if (entry.valid && int'(entry.seq) == (n % 64)
            && !(int'(entry.epoch) == tile_epoch[tile] && tile_refused[tile])) begin
          bit refuse;
          bit again;
          longint key;
          if (int'(entry.epoch) != tile_epoch[tile]) begin
            tile_epoch[tile] = int'(entry.epoch);
            tile_refused[tile] = 1'b0;
          end
          key = longint'(n) * TILES + longint'(tile);
          refuse = plan_refuse.exists(key) && plan_refuse[key] >= 0;
          again = 1'b0;
          if (plan_refuse.exists(key) && plan_refuse[key] == -1 && chance(again_pm)) begin
            refuse = 1'b1;
            again = 1'b1;
            plan_refuse[key] = pick(room_low, room_high);
          end
          if (!plan_refuse.exists(key) && refuse_ends != 0 && tile == 0 && n < expect_end.size() && expect_end[n]
              && expect_instance[n] % 3 == 1) begin
            refuse = 1'b1;
            plan_refuse[key] = 0;
          end
          if (!plan_refuse.exists(key) && refuse_nulls != 0 && tile == TILES - 1 && n < expect_null.size()
              && expect_null[n]) begin
            refuse = 1'b1;
            plan_refuse[key] = 0;
          end
          if (!refuse && refuse_pht > 0 && (draw() % 100000) < refuse_pht) begin
            refuse = 1'b1;
            plan_refuse[key] = pick(room_low, room_high);
            for (int other = tile + 1; other < TILES; other++)
              if (chance(join_pm))
                plan_refuse[longint'(n) * TILES + longint'(other)] = pick(room_low, room_high);
          end
          if (refuse) begin
            tile_refused[tile] = 1'b1;
            next_valid[tile] = 1'b1;
            next_seq[tile] = entry.seq;
            next_epoch[tile] = entry.epoch;
            if (keep_room == 0)
              room_until[tile] = cycle + 1 + plan_refuse[key];
            plan_refuse[key] = again ? -2 : -1;
            refused_now = 1'b1;
            refused_index = n;
          end else begin
            if (n >= expect_triangle.size()) begin
              fail($sformatf("tile %0d processed entry %0d past the stream", tile, n));
            end else begin
              if (entry.null_flag != expect_null[n] || int'(entry.group) != expect_group[n] || entry.end_flag != expect_end[n])
                fail($sformatf("tile %0d entry %0d: tags null %0d group %0d end %0d, expected %0d %0d %0d", tile, n,
                               entry.null_flag, entry.group, entry.end_flag, expect_null[n], expect_group[n], expect_end[n]));
              if (!expect_null[n] && entry.triangle != expect_triangle[n])
                fail($sformatf("tile %0d entry %0d: wrong triangle data", tile, n));
              if (!expect_null[n])
                for (int tester = 0; tester < T; tester++)
                  tests_done += int'(instance_lanes[expect_instance[n]][tile * T + tester]);
              if (expect_end[n]) begin
                int inst;
                inst = expect_instance[n];
                ends_seen[inst] = ends_seen.exists(inst) ? ends_seen[inst] + 1 : 1;
                if (ends_seen[inst] == TILES) begin
                  free_time.push_back(cycle + pick(free_low, free_high));
                  free_instance.push_back(inst);
                end
              end
            end
            processed[tile] = n + 1;
          end
        end
        if (room_blip_pm > 0 && chance(room_blip_pm) && room_until[tile] < cycle)
          room_until[tile] = cycle + pick(1, 6);
      end

      // The first refusal of the current epoch rewinds the hub.
      if (refused_now) begin
        int epoch_now;
        epoch_now = -1;
        for (int tile = 0; tile < TILES; tile++)
          if (next_valid[tile])
            epoch_now = int'(next_epoch[tile]);
        if (epoch_now == hub_epoch) begin
          owed_target.push_back(refused_index);
          owed_cycle.push_back(cycle + 1);
          hub_epoch = (hub_epoch + 1) % 4;
          rewinds_expected++;
        end
      end
    end

    for (int tile = 0; tile < TILES; tile++)
      room_all_at[cycle] = (tile == 0) ? room[tile] : (room_all_at[cycle] & room[tile]);

    refuse_valid <= next_valid;
    refuse_seq <= next_seq;
    refuse_epoch <= next_epoch;
    for (int tile = 0; tile < TILES; tile++)
      room[tile] <= (cycle + 1 >= room_until[tile]);

    for (int stage = VERDICT - 1; stage > 0; stage--) begin
      pipe_west[stage] <= pipe_west[stage - 1];
      pipe_east[stage] <= pipe_east[stage - 1];
    end
    pipe_west[0] <= rst_n ? sample(1'b1) : '0;
    pipe_east[0] <= rst_n ? sample(1'b0) : '0;
  end

  // Results side: free a group some time after every tile has its end
  always @(posedge clk) begin
    bit issue;
    issue = 1'b0;
    if (rst_n && free_time.size() > 0 && free_time[0] <= cycle) begin
      int inst;
      inst = free_instance.pop_front();
      void'(free_time.pop_front());
      freed[inst] = 1'b1;
      group_free_id <= 4'(instance_group[inst]);
      issue = 1'b1;
    end
    group_free_valid <= issue;
  end

  // Broadcast checks at the pins
  entry_t  broadcast_log[$];
  int      broadcast_index[$];
  int      highest = -1;
  int      last_index = -1;
  int      last_epoch = 0;
  int      broadcasts = 0;
  int      rewinds_seen = 0;
  // Rewinds of 17 entries, the farthest, whose refused entry is null: the
  // reader then takes the entry's null flag from the window's oldest place
  int      cover_far_null_rewinds = 0;
  int      first_broadcast = -1;
  int      last_broadcast = -1;
  int      pause_history[int];

  function automatic int stream_index(int seq);
    int delta;
    delta = (seq - (highest + 1)) & 63;
    if (delta >= 32)
      delta = delta - 64;
    return highest + 1 + delta;
  endfunction

  always @(posedge clk) begin
    pause_history[cycle] = pause;
    if (!rst_n) begin
      if (leaf_ready || ray_ready)
        fail("a ready is high in reset");
    end else if (bc_west_valid || bc_east_valid) begin
      entry_t west;
      entry_t east;
      int n;
      west = sample(1'b1);
      east = sample(1'b0);
      if (west != east)
        fail("west and east broadcast copies differ");
      n = stream_index(int'(west.seq));
      broadcasts++;
      if (first_broadcast < 0)
        first_broadcast = cycle;
      last_broadcast = cycle;
      if (pause_history.exists(cycle - 4) && pause_history[cycle - 4] != 0)
        fail("a read was issued in the cycle after pause");
      if (n < 0 || n >= expect_triangle.size()) begin
        fail($sformatf("broadcast of seq %0d maps to entry %0d outside the stream", west.seq, n));
      end else begin
        if (west.null_flag != expect_null[n] || int'(west.group) != expect_group[n] || west.end_flag != expect_end[n])
          fail($sformatf("broadcast entry %0d has wrong tags", n));
        if (!expect_null[n] && west.triangle != expect_triangle[n])
          fail($sformatf("broadcast entry %0d has wrong triangle data (overwritten?)", n));
        if (int'(west.epoch) == last_epoch) begin
          if (n != last_index + 1)
            fail($sformatf("entry %0d follows entry %0d in one epoch", n, last_index));
        end else begin
          // A new epoch starts at the refused entry, after room has come back.
          int owed;
          int owed_pins;
          int room_cycle;
          rewinds_seen++;
          if (int'(west.epoch) != (last_epoch + 1) % 4)
            fail($sformatf("epoch went from %0d to %0d", last_epoch, west.epoch));
          if (owed_target.size() == 0) begin
            fail("a new epoch without a refusal");
          end else begin
            owed = owed_target.pop_front();
            owed_pins = owed_cycle.pop_front();
            room_cycle = owed_pins;
            if (n != owed)
              fail($sformatf("rewind went to entry %0d, the refused entry is %0d", n, owed));
            if (highest - n + 1 > REACH)
              fail($sformatf("rewind distance %0d", highest - n + 1));
            if (highest - n + 1 == REACH && expect_null[n])
              cover_far_null_rewinds++;
            while (room_all_at.exists(room_cycle) && !room_all_at[room_cycle])
              room_cycle++;
            if (cycle < room_cycle + 5)
              fail($sformatf("rewound entry on the pins at %0d, room was back at %0d", cycle, room_cycle));
            if (early_rewind != 0 && cycle != owed_pins + 5)
              fail($sformatf("rewound entry on the pins %0d cycles after the refusal", cycle - owed_pins));
          end
        end
        last_epoch = int'(west.epoch);
        last_index = n;
        if (n > highest)
          highest = n;
        broadcast_log.push_back(west);
        broadcast_index.push_back(n);
      end
    end
  end

  // Ray loads at the pins
  load_t               load_log[$];
  int                  loads = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (rl_valid[tile]) begin
          bit west;
          int lane;
          int burst;
          int inst;
          load_t item;
          logic live;
          logic [RAY_BITS-1:0] ray;
          west = (tile < TILES / 2);
          lane = tile * T + int'(west ? rl_west_tester : rl_east_tester);
          live = west ? rl_west_live : rl_east_live;
          ray = west ? rl_west_ray : rl_east_ray;
          burst = loads / LANES;
          inst = burst;
          if (lane != loads % LANES)
            fail($sformatf("ray load for lane %0d, expected lane %0d", lane, loads % LANES));
          if (inst >= instances) begin
            fail("more ray loads than groups");
          end else begin
            if (live != instance_lanes[inst][lane])
              fail($sformatf("group instance %0d lane %0d loaded live %0d", inst, lane, live));
            if (live && ray != reference_ray[inst*16 + lane])
              fail($sformatf("group instance %0d lane %0d loaded a wrong ray", inst, lane));
          end
          item.drive = 32'(cycle - 1);
          item.slot = west ? rl_west_slot : rl_east_slot;
          item.lane = 5'(lane);
          item.burst = 16'(burst);
          load_log.push_back(item);
          loads++;
        end
      end
    end
  end

  // Clock gates of the broadcast and ray-load registers, read at their enable
  // pins and checked a cycle later against the pins they load: a triangle
  // register only for a valid entry that is not null, and a half's ray
  // register only for a load of a live lane into one of its tiles.
  logic [3:0] gate_opened;
  logic       gate_sampled = 1'b0;

  always @(posedge clk) begin
    logic [3:0] expected;
    string      name [4];

    name = '{"u_broadcast.u_west_gate", "u_broadcast.u_east_gate", "u_ray_loader.u_west_gate",
             "u_ray_loader.u_east_gate"};
    expected = {rl_valid[TILES-1:TILES/2] != '0 && rl_east_live, rl_valid[TILES/2-1:0] != '0 && rl_west_live,
                bc_east_valid && !bc_east_null, bc_west_valid && !bc_west_null};
    if (gate_sampled) begin
      for (int gate = 0; gate < 4; gate++) begin
        if (gate_opened[gate] !== expected[gate]) begin
          fail($sformatf("%s enable %b in the cycle before, the pins show %s", name[gate], gate_opened[gate],
                         expected[gate] ? "a load" : "no load"));
        end
      end
    end
    gate_opened = {dut.u_ray_loader.u_east_gate.enable, dut.u_ray_loader.u_west_gate.enable,
                   dut.u_broadcast.u_east_gate.enable, dut.u_broadcast.u_west_gate.enable};
    gate_sampled = rst_n;
  end

  // Ray writes and lane-valid bits
  int ray_writes = 0;
  int free_seen_cycle[int];

  always @(posedge clk) begin
    if (rst_n && ray_write_valid) begin
      ray_t item;
      int inst;
      item = ray_queue[ray_writes];
      inst = int'(item.instance_index);
      if (ray_write_id != item.data[7:0])
        fail($sformatf("ray write of id %0h, expected %0h", ray_write_id, item.data[7:0]));
      if (instance_previous[inst] >= 0 && !free_seen_cycle.exists(instance_previous[inst]))
        fail($sformatf("ray %0h written before its group was free", ray_write_id));
      ray_writes++;
    end
    if (rst_n && group_free_valid) begin
      for (int inst = 0; inst < instances; inst++)
        if (freed.exists(inst) && !free_seen_cycle.exists(inst) && instance_group[inst] == int'(group_free_id))
          free_seen_cycle[inst] = cycle;
    end
  end

  logic        free_last = 1'b0;
  logic [3:0]  free_last_id = '0;

  always @(posedge clk) begin
    if (rst_n && free_last && lane_live[int'(free_last_id)*16 +: 16] != 16'd0)
      fail($sformatf("lane-valid bits of group %0d not cleared by its free", free_last_id));
    free_last <= group_free_valid;
    free_last_id <= group_free_id;
  end

  // Leaf-buffer macro pins: single port and the age of an overwritten entry
  int last_read[2][256];
  int macro_writes = 0;
  int blocked_writes = 0;

  always @(posedge clk) begin
    logic [1:0]       enable;
    logic [1:0]       write;
    logic [1:0][7:0]  address;
    enable[0] = dut.u_leaf_buffer.g_bank[0].u_low.enable;
    enable[1] = dut.u_leaf_buffer.g_bank[1].u_low.enable;
    write[0] = dut.u_leaf_buffer.g_bank[0].u_low.write_enable;
    write[1] = dut.u_leaf_buffer.g_bank[1].u_low.write_enable;
    address[0] = dut.u_leaf_buffer.g_bank[0].u_low.address;
    address[1] = dut.u_leaf_buffer.g_bank[1].u_low.address;
    if (rst_n) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (dut.u_leaf_buffer.read_enable[bank] && write[bank])
          fail($sformatf("bank %0d read and written in one cycle", bank));
        if (enable[bank] && write[bank]) begin
          macro_writes++;
          if (cycle - last_read[bank][int'(address[bank])] < 18)
            fail($sformatf("bank %0d entry %0d written %0d cycles after its read", bank, address[bank],
                           cycle - last_read[bank][int'(address[bank])]));
        end else if (enable[bank]) begin
          last_read[bank][int'(address[bank])] = cycle;
        end
      end
      if (dut.u_leaf_buffer.head_valid && !dut.u_leaf_buffer.head_pop)
        blocked_writes++;
    end
  end

  // Trigger: refuse an entry near the end of the bank the reader has just left,
  // or in the bank it is reading, and keep that tile's room low for long.
  int  trigger_done = 0;
  longint trigger_key = -1;
  int  last_new_seq[$];
  int  last_new_bank = -1;

  always @(posedge clk) begin
    if (rst_n && (bank_trigger != 0 || same_bank_trigger != 0) && trigger_done == 0
        && dut.u_leaf_reader.issue_valid && !dut.u_leaf_reader.issue_is_replay) begin
      int bank;
      int seq;
      bank = int'(dut.u_leaf_reader.issue_entry.bank);
      seq = int'(dut.u_leaf_reader.issue_entry.seq);
      if (highest > 300 && last_new_bank >= 0 && bank != last_new_bank && last_new_seq.size() >= 3) begin
        int target_seq;
        int n;
        target_seq = (same_bank_trigger != 0) ? seq : last_new_seq[last_new_seq.size() - 3];
        n = stream_index(target_seq);
        trigger_key = longint'(n) * TILES + 3;
        plan_refuse[trigger_key] = 600;
        trigger_done = cycle;
        $display("trigger: tile 3 refuses entry %0d (seq %0d) with room low for 600 cycles", n, target_seq);
      end
      last_new_seq.push_back(seq);
      if (last_new_seq.size() > 8)
        void'(last_new_seq.pop_front());
      last_new_bank = bank;
    end
  end

  // Coverage of the situations the directed tests are for
  int  cover_swaps = 0;
  int  cover_small_swaps = 0;
  int  cover_full_swaps = 0;
  int  cover_part_full_swaps = 0;
  int  cover_crossings = 0;
  int  cover_pending_blocks = 0;
  int  cover_recent_blocks = 0;
  int  cover_port_blocks = 0;
  int  cover_rewinds = 0;
  int  cover_cross_rewinds = 0;
  int  cover_nested_rewinds = 0;
  int  cover_far_rewinds = 0;
  int  cover_joint_refusals = 0;
  int  cover_stale_refusals = 0;
  int  cover_aborts = 0;
  int  cover_ray_holds = 0;
  int  cover_early_leaves = 0;
  bit  write_open = 1'b0;
  bit  null_parts[2][16];
  int  cover_null_parts = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_leaf_reader.swap) begin
        cover_swaps++;
        if (dut.u_leaf_buffer.fill_count < 18)
          cover_small_swaps++;
        if (dut.u_leaf_buffer.fill_count == 256)
          cover_full_swaps++;
        if (dut.u_leaf_buffer.fill_parts == 16 && !dut.u_leaf_buffer.part_open)
          cover_part_full_swaps++;
      end
      if (dut.u_leaf_buffer.write_fire) begin
        if (write_open && !dut.u_leaf_buffer.part_open)
          cover_crossings++;
        if (dut.u_leaf_buffer.head_null
            && !null_parts[dut.u_leaf_buffer.write_bank][dut.u_leaf_buffer.part_index]) begin
          null_parts[dut.u_leaf_buffer.write_bank][dut.u_leaf_buffer.part_index] = 1'b1;
          cover_null_parts++;
        end
        write_open = !dut.u_leaf_buffer.head_last;
      end
      if (dut.u_leaf_buffer.head_valid && dut.u_leaf_buffer.can_write) begin
        if (dut.u_leaf_reader.pending_in_bank)
          cover_pending_blocks++;
        if (dut.u_leaf_reader.recent_hit)
          cover_recent_blocks++;
        if (dut.u_leaf_reader.read_enable[dut.u_leaf_buffer.write_bank])
          cover_port_blocks++;
      end
      if (dut.u_leaf_reader.rewind) begin
        cover_rewinds++;
        if (dut.u_leaf_reader.pending != '0)
          cover_nested_rewinds++;
        if (dut.u_leaf_reader.match[16])
          cover_far_rewinds++;
        for (int k = 0; k < 18; k++)
          if (dut.u_leaf_reader.match[k] && dut.u_leaf_reader.window[k].bank != dut.u_leaf_reader.read_bank)
            cover_cross_rewinds++;
      end
      if ($countones(dut.refuse_valid_q) > 1)
        cover_joint_refusals++;
      if (dut.u_leaf_reader.refused_any && !dut.u_leaf_reader.rewind)
        cover_stale_refusals++;
      if (dut.u_ray_loader.abort)
        cover_aborts++;
      if (dut.u_groups.head_valid && dut.u_groups.closed[dut.u_groups.head_group])
        cover_ray_holds++;
      if (dut.u_ray_loader.order_count != 0 && dut.u_groups.loaded[dut.u_ray_loader.order_head])
        cover_early_leaves++;
    end
  end

  function automatic void need(string what, int count, int least);
    if (count < least)
      fail($sformatf("coverage: %s %0d, the test needs %0d", what, count, least));
  endfunction

  // Ray loads reach the testers before the group's entries, and stay there while
  // the entries are in the tiles.
  function automatic void check_loads();
    load_t by_lane[2][16][$];
    for (int i = 0; i < load_log.size(); i++)
      by_lane[load_log[i].slot][load_log[i].lane].push_back(load_log[i]);
    for (int e = 0; e < broadcast_log.size(); e++) begin
      int n;
      int inst;
      int drive;
      int slot;
      n = broadcast_index[e];
      inst = expect_instance[n];
      drive = int'(broadcast_log[e].drive);
      slot = int'(broadcast_log[e].slot);
      for (int lane = 0; lane < LANES; lane++) begin
        int seen;
        seen = -1;
        for (int k = 0; k < by_lane[slot][lane].size(); k++) begin
          int load_drive;
          load_drive = int'(by_lane[slot][lane][k].drive);
          if (load_drive <= drive - 2)
            seen = int'(by_lane[slot][lane][k].burst);
          else if (load_drive <= drive + 12)
            fail($sformatf("load of slot %0d lane %0d at %0d while entry %0d (driven %0d) is in the tiles",
                           slot, lane, load_drive, n, drive));
        end
        if (seen != inst)
          fail($sformatf("entry %0d of group instance %0d driven at %0d sees the rays of instance %0d in slot %0d lane %0d",
                         n, inst, drive, seen, slot, lane));
      end
    end
  endfunction

  // Throughput over the steady part of the run
  int  measure_start_index;
  int  measure_stop_index;
  int  measure_start_cycle = -1;
  int  measure_stop_cycle = -1;
  int  measure_broadcasts = 0;
  int  measure_tests = 0;

  always @(posedge clk) begin
    if (rst_n && measure != 0 && bc_west_valid) begin
      int n;
      n = stream_index(int'(bc_west_seq));
      if (measure_start_cycle < 0 && n == measure_start_index)
        measure_start_cycle = cycle;
      if (measure_start_cycle >= 0 && measure_stop_cycle < 0) begin
        measure_broadcasts++;
        if (!expect_null[n])
          measure_tests += $countones(instance_lanes[expect_instance[n]]);
      end
      if (measure_stop_cycle < 0 && n == measure_stop_index)
        measure_stop_cycle = cycle;
    end
  end

  // Test set-up, run and the final checks
  initial begin
    bit done;
    int quiet;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9e3779b97f4a7c15 ^ longint'(seed) * 64'hbf58476d1ce4e5b9;
    void'(draw());

    instances = 40;
    triangles_low = 1;
    triangles_high = 40;
    leaf_low = 1;
    leaf_high = 8;
    null_pm = 100;
    lanes_low = 1;
    lanes_high = LANES;
    leaf_gap_pm = 200;
    ray_gap_pm = 200;
    refuse_pht = 0;
    join_pm = 0;
    room_low = 0;
    room_high = 0;
    room_blip_pm = 0;
    keep_room = 0;
    pause_pm = 0;
    pause_low = 1;
    pause_high = 1;
    free_low = 5;
    free_high = 60;
    violate_instance = -1;
    start_paused = 0;
    short_final = 0;
    null_final = 0;
    null_end_pm = 0;
    bank_trigger = 0;
    same_bank_trigger = 0;
    early_rewind = 0;
    measure = 0;
    measure_min_centi = 0;
    refuse_ends = 0;
    refuse_nulls = 0;
    null_leaf_delay = 0;
    null_pause = 0;
    again_pm = 0;
    violate_lanes = 0;

    case (test_name)
      "basic": begin
      end
      "rewind": begin
        instances = 120;
        refuse_pht = 400;
        join_pm = 300;
        room_low = 0;
        room_high = 40;
        room_blip_pm = 5;
        again_pm = 300;
        pause_pm = 15;
        pause_low = 1;
        pause_high = 12;
      end
      "early_rewind": begin
        instances = 12;
        triangles_low = 40;
        triangles_high = 60;
        null_pm = 0;
        leaf_gap_pm = 0;
        ray_gap_pm = 0;
        refuse_pht = 150;
        keep_room = 1;
        early_rewind = 1;
      end
      "bank_cross": begin
        instances = 14;
        triangles_low = 60;
        triangles_high = 100;
        leaf_low = 17;
        leaf_high = 23;
        null_pm = 0;
        start_paused = 1;
      end
      "part_full": begin
        instances = 30;
        triangles_low = 4;
        triangles_high = 12;
        leaf_low = 1;
        leaf_high = 2;
        null_pm = 200;
        null_end_pm = 500;
        start_paused = 1;
      end
      "null_parts": begin
        instances = 240;
        triangles_low = 1;
        triangles_high = 3;
        leaf_low = 1;
        leaf_high = 2;
        null_pm = 300;
        null_end_pm = 700;
        pause_pm = 20;
        pause_low = 20;
        pause_high = 60;
      end
      "short_final": begin
        instances = 6;
        triangles_low = 9;
        triangles_high = 30;
        leaf_low = 4;
        leaf_high = 8;
        null_pm = 0;
        short_final = 1;
      end
      "null_final": begin
        instances = 6;
        null_pm = 0;
        null_final = 1;
      end
      "long_pause": begin
        instances = 40;
        triangles_low = 30;
        triangles_high = 50;
        leaf_low = 4;
        leaf_high = 8;
        null_pm = 0;
        leaf_gap_pm = 0;
        ray_gap_pm = 0;
        bank_trigger = 1;
      end
      "long_pause_same_bank": begin
        instances = 40;
        triangles_low = 30;
        triangles_high = 50;
        leaf_low = 4;
        leaf_high = 8;
        null_pm = 0;
        leaf_gap_pm = 0;
        ray_gap_pm = 0;
        same_bank_trigger = 1;
      end
      "ray_reuse": begin
        instances = 24;
        triangles_low = 20;
        triangles_high = 40;
        null_pm = 0;
        violate_instance = 17;
        free_low = 100;
        free_high = 150;
      end
      "ray_reuse_leaves": begin
        instances = 24;
        triangles_low = 20;
        triangles_high = 40;
        null_pm = 0;
        violate_instance = 17;
        violate_lanes = 2;
        free_low = 100;
        free_high = 150;
      end
      "throughput": begin
        instances = 80;
        triangles_low = 32;
        triangles_high = 48;
        leaf_low = 4;
        leaf_high = 8;
        null_pm = 0;
        lanes_low = LANES;
        leaf_gap_pm = 0;
        ray_gap_pm = 0;
        free_low = 10;
        free_high = 40;
        measure = 1;
        measure_min_centi = 1580;
      end
      "throughput_tight": begin
        instances = 80;
        triangles_low = 32;
        triangles_high = 32;
        leaf_low = 4;
        leaf_high = 4;
        null_pm = 0;
        lanes_low = LANES;
        leaf_gap_pm = 0;
        ray_gap_pm = 0;
        free_low = 10;
        free_high = 40;
        measure = 1;
        measure_min_centi = 1580;
      end
      "throughput_single": begin
        instances = 24;
        triangles_low = 128;
        triangles_high = 256;
        leaf_low = 1;
        leaf_high = 1;
        null_pm = 0;
        lanes_low = LANES;
        leaf_gap_pm = 0;
        ray_gap_pm = 0;
        free_low = 10;
        free_high = 40;
        measure = 1;
        measure_min_centi = 1580;
      end
      "throughput_long": begin
        instances = 24;
        triangles_low = 128;
        triangles_high = 256;
        leaf_low = 1;
        leaf_high = 256;
        null_pm = 0;
        lanes_low = LANES;
        leaf_gap_pm = 0;
        ray_gap_pm = 0;
        free_low = 10;
        free_high = 40;
        measure = 1;
        measure_min_centi = 1580;
      end
      "null_rewind": begin
        instances = 80;
        triangles_low = 20;
        triangles_high = 40;
        leaf_low = 4;
        leaf_high = 8;
        null_pm = 300;
        leaf_gap_pm = 0;
        ray_gap_pm = 0;
        free_low = 1;
        free_high = 5;
        refuse_nulls = 1;
        null_leaf_delay = 80;
        null_pause = 60;
      end
      "abort": begin
        instances = 60;
        triangles_low = 32;
        triangles_high = 36;
        leaf_low = 4;
        leaf_high = 4;
        null_pm = 0;
        lanes_low = LANES;
        leaf_gap_pm = 0;
        ray_gap_pm = 0;
        keep_room = 1;
        refuse_ends = 1;
      end
      "random": begin
        instances = 120;
        triangles_low = 1;
        triangles_high = 70;
        leaf_low = 1;
        leaf_high = 24;
        null_pm = 80;
        leaf_gap_pm = pick(0, 400);
        ray_gap_pm = pick(0, 400);
        refuse_pht = pick(0, 600);
        join_pm = pick(0, 500);
        room_low = 0;
        room_high = pick(0, 200);
        room_blip_pm = pick(0, 20);
        pause_pm = pick(0, 10);
        pause_low = 1;
        pause_high = pick(1, 300);
        free_low = 1;
        free_high = pick(1, 200);
      end
      default: begin
        $display("unknown test %s", test_name);
        $fatal(1);
      end
    endcase

    build_stream();
    measure_start_index = expect_triangle.size() / 8;
    measure_stop_index = expect_triangle.size() - expect_triangle.size() / 8;
    for (int tile = 0; tile < TILES; tile++) begin
      processed[tile] = 0;
      tile_epoch[tile] = 0;
      tile_refused[tile] = 1'b0;
      room_until[tile] = 0;
    end
    for (int bank = 0; bank < 2; bank++)
      for (int address = 0; address < 256; address++)
        last_read[bank][address] = -1000;
    $display("test %s seed %0d: %0d group instances, %0d entries, %0d rays", test_name, seed, instances,
             expect_triangle.size(), ray_queue.size());

    // Reset is released on a falling edge: a gated register must not see it change
    // at the clock edge that its gate lets through.
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    done = 1'b0;
    quiet = 0;
    while (!done && cycle < MAX_CYCLES) begin
      bit all_processed;
      @(posedge clk);
      all_processed = 1'b1;
      for (int tile = 0; tile < TILES; tile++)
        if (processed[tile] != expect_triangle.size())
          all_processed = 1'b0;
      if (all_processed && free_time.size() == 0 && leaf_position == leaf_queue.size())
        quiet++;
      done = (quiet > 100);
    end

    if (!done)
      fail($sformatf("hang: tiles at %0d of %0d entries", processed[0], expect_triangle.size()));
    if (ray_writes != ray_queue.size())
      fail($sformatf("%0d rays written of %0d", ray_writes, ray_queue.size()));
    if (loads != instances * LANES)
      fail($sformatf("%0d ray loads for %0d group instances", loads, instances));
    if (rewinds_seen != rewinds_expected)
      fail($sformatf("%0d rewinds seen, %0d refusals of a current epoch", rewinds_seen, rewinds_expected));
    if (!status_leaf_empty)
      fail("leaf buffer not empty at the end");
    if (!status_groups_idle)
      fail("groups not idle at the end");
    if (violate_instance >= 0 && ray_hold_seen == 0)
      fail("the ray of an open group was not held");
    if ((bank_trigger != 0 || same_bank_trigger != 0) && (trigger_done == 0 || plan_refuse[trigger_key] != -1))
      fail("the triggered refusal never happened");
    check_loads();

    $display("coverage: swaps %0d (small %0d, full %0d, part list full %0d), crossings %0d",
             cover_swaps, cover_small_swaps, cover_full_swaps, cover_part_full_swaps, cover_crossings);
    $display("coverage: write waits for a re-read %0d, for a recent read %0d, for a read of the bank %0d",
             cover_pending_blocks, cover_recent_blocks, cover_port_blocks);
    $display("coverage: rewinds %0d (into the other bank %0d, during re-reads %0d, of 17 entries %0d), joint refusals %0d, stale refusals %0d",
             cover_rewinds, cover_cross_rewinds, cover_nested_rewinds, cover_far_rewinds, cover_joint_refusals, cover_stale_refusals);
    $display("coverage: rewinds of 17 entries to a null entry %0d", cover_far_null_rewinds);
    $display("coverage: part records written null %0d of 32", cover_null_parts);
    $display("coverage: ray loads cancelled %0d, cycles a ray waited for its group %0d, cycles leaves waited for a group in use %0d",
             cover_aborts, cover_ray_holds, cover_early_leaves);
    case (test_name)
      "rewind": begin
        need("rewinds into the other bank", cover_cross_rewinds, 1);
        need("rewinds during re-reads", cover_nested_rewinds, 1);
        need("rewinds of 17 entries", cover_far_rewinds, 1);
        need("joint refusals", cover_joint_refusals, 1);
        need("stale refusals", cover_stale_refusals, 1);
        need("write waits for a recent read", cover_recent_blocks, 1);
      end
      "bank_cross": begin
        need("crossings", cover_crossings, 1);
        need("swaps of a full bank", cover_full_swaps, 1);
      end
      "part_full": need("swaps of a full part list", cover_part_full_swaps, 1);
      "short_final", "null_final": need("swaps to a small bank", cover_small_swaps, 1);
      "long_pause": begin
        need("write waits for a re-read", cover_pending_blocks, 300);
        need("rewinds into the other bank", cover_cross_rewinds, 1);
      end
      "long_pause_same_bank": need("rewinds", cover_rewinds, 1);
      "ray_reuse": need("cycles a ray waited for its group", cover_ray_holds, 50);
      "ray_reuse_leaves": begin
        need("cycles a ray waited for its group", cover_ray_holds, 50);
        need("cycles leaves waited for a group in use", cover_early_leaves, 50);
      end
      "abort": need("ray loads cancelled", cover_aborts, 1);
      "null_rewind": need("rewinds of 17 entries to a null entry", cover_far_null_rewinds, 1);
      "null_parts": need("part records written null", cover_null_parts, 32);
      default: begin
      end
    endcase

    $display("cycles %0d, broadcasts %0d, rewinds %0d, tests %0d, leaf writes %0d, cycles with a blocked write %0d",
             last_broadcast - first_broadcast + 1, broadcasts, rewinds_seen, tests_done, macro_writes, blocked_writes);
    if (measure != 0) begin
      int window;
      int centi;
      window = measure_stop_cycle - measure_start_cycle + 1;
      centi = (measure_tests * 100) / window;
      $display("steady window: %0d cycles, %0d broadcasts (%0.4f per cycle), %0.3f tests per cycle",
               window, measure_broadcasts, real'(measure_broadcasts) / window, real'(measure_tests) / window);
      $display("whole run: %0.3f tests per cycle", real'(tests_done) / (last_broadcast - first_broadcast + 1));
      if (centi < measure_min_centi)
        fail($sformatf("%0.3f tests per cycle, below %0.2f", real'(measure_tests) / window, measure_min_centi / 100.0));
    end

    if (errors == 0) begin
      $display("PASS %s seed %0d", test_name, seed);
      $finish;
    end
    $display("FAIL %s seed %0d: %0d errors", test_name, seed, errors);
    $fatal(1);
  end

endmodule
