// Group end counting and retire reads of the hit table
//
// We count the ends of every group as they leave arbitration, and a group
// whose eighth end arrives joins a queue, so groups retire in the order their
// ends complete. The head group starts when we are idle and loads its live
// lanes and hit flags in the next cycle. We then take the live lanes one per
// cycle and read the table for lanes that hold a hit. A read starts only when
// the output queue has room for it, so read data never waits at the macro.
module alloa_retire
  import alloa_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              end_valid,
  input  logic [3:0]                        end_group,

  input  logic [(1 << RAY_ID_BITS)-1:0]     written,
  input  logic [(1 << RAY_ID_BITS)-1:0]     lane_live,

  output logic                              retire_request,
  output logic                              retire_needs_port,
  input  logic                              retire_grant,

  output logic                              read_valid,
  output logic [RAY_ID_BITS-1:0]            read_ray,

  output logic                              result_valid,
  output logic                              result_hit,
  output logic [RAY_ID_BITS-1:0]            result_ray,
  output logic                              result_last,

  input  logic [3:0]                        queue_used,
  output logic                              empty_free,
  output logic [3:0]                        empty_free_group
);

  localparam int COUNT_BITS = $clog2(TILES);

  logic [COUNT_BITS-1:0] end_count [GROUPS];
  logic                  end_valid_q;
  logic [3:0]            end_group_q;
  logic                  group_done;

  logic [3:0]            done_group [GROUPS];
  logic [4:0]            done_count;
  logic                  start;

  logic                  active;
  logic                  loaded;
  logic [3:0]            group;
  logic [15:0]           remaining;
  logic [15:0]           hit_mask;
  logic [15:0]           lowest;
  logic [3:0]            lowest_lane;
  logic                  last_lane;
  logic                  room;

  logic                  r0_valid;
  logic                  r0_hit;
  logic                  r0_last;
  logic [RAY_ID_BITS-1:0] r0_ray;

  // End counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid_q <= 1'b0;
    end else begin
      end_valid_q <= end_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (end_valid) begin
      end_group_q <= end_group;
    end
  end

  assign group_done = end_valid_q && end_count[end_group_q] == COUNT_BITS'(TILES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        end_count[g] <= '0;
      end
    end else if (end_valid_q) begin
      end_count[end_group_q] <= group_done ? '0 : end_count[end_group_q] + 1'b1;
    end
  end

  // Groups with every end, oldest first in entry 0
  //
  // A tile sends a group's end after all of its results, so the group's last
  // commit leaves arbitration before its last end and is written at the end
  // of the second cycle after that end. The end register, the queue and the
  // load cycle put the flag load one cycle later, and the first table read
  // later still, so we need not look for the group in the commit stages. A
  // shorter path from the ends to the load would have to.
  assign start = !active && done_count != 0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < GROUPS; i++) begin
      if (group_done && i == int'(done_count) - int'(start)) begin
        done_group[i] <= end_group_q;
      end else if (start && i < GROUPS - 1) begin
        done_group[i] <= done_group[(i + 1) % GROUPS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count <= '0;
    end else begin
      done_count <= done_count + 5'(group_done) - 5'(start);
    end
  end

  // Lane sequence of the retiring group
  assign lowest = remaining & (~remaining + 1'b1);
  assign last_lane = (remaining & ~lowest) == '0;

  always_comb begin
    lowest_lane = '0;
    for (int lane = 0; lane < 16; lane++) begin
      if (lowest[lane]) begin
        lowest_lane = lowest_lane | 4'(lane);
      end
    end
  end

  // Room in the output queue for every read in flight
  assign room = !(queue_used[3]
               || (queue_used[2] && (r0_valid || result_valid))
               || (queue_used[1] && r0_valid && result_valid));

  assign retire_request = active && loaded && remaining != '0 && room;
  assign retire_needs_port = |(lowest & hit_mask);

  // A group with no live lane frees once the results ahead of it are out
  assign empty_free = active && loaded && remaining == '0 && !r0_valid && !result_valid && !queue_used[0];
  assign empty_free_group = group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      loaded <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if ((retire_grant && last_lane) || empty_free) begin
        active <= 1'b0;
      end
      loaded <= active && !(retire_grant && last_lane) && !empty_free;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      group <= done_group[0];
    end
  end

  always_ff @(posedge clk) begin
    if (active && !loaded) begin
      remaining <= lane_live[group * 16 +: 16];
      hit_mask <= written[group * 16 +: 16];
    end else if (retire_grant) begin
      remaining <= remaining & ~lowest;
    end
  end

  // Read and result stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      r0_valid <= retire_grant;
      result_valid <= r0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_grant) begin
      r0_ray <= {group, lowest_lane};
      r0_hit <= retire_needs_port;
      r0_last <= last_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (r0_valid) begin
      result_ray <= r0_ray;
      result_hit <= r0_hit;
      result_last <= r0_last;
    end
  end

  assign read_valid = r0_valid && r0_hit;
  assign read_ray = r0_ray;

endmodule
