// A hub model drives three tiles through their pins, rewinds on refusals and
// loads rays as the hub does. We check each tile's tester inputs, replays,
// results, ends and counters against the stream it was sent, and the clock
// gates of its triangle store, ray registers and replay queue. With the
// stand-in units the bits of each triangle decide its replays and hits, and we
// check those too. With the real units (+real_units) we take the testers'
// verdicts and the exact unit's answers as they come, and check the exact
// unit's clock gates against its schedule. A directed case
// (+case=NAME, stand-ins only) builds its own stream and times every entry,
// refusal, rewind and result release itself, with the same checks.
module tile_bench;
  import alloa_pkg::*;

  localparam int TILE_COUNT = 3;
  localparam int T = TESTERS_PER_TILE;
  localparam int LANE_COUNT = TILE_COUNT * T;
  localparam int MAX_ENTRIES = 8192;
  localparam int MAX_GROUPS = 1024;
  localparam int HISTORY = 64;
  localparam int PHASES = 5;
  localparam int CYCLE_LIMIT = 400000;

  // Edges from driving an entry to sampling its refusal. The pins are valid in
  // cycle 3 and the refusal in cycle 15, and we sample one edge later.
  localparam int REFUSAL_LATENCY = 13;

  bit   real_units;
  bit   directed;
  string case_name;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // Pins
  logic                     bc_valid;
  logic [SEQ_BITS-1:0]      bc_seq;
  logic [EPOCH_BITS-1:0]    bc_epoch;
  logic                     bc_slot;
  logic [3:0]               bc_group;
  logic                     bc_null;
  logic                     bc_end;
  logic [TRI_BITS-1:0]      bc_tri;
  logic                     rl_valid;
  logic [TESTER_BITS-1:0]   rl_tester;
  logic                     rl_slot;
  logic                     rl_live [TILE_COUNT];
  logic [RAY_BITS-1:0]      rl_ray [TILE_COUNT];
  logic                     refuse_valid [TILE_COUNT];
  logic [SEQ_BITS-1:0]      refuse_seq [TILE_COUNT];
  logic [EPOCH_BITS-1:0]    refuse_epoch [TILE_COUNT];
  logic                     room [TILE_COUNT];
  logic                     res_valid [TILE_COUNT];
  logic                     res_ready [TILE_COUNT];
  logic                     res_end [TILE_COUNT];
  logic [RESULT_BITS-1:0]   res_data [TILE_COUNT];
  logic [TESTER_BITS:0]     stat_tests [TILE_COUNT];
  logic                     stat_replay [TILE_COUNT];
  logic [3:0]               scan_out [TILE_COUNT];

  // Stream and groups
  logic [TRI_BITS-1:0] entry_tri [MAX_ENTRIES];
  int                  entry_group [MAX_ENTRIES];
  bit                  entry_null [MAX_ENTRIES];
  bit                  entry_last [MAX_ENTRIES];
  int                  entry_phase [MAX_ENTRIES];
  int                  entries;

  logic [3:0]          group_id [MAX_GROUPS];
  bit                  group_slot [MAX_GROUPS];
  int                  group_last [MAX_GROUPS];
  bit                  ray_live [MAX_GROUPS][16];
  logic [RAY_BITS-1:0] ray_data [MAX_GROUPS][16];
  int                  groups;

  // Phases of steady traffic, replay bursts, result stalls, short groups, a mix
  int phase_groups [PHASES]       = '{24, 12, 12, 48, 24};
  int phase_length [PHASES]       = '{40, 30, 24, 3, 30};
  int phase_empty_pct [PHASES]    = '{5, 0, 5, 60, 10};
  int phase_replay_pct [PHASES]   = '{3, 2, 10, 30, 8};
  int phase_burst_pct [PHASES]    = '{0, 35, 5, 10, 10};
  int phase_hit_pct [PHASES]      = '{50, 50, 80, 100, 50};
  int phase_ready_pct [PHASES]    = '{100, 90, 30, 60, 70};
  int phase_stall_pct [PHASES]    = '{0, 0, 1, 3, 1};
  int phase_bubble_pct [PHASES]   = '{5, 0, 10, 5, 20};

  // Stimulus
  function automatic logic [31:0] pick_tmax();
    logic [31:0] special [16] = '{32'h0000_0000, 32'h0000_0001, 32'h3f80_0000, 32'h4000_0000,
                                  32'h4040_0000, 32'h47ff_ff00, 32'h47ff_feff, 32'h47ff_ff80,
                                  32'h4800_0000, 32'h477f_ff00, 32'h7f80_0000, 32'h7fc0_0000,
                                  32'h7f80_0001, 32'h8000_0000, 32'hff80_0000, 32'hbf80_0000};
    int choice;

    choice = $urandom_range(0, 99);
    if (choice < 20) begin
      return special[$urandom_range(0, 15)];
    end
    if (choice < 30) begin
      return {1'b1, 8'($urandom_range(100, 160)), 23'($urandom)};
    end
    return {1'b0, 8'($urandom_range(100, 150)), 23'($urandom)};
  endfunction

  function automatic logic [TRI_BITS-1:0] random_triangle();
    return {$urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [RAY_BITS-1:0] random_ray();
    return RAY_BITS'({$urandom, $urandom, $urandom, $urandom, $urandom});
  endfunction

  function automatic logic [15:0] coordinate(int low, int high);
    return 16'($urandom_range(0, high - low) + low);
  endfunction

  // For the real units we start rays near the z axis and aim them along it,
  // and make triangles that cover the axis, lie far beside it, or fall
  // anywhere in between.
  function automatic logic [RAY_BITS-1:0] real_ray();
    logic [RAY_BITS-1:0] value;
    value = '0;
    value[23:8]  = coordinate(-200, 200);
    value[39:24] = coordinate(-200, 200);
    value[55:40] = coordinate(-200, 200);
    value[57:56] = 2'd2;
    value[73:58] = coordinate(-800, 800);
    value[89:74] = coordinate(-800, 800);
    value[105:90] = 16'd16384;
    return value;
  endfunction

  function automatic logic [TRI_BITS-1:0] real_triangle(int kind);
    logic [TRI_BITS-1:0] value;
    logic [15:0]         depth;
    value = '0;
    depth = coordinate(1000, 20000);
    case (kind)
      0: begin
        value[47:0]    = {depth, coordinate(-20000, -15000), coordinate(-20000, -15000)};
        value[95:48]   = {depth, coordinate(-20000, -15000), coordinate(15000, 20000)};
        value[143:96]  = {depth, coordinate(15000, 20000), coordinate(-2000, 2000)};
      end
      1: begin
        value[47:0]    = {depth, 16'd25000, 16'd25000};
        value[95:48]   = {depth, 16'd25000, 16'd25100};
        value[143:96]  = {depth, 16'd25100, 16'd25000};
      end
      default: begin
        for (int vertex = 0; vertex < 3; vertex++) begin
          value[vertex*48 +: 48] = {depth, coordinate(-3000, 3000), coordinate(-3000, 3000)};
        end
      end
    endcase
    return value;
  endfunction

  task automatic add_group(int phase);
    int group;
    int length;
    bit empty;

    group  = groups;
    length = $urandom_range(1, phase_length[phase]);
    empty  = $urandom_range(0, 99) < phase_empty_pct[phase];
    groups++;
    group_id[group]   = 4'(group);
    group_slot[group] = group[0];
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      ray_live[group][lane] = $urandom_range(0, 99) < 90;
      ray_data[group][lane] = real_units ? real_ray() : random_ray();
      ray_data[group][lane][7:0] = {4'(group), 4'(lane)};
      ray_data[group][lane][137:106] = pick_tmax();
    end

    if (empty) begin
      length = 1;
    end
    for (int i = 0; i < length; i++) begin
      int index;
      logic [15:0] replays;
      logic [15:0] hits;

      index = entries;
      entries++;
      entry_group[index] = group;
      entry_phase[index] = phase;
      entry_null[index]  = empty;
      entry_last[index]  = i == length - 1;
      if (real_units) begin
        if ($urandom_range(0, 99) < phase_burst_pct[phase]) begin
          entry_tri[index] = real_triangle(0);
        end else if ($urandom_range(0, 99) < 4 * phase_replay_pct[phase]) begin
          entry_tri[index] = real_triangle(2);
        end else begin
          entry_tri[index] = real_triangle(1);
        end
      end else begin
        if ($urandom_range(0, 99) < phase_burst_pct[phase]) begin
          replays = '1;
        end else begin
          for (int lane = 0; lane < 16; lane++) begin
            replays[lane] = $urandom_range(0, 99) < phase_replay_pct[phase];
          end
        end
        for (int lane = 0; lane < 16; lane++) begin
          hits[lane] = $urandom_range(0, 99) < phase_hit_pct[phase];
        end
        entry_tri[index] = random_triangle();
        entry_tri[index][15:0]  = replays;
        entry_tri[index][31:16] = hits;
      end
      entry_tri[index][159:144] = 16'(index + 1);
    end
    group_last[group] = entries - 1;
  endtask

  // Expected counts and filter values
  longint expected_tests [TILE_COUNT];

  function automatic bit tested(int index, int lane);
    int group;

    group = entry_group[index];
    return !entry_null[index] && ray_live[group][lane] && !ray_data[group][lane][137];
  endfunction

  task automatic count_tests();
    for (int tile = 0; tile < TILE_COUNT; tile++) begin
      expected_tests[tile] = 0;
      for (int index = 0; index < entries; index++) begin
        for (int tester = 0; tester < T; tester++) begin
          if (!entry_null[index] && ray_live[entry_group[index]][T * tile + tester]) begin
            expected_tests[tile]++;
          end
        end
      end
    end
  endtask

  // tq and far-off from real arithmetic on tmax
  function automatic real value_of(logic [31:0] tmax);
    if (tmax[30:23] == 8'h00) begin
      return real'(tmax[22:0]) * 2.0 ** -149.0;
    end
    return (1.0 + real'(tmax[22:0]) / 8388608.0) * 2.0 ** (real'(tmax[30:23]) - 127.0);
  endfunction

  function automatic bit far_off_of(logic [31:0] tmax);
    return tmax[30:23] == 8'hff || value_of(tmax) >= 131070.0;
  endfunction

  function automatic logic [15:0] tq_of(logic [31:0] tmax);
    return 16'($rtoi(value_of(tmax) / 2.0) + 1);
  endfunction

  // Tiles
  for (genvar k = 0; k < TILE_COUNT; k++) begin : g_tile
    rtt_tile u_tile (
      .clk          (clk),
      .rst_n        (rst_n),
      .bc_valid     (bc_valid),
      .bc_seq       (bc_seq),
      .bc_epoch     (bc_epoch),
      .bc_slot      (bc_slot),
      .bc_group     (bc_group),
      .bc_null      (bc_null),
      .bc_end       (bc_end),
      .bc_tri       (bc_tri),
      .rl_valid     (rl_valid),
      .rl_tester    (rl_tester),
      .rl_slot      (rl_slot),
      .rl_live      (rl_live[k]),
      .rl_ray       (rl_ray[k]),
      .refuse_valid (refuse_valid[k]),
      .refuse_seq   (refuse_seq[k]),
      .refuse_epoch (refuse_epoch[k]),
      .room         (room[k]),
      .res_valid    (res_valid[k]),
      .res_ready    (res_ready[k]),
      .res_end      (res_end[k]),
      .res_data     (res_data[k]),
      .stat_tests   (stat_tests[k]),
      .stat_replay  (stat_replay[k]),
      .scan_en      (1'b0),
      .scan_in      (4'h0),
      .scan_out     (scan_out[k])
    );
  end

  // Hub model
  int               cycle;
  int               read_index;
  logic [1:0]       epoch;
  int               done_index;
  bit               rewinding;
  int               resume_cycle;
  int               drain_left;
  int               drain_index;
  logic [1:0]       drain_epoch;
  int               history_index [HISTORY];
  bit               history_valid [HISTORY];
  logic [1:0]       history_epoch [HISTORY];
  int               load_group;
  int               load_step;
  int               ready_cycle [MAX_GROUPS];
  int               current_phase;
  int               broadcasts;
  int               rewinds;
  int               refusals;
  bit               room_before [TILE_COUNT];

  typedef struct {
    int         tile;
    int         index;
    logic [1:0] epoch;
  } refusal_t;

  refusal_t         refusals_seen [$];
  bit               refused_once [TILE_COUNT];
  int               refused_serial [TILE_COUNT];

  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    $fatal(1, "tile bench failed");
  endfunction

  function automatic bit group_ready(int index);
    int group;

    group = entry_group[index];
    return group < load_group && ready_cycle[group] <= cycle;
  endfunction

  task automatic send(int index, logic [1:0] send_epoch);
    int group;

    group = entry_group[index];
    bc_valid <= 1'b1;
    bc_seq   <= SEQ_BITS'(index);
    bc_epoch <= send_epoch;
    bc_slot  <= group_slot[group];
    bc_group <= group_id[group];
    bc_null  <= entry_null[index];
    bc_end   <= entry_last[index];
    bc_tri   <= entry_null[index] ? random_triangle() : entry_tri[index];
    history_valid[cycle % HISTORY] = 1'b1;
    history_index[cycle % HISTORY] = index;
    history_epoch[cycle % HISTORY] = send_epoch;
    current_phase = entry_phase[index];
    broadcasts++;
  endtask

  task automatic idle_broadcast();
    bc_valid <= 1'b0;
    bc_seq   <= 6'($urandom);
    bc_epoch <= 2'($urandom);
    bc_slot  <= 1'($urandom);
    bc_group <= 4'($urandom);
    bc_null  <= 1'($urandom);
    bc_end   <= 1'($urandom);
    bc_tri   <= random_triangle();
    history_valid[cycle % HISTORY] = 1'b0;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle       = 0;
      read_index  = 0;
      epoch       = 0;
      done_index  = 0;
      rewinding   = 0;
      drain_left  = 0;
      load_group  = 0;
      load_step   = 0;
      broadcasts  = 0;
      rewinds     = 0;
      refusals    = 0;
      current_phase = 0;
      for (int h = 0; h < HISTORY; h++) begin
        history_valid[h] = 1'b0;
      end
      for (int k = 0; k < TILE_COUNT; k++) begin
        room_before[k]  = 1'b0;
        refused_once[k] = 1'b0;
      end
      idle_broadcast();
      rl_valid <= 1'b0;
    end else begin
      int refused;
      int slot;
      int serial;
      bit all_room;

      cycle++;
      refused  = -1;
      slot     = (cycle - REFUSAL_LATENCY + HISTORY) % HISTORY;
      all_room = 1'b1;

      // Refusals, each checked against the entry sent twelve cycles before it
      for (int k = 0; k < TILE_COUNT; k++) begin
        if (refuse_valid[k]) begin
          refusals++;
          if (!history_valid[slot] || SEQ_BITS'(history_index[slot]) != refuse_seq[k] ||
              history_epoch[slot] != refuse_epoch[k]) begin
            fail($sformatf("tile %0d refused seq %0d epoch %0d out of step", k, refuse_seq[k], refuse_epoch[k]));
          end
          if (room_before[k]) begin
            fail($sformatf("tile %0d refused while it reported room", k));
          end

          // After a refusal a tile drops the rest of that epoch, so it never
          // refuses twice in one epoch. We number epochs by the rewinds before them.
          serial = rewinds - int'(2'(epoch - refuse_epoch[k]));
          if (refused_once[k] && refused_serial[k] == serial) begin
            fail($sformatf("tile %0d refused twice in epoch %0d", k, refuse_epoch[k]));
          end
          refused_once[k]   = 1'b1;
          refused_serial[k] = serial;
          if (directed) begin
            refusals_seen.push_back('{k, history_index[slot], refuse_epoch[k]});
          end else if (refuse_epoch[k] == epoch) begin
            refused = history_index[slot];
          end
        end
        room_before[k] = room[k];
        all_room &= room[k];
      end

      // The directed cases drive the stream and the ray loads themselves
      if (!directed) begin
        // Rewind to the first refusal of the current epoch. The entries already
        // read go out in the old epoch, and sometimes we send the refused entry
        // once more in its old epoch, which every tile must drop.
        if (refused >= 0) begin
          rewinds++;
          drain_index = $urandom_range(0, 99) < 30 ? refused : read_index;
          drain_epoch = epoch;
          drain_left  = $urandom_range(0, 3);
          epoch       = epoch + 1'b1;
          read_index  = refused;
          if (done_index < refused) begin
            done_index = refused;
          end
          rewinding    = 1'b1;
          resume_cycle = cycle + drain_left + 1;
        end

        // Entries past their refusal in the current epoch are done in every tile
        if (history_valid[slot] && history_epoch[slot] == epoch && done_index < history_index[slot] + 1) begin
          done_index = history_index[slot] + 1;
        end

        // Ray loads into a free slot, one tester per cycle in every tile
        rl_valid <= 1'b0;
        rl_tester <= TESTER_BITS'($urandom);
        rl_slot <= 1'($urandom);
        for (int k = 0; k < TILE_COUNT; k++) begin
          rl_live[k] <= 1'($urandom);
          rl_ray[k] <= random_ray();
        end
        if (load_group < groups && (load_step > 0 || load_group < 2 || group_last[load_group - 2] < done_index)) begin
          rl_valid  <= 1'b1;
          rl_tester <= TESTER_BITS'(load_step);
          rl_slot   <= group_slot[load_group];
          for (int k = 0; k < TILE_COUNT; k++) begin
            rl_live[k] <= ray_live[load_group][T * k + load_step];
            rl_ray[k]  <= ray_data[load_group][T * k + load_step];
          end
          if (load_step == T - 1) begin
            ready_cycle[load_group] = cycle + 2;
            load_group++;
            load_step = 0;
          end else begin
            load_step++;
          end
        end

        // Broadcast
        if (drain_left > 0) begin
          drain_left--;
          if (drain_index < entries && group_ready(drain_index)) begin
            send(drain_index, drain_epoch);
            drain_index++;
          end else begin
            idle_broadcast();
          end
        end else if (rewinding) begin
          if (cycle >= resume_cycle && all_room) begin
            rewinding = 1'b0;
          end
          idle_broadcast();
        end else if (read_index < entries && group_ready(read_index) &&
                     $urandom_range(0, 99) >= phase_bubble_pct[current_phase]) begin
          send(read_index, epoch);
          read_index++;
        end else begin
          idle_broadcast();
        end
      end
    end
  end

  // Result back pressure, with long stalls in some phases. The directed
  // cases hold and release results themselves.
  int stall_left [TILE_COUNT];

  always @(posedge clk) begin
    for (int k = 0; k < TILE_COUNT && !directed; k++) begin
      if (!rst_n) begin
        stall_left[k] = 0;
        res_ready[k] <= 1'b0;
      end else if (stall_left[k] > 0) begin
        stall_left[k]--;
        res_ready[k] <= 1'b0;
      end else if ($urandom_range(0, 999) < 10 * phase_stall_pct[current_phase]) begin
        stall_left[k] = $urandom_range(50, 300);
        res_ready[k] <= 1'b0;
      end else begin
        res_ready[k] <= $urandom_range(0, 99) < phase_ready_pct[current_phase];
      end
    end
  end

  // Checks and coverage of each tile
  longint tests_seen [TILE_COUNT];
  longint replays_seen [TILE_COUNT];
  int     replays_out [TILE_COUNT];
  int     replays_in [TILE_COUNT];
  int     queue_level [TILE_COUNT];
  int     cover_refuse_full [TILE_COUNT];
  int     cover_refuse_end [TILE_COUNT];
  int     cover_skip_refused [TILE_COUNT];
  int     cover_skip_ahead [TILE_COUNT];
  int     cover_double [TILE_COUNT];
  int     cover_queue_full [TILE_COUNT];
  int     cover_end_full [TILE_COUNT];
  int     cover_res_stall [TILE_COUNT];
  int     cover_spare [TILE_COUNT];
  int     cover_hits [TILE_COUNT];

  int     ends_sent [TILE_COUNT];
  bit     finishing;
  int     tiles_checked;

  // Verdicts seen at the testers, -1 until seen, then 0 settled or 1 replay
  int     verdict [TILE_COUNT][MAX_ENTRIES][T];

  function automatic bit all_ended();
    for (int k = 0; k < TILE_COUNT; k++) begin
      if (ends_sent[k] != groups) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  for (genvar k = 0; k < TILE_COUNT; k++) begin : g_check
    int                     scan;
    int                     next_end;
    int                     inflight [$];
    logic [RESULT_BITS-1:0] hit_data [$];
    int                     hit_entry [$];
    bit                     checked;
    logic                   held_valid;
    logic                   held_end;
    logic [RESULT_BITS-1:0] held_data;
    int                     verdict_cycle;
    bit                     accepted [MAX_ENTRIES];

    // Tester inputs, two edges after the entry was sent, and verdicts ten later
    for (genvar t = 0; t < T; t++) begin : g_tester
      localparam int LANE = T * k + t;
      int tester_cycle;

      always @(posedge clk) begin
        if (!rst_n) begin
          tester_cycle = 0;
          for (int index = 0; index < MAX_ENTRIES; index++) begin
            verdict[k][index][t] = -1;
          end
        end else begin
          int slot;
          int index;
          bit expected;
          logic [RAY_BITS-1:0] ray;

          tester_cycle++;
          slot  = (tester_cycle - 2 + HISTORY) % HISTORY;
          index = history_index[slot];
          expected = history_valid[slot] && tested(index, LANE);
          if (g_tile[k].u_tile.g_tester[t].u_tester.in_valid != expected) begin
            fail($sformatf("tile %0d tester %0d in_valid %0d, expected %0d", k, t,
                           g_tile[k].u_tile.g_tester[t].u_tester.in_valid, expected));
          end
          if (expected) begin
            ray = ray_data[entry_group[index]][LANE];
            if (g_tile[k].u_tile.g_tester[t].u_tester.in_tri != entry_tri[index] ||
                g_tile[k].u_tile.g_tester[t].u_tester.in_ray != ray) begin
              fail($sformatf("tile %0d tester %0d got the wrong triangle or ray for entry %0d", k, t, index));
            end
            if (g_tile[k].u_tile.g_tester[t].u_tester.in_far_off != far_off_of(ray[137:106])) begin
              fail($sformatf("tile %0d tester %0d far-off %0d for tmax %h", k, t,
                             g_tile[k].u_tile.g_tester[t].u_tester.in_far_off, ray[137:106]));
            end
            if (!far_off_of(ray[137:106]) && g_tile[k].u_tile.g_tester[t].u_tester.in_tq != tq_of(ray[137:106])) begin
              fail($sformatf("tile %0d tester %0d tq %0d for tmax %h, expected %0d", k, t,
                             g_tile[k].u_tile.g_tester[t].u_tester.in_tq, ray[137:106], tq_of(ray[137:106])));
            end
          end

          slot  = (tester_cycle - 12 + HISTORY) % HISTORY;
          index = history_index[slot];
          expected = history_valid[slot] && tested(index, LANE);
          if (g_tile[k].u_tile.g_tester[t].u_tester.out_valid != expected) begin
            fail($sformatf("tile %0d tester %0d out_valid out of step", k, t));
          end
          if (expected) begin
            int seen;

            seen = int'(g_tile[k].u_tile.g_tester[t].u_tester.out_replay);
            if (verdict[k][index][t] >= 0 && verdict[k][index][t] != seen) begin
              fail($sformatf("tile %0d tester %0d changed its verdict on entry %0d", k, t, index));
            end
            if (!real_units && seen != int'(entry_tri[index][LANE])) begin
              fail($sformatf("tile %0d tester %0d verdict %0d on entry %0d", k, t, seen, index));
            end
            verdict[k][index][t] = seen;
          end
        end
      end
    end

    // The next replay in stream order
    function automatic int next_replay();
      while (scan < entries * T) begin
        int index;
        int tester;

        index  = scan / T;
        tester = scan % T;
        scan++;
        if (tested(index, T * k + tester)) begin
          if (verdict[k][index][tester] < 0) begin
            fail($sformatf("tile %0d replayed past entry %0d before testing it", k, index));
          end
          if (verdict[k][index][tester] == 1) begin
            return scan - 1;
          end
        end
      end
      fail($sformatf("tile %0d replayed beyond the stream", k));
      return -1;
    endfunction

    // Replays up to an entry, all of whose verdicts must be known
    function automatic int replays_through(int last);
      int count;

      count = 0;
      for (int index = 0; index <= last; index++) begin
        for (int tester = 0; tester < T; tester++) begin
          if (tested(index, T * k + tester)) begin
            if (verdict[k][index][tester] < 0) begin
              fail($sformatf("tile %0d ended a group before testing entry %0d", k, index));
            end
            count += verdict[k][index][tester];
          end
        end
      end
      return count;
    endfunction

    always @(posedge clk) begin
      if (!rst_n) begin
        scan = 0;
        next_end = 0;
        verdict_cycle = 0;
        for (int index = 0; index < MAX_ENTRIES; index++) begin
          accepted[index] = 1'b0;
        end
        ends_sent[k] = 0;
        checked = 1'b0;
        inflight.delete();
        hit_data.delete();
        hit_entry.delete();
        held_valid = 1'b0;
        tests_seen[k] = 0;
        replays_seen[k] = 0;
        replays_out[k] = 0;
        replays_in[k] = 0;
        queue_level[k] = 0;
        cover_refuse_full[k] = 0;
        cover_refuse_end[k] = 0;
        cover_skip_refused[k] = 0;
        cover_skip_ahead[k] = 0;
        cover_double[k] = 0;
        cover_queue_full[k] = 0;
        cover_end_full[k] = 0;
        cover_res_stall[k] = 0;
        cover_spare[k] = 0;
        cover_hits[k] = 0;
      end else begin
        int verdict_slot;

        // Entries accepted at the verdict, twelve edges after they were sent,
        // each exactly once
        verdict_cycle++;
        verdict_slot = (verdict_cycle - 12 + HISTORY) % HISTORY;
        if (g_tile[k].u_tile.u_stream.accept) begin
          int index;

          index = history_index[verdict_slot];
          if (!history_valid[verdict_slot] || SEQ_BITS'(index) != g_tile[k].u_tile.u_stream.verdict.seq) begin
            fail($sformatf("tile %0d accepted seq %0d out of step", k, g_tile[k].u_tile.u_stream.verdict.seq));
          end
          if (accepted[index]) begin
            fail($sformatf("tile %0d accepted entry %0d twice", k, index));
          end
          accepted[index] = 1'b1;
        end

        // Replays into the exact unit in stream order, each exactly once
        if (g_tile[k].u_tile.u_exact.in_valid && g_tile[k].u_tile.u_exact.in_ready) begin
          int replay;
          int index;
          int lane;

          replay = next_replay();
          index  = replay / T;
          lane   = T * k + replay % T;
          if (g_tile[k].u_tile.u_exact.in_tri != entry_tri[index] ||
              g_tile[k].u_tile.u_exact.in_ray != ray_data[entry_group[index]][lane]) begin
            fail($sformatf("tile %0d replayed triangle %h ray %h, expected triangle %h ray %h", k,
                           g_tile[k].u_tile.u_exact.in_tri[159:144], g_tile[k].u_tile.u_exact.in_ray[7:0],
                           entry_tri[index][159:144], ray_data[entry_group[index]][lane][7:0]));
          end
          inflight.push_back(replay);
          replays_in[k]++;
        end

        // Answers of the exact unit, in order
        if (g_tile[k].u_tile.u_exact.out_valid && g_tile[k].u_tile.u_exact.out_ready) begin
          int replay;
          int index;
          logic [7:0] ray_id;
          logic [RESULT_BITS-1:0] data;

          if (inflight.size() == 0) begin
            fail($sformatf("tile %0d exact unit answered no replay", k));
          end
          replay = inflight.pop_front();
          index  = replay / T;
          ray_id = ray_data[entry_group[index]][T * k + replay % T][7:0];
          data   = {g_tile[k].u_tile.u_exact.out_ray_id, g_tile[k].u_tile.u_exact.out_tri_id,
                    g_tile[k].u_tile.u_exact.out_dist};
          if (data[55:32] != {ray_id, entry_tri[index][159:144]}) begin
            fail($sformatf("tile %0d exact unit answered %h, expected ray %h triangle %h", k, data[55:32],
                           ray_id, entry_tri[index][159:144]));
          end
          if (!real_units && (g_tile[k].u_tile.u_exact.out_hit != entry_tri[index][16 + ray_id[3:0]] ||
                              data[31:0] != (entry_tri[index][63:32] ^ {24'h0, ray_id}))) begin
            fail($sformatf("tile %0d exact unit answer %h differs from its stand-in rule", k, data));
          end
          replays_out[k]++;
          if (g_tile[k].u_tile.u_exact.out_hit) begin
            hit_data.push_back(data);
            hit_entry.push_back(index);
          end
        end

        // A result offered stays unchanged until taken
        if (held_valid && (!res_valid[k] || res_end[k] != held_end || res_data[k] != held_data)) begin
          fail($sformatf("tile %0d changed a result before it was taken", k));
        end
        held_valid = res_valid[k] && !res_ready[k];
        held_end   = res_end[k];
        held_data  = res_data[k];

        // Ends in group order behind all results of their replays, hits in order
        if (res_valid[k] && res_ready[k] && res_end[k]) begin
          if (next_end >= groups || res_data[k] != {group_id[next_end], 52'h0}) begin
            fail($sformatf("tile %0d sent end %h, expected the end of group %0d", k, res_data[k], next_end));
          end
          if (replays_out[k] < replays_through(group_last[next_end]) ||
              (hit_entry.size() > 0 && hit_entry[0] <= group_last[next_end])) begin
            fail($sformatf("tile %0d sent the end of group %0d ahead of its results", k, next_end));
          end
          next_end++;
          ends_sent[k] = next_end;
        end
        if (res_valid[k] && res_ready[k] && !res_end[k]) begin
          if (hit_data.size() == 0) begin
            fail($sformatf("tile %0d sent result %h that the exact unit never found", k, res_data[k]));
          end
          if (res_data[k] != hit_data[0]) begin
            fail($sformatf("tile %0d sent result %h, expected %h", k, res_data[k], hit_data[0]));
          end
          if (next_end < groups && group_last[next_end] < hit_entry[0]) begin
            fail($sformatf("tile %0d sent a result ahead of the end of group %0d", k, next_end));
          end
          void'(hit_data.pop_front());
          void'(hit_entry.pop_front());
          cover_hits[k]++;
        end

        queue_level[k] = int'(g_tile[k].u_tile.u_queue.count);
        tests_seen[k] += longint'(stat_tests[k]);
        replays_seen[k] += longint'(stat_replay[k]);

        // Room is exactly the free space for T replays and an end
        if (room[k] != (g_tile[k].u_tile.u_queue.count <= 4'(REPLAY_DEPTH - T) && !g_tile[k].u_tile.u_ends.full)) begin
          fail($sformatf("tile %0d room %0d does not match its queue and end FIFO", k, room[k]));
        end

        // Coverage
        if (g_tile[k].u_tile.u_stream.refuse) begin
          if (g_tile[k].u_tile.u_stream.verdict.last && g_tile[k].u_tile.u_stream.end_full) begin
            cover_refuse_end[k]++;
          end else begin
            cover_refuse_full[k]++;
          end
        end
        if (g_tile[k].u_tile.u_stream.verdict_valid && !g_tile[k].u_tile.u_stream.processed) begin
          if (g_tile[k].u_tile.u_stream.verdict.epoch != g_tile[k].u_tile.u_stream.current_epoch) begin
            cover_skip_ahead[k]++;
          end else if (g_tile[k].u_tile.u_stream.refused) begin
            cover_skip_refused[k]++;
          end
        end
        if (g_tile[k].u_tile.u_stream.accept && g_tile[k].u_tile.u_stream.replay_count == T) begin
          cover_double[k]++;
        end
        if (g_tile[k].u_tile.u_queue.count == 4'(REPLAY_DEPTH)) begin
          cover_queue_full[k]++;
        end
        if (g_tile[k].u_tile.u_ends.full) begin
          cover_end_full[k]++;
        end
        if (res_valid[k] && !res_ready[k]) begin
          cover_res_stall[k]++;
        end
        if (g_tile[k].u_tile.u_results.spare_valid) begin
          cover_spare[k]++;
        end
      end
    end

    // Everything sent, each replay answered and each group ended once
    task automatic finish_check();
      int total;

      total = replays_through(entries - 1);
      for (int index = 0; index < entries; index++) begin
        if (!accepted[index]) begin
          fail($sformatf("tile %0d never accepted entry %0d", k, index));
        end
      end
      if (tests_seen[k] != expected_tests[k]) begin
        fail($sformatf("tile %0d counted %0d tests, expected %0d", k, tests_seen[k], expected_tests[k]));
      end
      if (replays_out[k] != total || replays_seen[k] != longint'(total) || inflight.size() != 0) begin
        fail($sformatf("tile %0d finished %0d replays and counted %0d, expected %0d", k, replays_out[k],
                       replays_seen[k], total));
      end
      if (next_end != groups || hit_data.size() != 0 || res_valid[k]) begin
        fail($sformatf("tile %0d sent %0d of %0d ends with %0d results left", k, next_end, groups, hit_data.size()));
      end
    endtask

    always @(posedge clk) begin
      if (finishing && !checked) begin
        finish_check();
        checked = 1'b1;
        tiles_checked++;
      end
    end
  end

  // Clock gates of each tile, read at their enable pins
  // The triangle store writes place p of its ring of ten, counted from 0 at
  // reset, for an entry at the tester inputs that some tester of the tile
  // works on. A ray load registered at the pins is written into its tester's
  // slot a cycle later and its filter values a cycle after that. A replay
  // queue entry is written only when a push puts a replay at it, at the tail
  // and after it in tester order.
  localparam int STORE_PLACES = 10;

  int cover_store_skipped [TILE_COUNT];

  for (genvar k = 0; k < TILE_COUNT; k++) begin : g_gates
    typedef struct packed {
      logic                   valid;
      logic [TESTER_BITS-1:0] tester;
      logic                   slot;
    } load_t;

    logic [STORE_PLACES-1:0] store_enable;
    logic [T-1:0][1:0]       slot_enable;
    logic [T-1:0][1:0]       filter_enable;
    logic [REPLAY_DEPTH-1:0] entry_enable;
    int                      gate_cycle;
    bit                      known = 1'b0;
    load_t                   load_past [2];
    int                      tail;

    function automatic string describe_load(load_t load);
      if (!load.valid) begin
        return "no load";
      end
      return $sformatf("load for tester %0d slot %0d", load.tester, load.slot);
    endfunction

    for (genvar place = 0; place < STORE_PLACES; place++) begin : g_place
      assign store_enable[place] = g_tile[k].u_tile.u_stream.g_store[place].u_gate.enable;
    end

    for (genvar t = 0; t < T; t++) begin : g_tester
      for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        assign slot_enable[t][slot] = g_tile[k].u_tile.u_rays.g_tester[t].g_slot[slot].u_gate.enable;
        assign filter_enable[t][slot] = g_tile[k].u_tile.u_rays.g_tester[t].g_slot[slot].u_filter_gate.enable;
      end
    end

    for (genvar entry = 0; entry < REPLAY_DEPTH; entry++) begin : g_entry
      assign entry_enable[entry] = g_tile[k].u_tile.u_queue.g_entry[entry].u_gate.enable;
    end

    always @(posedge clk) begin
      logic                    push;
      logic [T-1:0]            replays;
      logic [REPLAY_DEPTH-1:0] written;
      int                      count;

      // Triangle store
      if (!rst_n) begin
        gate_cycle = 0;
        cover_store_skipped[k] = 0;
      end else if (known) begin
        int  history_slot;
        int  index;
        bit  worked;
        logic [STORE_PLACES-1:0] expected;

        gate_cycle++;
        history_slot = (gate_cycle - 2 + HISTORY) % HISTORY;
        index = history_index[history_slot];
        worked = 1'b0;
        for (int t = 0; t < T; t++) begin
          worked |= history_valid[history_slot] && tested(index, T * k + t);
        end
        expected = worked ? STORE_PLACES'(1) << ((gate_cycle - 1) % STORE_PLACES) : '0;
        if (store_enable !== expected) begin
          string entry;

          entry = "no tested entry";
          if (worked) begin
            entry = $sformatf("entry %0d", index);
          end
          fail($sformatf("tile %0d triangle store gates g_store[*].u_gate enable %b, expected %b for %s at place %0d",
                         k, store_enable, expected, entry, (gate_cycle - 1) % STORE_PLACES));
        end
        if (history_valid[history_slot] && !worked) begin
          cover_store_skipped[k]++;
        end
      end

      // Ray registers
      if (known) begin
        for (int t = 0; t < T; t++) begin
          for (int slot = 0; slot < 2; slot++) begin
            if (slot_enable[t][slot] !== (load_past[0].valid && load_past[0].tester == t && load_past[0].slot == slot)) begin
              fail($sformatf("tile %0d ray register gate g_tester[%0d].g_slot[%0d].u_gate enable %b, %s", k, t, slot,
                             slot_enable[t][slot], describe_load(load_past[0])));
            end
            if (filter_enable[t][slot] !== (load_past[1].valid && load_past[1].tester == t && load_past[1].slot == slot)) begin
              fail($sformatf("tile %0d filter gate g_tester[%0d].g_slot[%0d].u_filter_gate enable %b, %s", k, t, slot,
                             filter_enable[t][slot], describe_load(load_past[1])));
            end
          end
        end
      end
      load_past[1] = rst_n ? load_past[0] : '0;
      load_past[0] = rst_n ? '{valid: rl_valid, tester: rl_tester, slot: rl_slot} : '0;

      // Replay queue entries
      push = g_tile[k].u_tile.u_queue.push;
      replays = g_tile[k].u_tile.u_queue.push_replay;
      count = 0;
      written = '0;
      for (int t = 0; t < T; t++) begin
        if (replays[t]) begin
          written[(tail + count) % REPLAY_DEPTH] = push;
          count++;
        end
      end
      if (known && entry_enable !== written) begin
        fail($sformatf("tile %0d replay queue gates g_entry[*].u_gate enable %b, expected %b (push %b, replays %b, tail %0d)",
                       k, entry_enable, written, push, replays, tail));
      end
      tail = !rst_n ? 0 : push ? (tail + count) % REPLAY_DEPTH : tail;
      known = known || !rst_n;
    end
  end

  // Registered outputs of every tile hold their reset values in the cycle
  // after each reset edge, whatever the tile was doing when the reset came
  bit reset_edge = 1'b0;
  int reset_edges = 0;
  bit reset_met_refusal = 1'b0;

  always @(posedge clk) begin
    if (reset_edge) begin
      reset_edges++;
      for (int k = 0; k < TILE_COUNT; k++) begin
        if (refuse_valid[k] || !room[k] || res_valid[k] || stat_tests[k] != '0 || stat_replay[k]) begin
          fail($sformatf("tile %0d after a reset edge: refuse_valid %0d room %0d res_valid %0d stat_tests %0d stat_replay %0d",
                         k, refuse_valid[k], room[k], res_valid[k], stat_tests[k], stat_replay[k]));
        end
      end
    end
    if (!rst_n && g_tile[TILE_A].u_tile.u_stream.refuse) begin
      reset_met_refusal = 1'b1;
    end
    reset_edge = !rst_n;
  end

  // Directed cases
  // A case builds its stream before reset and then drives the pins at the
  // falling edge, one cycle per call of next_cycle, broadcast or load_rays.
  // Every replay of a case entry hits, so that each result holds a place on
  // the result path until we release it.
  localparam int TILE_A = 0;
  localparam int TILE_B = 1;
  localparam int HORIZON = 17;
  localparam int WAIT_LIMIT = 400;

  function automatic logic [15:0] lanes(int tile, logic [T-1:0] testers);
    return 16'(testers) << (T * tile);
  endfunction

  function automatic int case_group(bit slot);
    int group;

    group = groups;
    groups++;
    group_id[group]   = 4'(group);
    group_slot[group] = slot;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      ray_live[group][lane] = 1'b1;
      ray_data[group][lane] = random_ray();
      ray_data[group][lane][7:0] = {4'(group), 4'(lane)};
      ray_data[group][lane][137:106] = {1'b0, 8'($urandom_range(100, 150)), 23'($urandom)};
    end
    return group;
  endfunction

  function automatic int case_entry(int group, logic [15:0] replays, bit last);
    int index;

    index = entries;
    entries++;
    entry_group[index] = group;
    entry_phase[index] = 0;
    entry_null[index]  = 1'b0;
    entry_last[index]  = last;
    entry_tri[index]   = random_triangle();
    entry_tri[index][15:0]    = replays;
    entry_tri[index][31:16]   = 16'hffff;
    entry_tri[index][159:144] = 16'(index + 1);
    if (last) begin
      group_last[group] = index;
    end
    return index;
  endfunction

  task automatic next_cycle();
    @(negedge clk);
    idle_broadcast();
    rl_valid <= 1'b0;
  endtask

  task automatic idle(int count);
    repeat (count) next_cycle();
  endtask

  task automatic broadcast(int first, int last, logic [1:0] send_epoch);
    for (int index = first; index <= last; index++) begin
      @(negedge clk);
      send(index, send_epoch);
      rl_valid <= 1'b0;
    end
  endtask

  task automatic load_rays(int group);
    for (int tester = 0; tester < T; tester++) begin
      next_cycle();
      rl_valid  <= 1'b1;
      rl_tester <= TESTER_BITS'(tester);
      rl_slot   <= group_slot[group];
      for (int k = 0; k < TILE_COUNT; k++) begin
        rl_live[k] <= ray_live[group][T * k + tester];
        rl_ray[k]  <= ray_data[group][T * k + tester];
      end
    end
    idle(2);
  endtask

  task automatic rewind();
    epoch = epoch + 1'b1;
    rewinds++;
  endtask

  task automatic expect_refusal(int tile, int index, logic [1:0] refused_epoch);
    refusal_t seen;
    int       waited;

    waited = 0;
    while (refusals_seen.size() == 0) begin
      next_cycle();
      waited++;
      if (waited > 2 * REFUSAL_LATENCY) begin
        fail($sformatf("tile %0d did not refuse entry %0d in epoch %0d", tile, index, refused_epoch));
      end
    end
    seen = refusals_seen.pop_front();
    if (seen.tile != tile || seen.index != index || seen.epoch != refused_epoch) begin
      fail($sformatf("tile %0d refused entry %0d in epoch %0d, expected tile %0d entry %0d epoch %0d",
                     seen.tile, seen.index, seen.epoch, tile, index, refused_epoch));
    end
  endtask

  task automatic expect_no_refusal();
    if (refusals_seen.size() != 0) begin
      fail($sformatf("tile %0d refused entry %0d in epoch %0d unexpectedly", refusals_seen[0].tile,
                     refusals_seen[0].index, refusals_seen[0].epoch));
    end
  endtask

  task automatic expect_queue(int tile, int level);
    if (queue_level[tile] != level) begin
      fail($sformatf("tile %0d holds %0d replays, the case needs %0d", tile, queue_level[tile], level));
    end
  endtask

  // Each result taken from a tile whose exact unit has stopped lets one
  // answer out of the exact unit and one replay out of the queue.
  task automatic release_results(int tile, int count);
    repeat (count) begin
      int waited;

      waited = 0;
      while (!res_valid[tile]) begin
        next_cycle();
        waited++;
        if (waited > WAIT_LIMIT) begin
          fail($sformatf("tile %0d offered no result to release", tile));
        end
      end
      res_ready[tile] <= 1'b1;
      next_cycle();
      res_ready[tile] <= 1'b0;
    end
  endtask

  function automatic bit every_room();
    for (int k = 0; k < TILE_COUNT; k++) begin
      if (!room[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Room in every tile, as the hub waits for it after a rewind
  task automatic make_room();
    int waited;

    for (int k = 0; k < TILE_COUNT; k++) begin
      if (queue_level[k] > REPLAY_DEPTH - T) begin
        release_results(k, queue_level[k] - (REPLAY_DEPTH - T));
      end
    end
    waited = 0;
    while (!every_room()) begin
      next_cycle();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("no room in every tile after the rewind");
      end
    end
  endtask

  task automatic finish_case();
    int waited;

    for (int k = 0; k < TILE_COUNT; k++) begin
      res_ready[k] <= 1'b1;
    end

    // A tile that lost an entry never ends its group, and the final checks
    // then name what it missed
    waited = 0;
    while (!all_ended() && waited < 10 * WAIT_LIMIT) begin
      next_cycle();
      waited++;
    end
    idle(100);
    finishing = 1'b1;
    while (tiles_checked != TILE_COUNT) begin
      next_cycle();
    end
    expect_no_refusal();
  endtask

  // Epoch wrap. Tile A refuses the group's last entry in epoch 0, and tile B
  // then refuses entries 1 to 4 of the group, one in each epoch. The reader
  // is held after entry 4 of every rewound stream, so tile A sees entries of
  // epochs 1 to 3 but never its own next entry, until the fourth rewind
  // brings the epoch back to 0 and the group's last entry comes again.
  function automatic void epoch_wrap_stream();
    int filler;
    int group;

    // Tile A fills its queue and tile B leaves room for one entry
    filler = case_group(1'b0);
    for (int i = 0; i < 5; i++) begin
      void'(case_entry(filler, lanes(TILE_A, 2'b11) | lanes(TILE_B, 2'b11), 1'b0));
    end
    void'(case_entry(filler, lanes(TILE_A, 2'b11) | lanes(TILE_B, 2'b01), 1'b0));
    void'(case_entry(filler, lanes(TILE_A, 2'b01), 1'b1));

    group = case_group(1'b1);
    for (int i = 0; i < 5; i++) begin
      void'(case_entry(group, lanes(TILE_B, 2'b11), 1'b0));
    end
    void'(case_entry(group, lanes(TILE_A, 2'b11), 1'b1));
  endfunction

  task automatic epoch_wrap_run();
    int first;
    int last;

    first = group_last[0] + 1;
    last  = group_last[1];

    // Tiles A and B hold their results, so that their exact units stop with
    // five replays each, and the queues keep what is left
    for (int k = 0; k < TILE_COUNT; k++) begin
      res_ready[k] <= k != TILE_A && k != TILE_B;
    end
    load_rays(0);
    load_rays(1);
    broadcast(0, 3, 2'd0);
    idle(200);
    expect_queue(TILE_A, 3);
    expect_queue(TILE_B, 3);
    broadcast(4, first - 1, 2'd0);
    idle(HORIZON);
    expect_queue(TILE_A, REPLAY_DEPTH);
    expect_queue(TILE_B, REPLAY_DEPTH - T);
    expect_no_refusal();

    // Epoch 0. The hub ignores tile A's refusal, which comes after the rewind.
    broadcast(first, last, 2'd0);
    expect_refusal(TILE_B, first + 1, 2'd0);
    rewind();
    expect_refusal(TILE_A, last, 2'd0);

    // Epochs 1 to 3, each held after entry 4
    for (int step = 1; step <= 3; step++) begin
      make_room();
      broadcast(first + step, last - 1, epoch);
      expect_refusal(TILE_B, first + step + 1, epoch);
      rewind();
    end

    // Epoch 0 again
    make_room();
    $display("case epoch_wrap: tile A waits for entry %0d in epoch %0d, refused %0d, before epoch %0d",
             g_tile[TILE_A].u_tile.u_stream.next_seq, g_tile[TILE_A].u_tile.u_stream.current_epoch,
             g_tile[TILE_A].u_tile.u_stream.refused, epoch);
    broadcast(last - 1, last, epoch);
    finish_case();
  endtask

  // Register reuse. Tile B's replays of group 0 wait in its queue, which the
  // exact unit drains at one replay in 16 cycles, while slot 0 passes the
  // rewind horizon and is loaded with group 2. Each replay must still reach
  // the exact unit with the ray it was tested with.
  function automatic void register_reuse_stream();
    int group;

    group = case_group(1'b0);
    for (int i = 0; i < 3; i++) begin
      void'(case_entry(group, lanes(TILE_B, 2'b11), i == 2));
    end
    group = case_group(1'b1);
    void'(case_entry(group, '0, 1'b1));
    group = case_group(1'b0);
    void'(case_entry(group, lanes(TILE_B, 2'b11), 1'b1));
  endfunction

  task automatic register_reuse_run();
    int waiting;

    for (int k = 0; k < TILE_COUNT; k++) begin
      res_ready[k] <= 1'b1;
    end
    load_rays(0);
    load_rays(1);
    broadcast(0, group_last[1], 2'd0);
    idle(HORIZON);
    expect_no_refusal();
    load_rays(2);
    waiting = 3 * T - replays_in[TILE_B];
    if (waiting == 0) begin
      fail("no replay of group 0 waited while its ray register was reloaded");
    end
    $display("case register_reuse: %0d of %0d replays of group 0 wait after slot 0 took group 2",
             waiting, 3 * T);
    broadcast(group_last[2], group_last[2], 2'd0);
    finish_case();
  endtask

  // Reset at a refusal. Tile A holds its results until its queue is full and
  // it refuses an entry, and the core reset arrives at the edge that would
  // register that refusal.
  function automatic void reset_refusal_stream();
    int group;

    group = case_group(1'b0);
    for (int i = 0; i < 12; i++) begin
      void'(case_entry(group, lanes(TILE_A, 2'b11), i == 11));
    end
  endfunction

  task automatic reset_refusal_run();
    int index;
    int edges;
    int refused;

    for (int k = 0; k < TILE_COUNT; k++) begin
      res_ready[k] <= k != TILE_A;
    end
    load_rays(0);
    index = 0;
    while (!g_tile[TILE_A].u_tile.u_stream.refuse) begin
      if (index < entries) begin
        broadcast(index, index, 2'd0);
        index++;
      end else begin
        next_cycle();
      end
      if (cycle > WAIT_LIMIT) begin
        fail("tile A never refused");
      end
    end
    edges = reset_edges;
    refused = int'(g_tile[TILE_A].u_tile.u_stream.verdict.seq);
    rst_n = 1'b0;
    idle(3);
    rst_n = 1'b1;
    idle(4);
    if (!reset_met_refusal || reset_edges - edges < 3) begin
      fail("the reset did not meet tile A's refusal");
    end
    expect_no_refusal();
    $display("case reset_refusal: reset at tile A's refusal of entry %0d, %0d edges checked", refused,
             reset_edges - edges);
  endtask

  // Run
  task automatic check_cover(string name, int counts [TILE_COUNT], bit every_tile);
    int total;
    string line;

    total = 0;
    line  = "";
    for (int k = 0; k < TILE_COUNT; k++) begin
      total += counts[k];
      line = {line, $sformatf(" %0d", counts[k])};
      if (every_tile && counts[k] == 0) begin
        fail($sformatf("tile %0d never covered %s", k, name));
      end
    end
    $display("cover %-26s%s", name, line);
    if (total == 0) begin
      fail($sformatf("nothing covered %s", name));
    end
  endtask

  initial begin
    real_units = $test$plusargs("real_units");
    directed = $value$plusargs("case=%s", case_name);
    finishing = 1'b0;
    tiles_checked = 0;
    groups  = 0;
    entries = 0;
    if (directed) begin
      if (real_units) begin
        fail("the directed cases run with the stand-in units only");
      end
      case (case_name)
        "epoch_wrap": epoch_wrap_stream();
        "register_reuse": register_reuse_stream();
        "reset_refusal": reset_refusal_stream();
        default: fail($sformatf("no directed case %s", case_name));
      endcase
    end else begin
      for (int phase = 0; phase < PHASES; phase++) begin
        for (int g = 0; g < phase_groups[phase]; g++) begin
          add_group(phase);
        end
      end
    end
    count_tests();
    if (directed) begin
      $display("stream of %0d entries in %0d groups for case %s", entries, groups, case_name);
    end else if (real_units) begin
      $display("stream of %0d entries in %0d groups for the real units", entries, groups);
    end else begin
      $display("stream of %0d entries in %0d groups for the stand-in units", entries, groups);
    end

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    if (!directed) begin
      while (!(done_index == entries && all_ended())) begin
        @(posedge clk);
        if (cycle > CYCLE_LIMIT) begin
          fail($sformatf("no finish after %0d cycles, %0d of %0d entries done", CYCLE_LIMIT, done_index, entries));
        end
      end
      repeat (200) @(posedge clk);
      finishing = 1'b1;
      while (tiles_checked != TILE_COUNT) begin
        @(posedge clk);
      end

      check_cover("refusal, queue full", cover_refuse_full, 1'b1);
      check_cover("refusal, end FIFO full", cover_refuse_end, 1'b0);
      check_cover("skip after refusal", cover_skip_refused, 1'b1);
      check_cover("skip when ahead", cover_skip_ahead, 1'b1);
      check_cover("all testers replay", cover_double, 1'b1);
      check_cover("queue full", cover_queue_full, 1'b1);
      check_cover("end FIFO full", cover_end_full, 1'b0);
      check_cover("result stall", cover_res_stall, 1'b1);
      check_cover("spare result entry", cover_spare, 1'b1);
      check_cover("hits sent", cover_hits, 1'b1);
      check_cover("store shut for an entry", cover_store_skipped, 1'b1);
      $display("tile bench passed: %0d cycles, %0d broadcasts, %0d refusals, %0d rewinds",
               cycle, broadcasts, refusals, rewinds);
      $finish;
    end
  end

  // Directed run, in a process of its own so that its pin writes stay
  // nonblocking as in the hub model
  always begin
    wait (directed && rst_n);
    case (case_name)
      "epoch_wrap": epoch_wrap_run();
      "reset_refusal": reset_refusal_run();
      default: register_reuse_run();
    endcase
    $display("tile bench passed: case %s, %0d cycles, %0d broadcasts, %0d refusals, %0d rewinds",
             case_name, cycle, broadcasts, refusals, rewinds);
    $finish;
  end

endmodule
