// Round-robin choice among the tile buffers, and the hit table read port
//
// Each cycle we pick one tile buffer head, in strict round robin. A group
// end is taken at once, as it needs no table read. A result needs the read
// port for the next cycle, and so does a retire read of a hit; when both
// ask, the port alternates between them. A retire read of a miss needs no
// port.
module alloa_result_arbiter
  import alloa_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [TILES-1:0]                   head_valid,
  input  logic [TILES-1:0]                   head_end,
  input  logic [TILES-1:0][RESULT_BITS-1:0]  head_data,
  output logic [TILES-1:0]                   pop,

  output logic                               commit_valid,
  output logic                               end_valid,
  output logic [RESULT_BITS-1:0]             winner_data,

  input  logic                               retire_request,
  input  logic                               retire_needs_port,
  output logic                               retire_grant
);

  logic [TILES-2:0] last_winner;
  logic [TILES-1:0] after_last;
  logic [TILES-1:0] upper_request;
  logic [TILES-1:0] winner;
  logic [TILES-2:0] winner_code;
  logic             any_valid;
  logic             winner_end;
  logic             commit_request;
  logic             port_contest;
  logic             commit_grant;
  logic             retire_turn;

  // Round-robin winner
  // last_winner holds the last winner as a thermometer code, with bit i set
  // when that tile's number is i or lower, so the tiles above it are the code
  // shifted up by one. The last tile needs no bit. The prefix OR that builds
  // the code sits before the register, off the winner's path.
  assign after_last = {last_winner, 1'b0};

  assign upper_request = head_valid & after_last;

  always_comb begin
    winner = '0;
    for (int i = TILES - 1; i >= 0; i--) begin
      if (head_valid[i]) begin
        winner = '0;
        winner[i] = 1'b1;
      end
    end
    for (int i = TILES - 1; i >= 0; i--) begin
      if (upper_request[i]) begin
        winner = '0;
        winner[i] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < TILES - 1; i++) begin
      winner_code[i] = |(winner & TILES'((2 << i) - 1));
    end
  end

  always_comb begin
    winner_data = '0;
    for (int i = 0; i < TILES; i++) begin
      winner_data = winner_data | ({RESULT_BITS{winner[i]}} & head_data[i]);
    end
  end

  assign any_valid = |head_valid;
  assign winner_end = |(winner & head_end);

  // Read port
  assign commit_request = any_valid && !winner_end;
  assign port_contest = commit_request && retire_request && retire_needs_port;
  assign commit_grant = commit_request && !(port_contest && retire_turn);
  assign retire_grant = retire_request && !(retire_needs_port && commit_grant);

  assign commit_valid = commit_grant;
  assign end_valid = any_valid && winner_end;
  assign pop = (commit_grant || end_valid) ? winner : '0;

  // Strict order: from the cycle a tile's head is valid until it is popped,
  // no other tile is served twice. The order shows at no port of the top, so
  // it is asserted here, where every bench that holds the arbiter checks it.
  // Synthesis drops the assertion and the flags that only it reads.
  logic [TILES-1:0][TILES-1:0] served_while_waiting;

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (!rst_n || !head_valid[tile] || pop[tile]) begin
        served_while_waiting[tile] <= '0;
      end else begin
        assert (!(|(served_while_waiting[tile] & pop)))
          else $error("result arbiter: a tile was served twice while the head of tile %0d waited", tile);
        served_while_waiting[tile] <= served_while_waiting[tile] | pop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_winner <= '0;
      retire_turn <= 1'b0;
    end else begin
      if (|pop) begin
        last_winner <= winner_code;
      end
      if (commit_grant) begin
        retire_turn <= 1'b1;
      end else if (retire_grant && retire_needs_port) begin
        retire_turn <= 1'b0;
      end
    end
  end

endmodule
