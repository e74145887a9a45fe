// Clock gates of the exact unit against its schedule, as seen from its ports
module exact_gates #(
  parameter bit STOP = 1'b0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic        in_ready,
  input logic        out_valid,
  input logic [16:0] enable
);

  // Gates in the order of enable
  localparam int UNIT = 0;
  localparam int INPUT = 1;
  localparam int OPERAND = 2;
  localparam int PRODUCT = 3;
  localparam int SHEAR_BASE = 4;
  localparam int SHEARED_A = 5;
  localparam int SHEARED_B = 6;
  localparam int SHEARED_C = 7;
  localparam int SUM = 8;
  localparam int EDGE_U = 9;
  localparam int EDGE_V = 10;
  localparam int EDGE_W = 11;
  localparam int CHAIN = 12;
  localparam int OUTPUT = 13;
  localparam int DIVISOR = 14;
  localparam int DIVIDE = 15;
  localparam int RESULT = 16;
  localparam int GATES = 17;
  localparam int TURN = 16;
  localparam int RESULT_AGE = 2 * TURN + 3;

  localparam string GATE_NAME [GATES] = '{
    "u_gate_unit", "u_gate_input", "u_gate_operand", "u_gate_product", "u_gate_shear_base",
    "u_gate_sheared_a", "u_gate_sheared_b", "u_gate_sheared_c", "u_gate_sum", "u_gate_edge_u",
    "u_gate_edge_v", "u_gate_edge_w", "u_gate_chain", "u_gate_output", "u_divide.u_gate_divisor",
    "u_divide.u_gate_divide", "u_divide.u_gate_result"};

  // Schedule
  // A replay taken in phase 15 spends one turn of 16 running cycles in each of
  // the multiply, divide and rounding stages, so its age in running cycles
  // tells its stage and phase. The ring parks in phase 15 with no replay in
  // the first two turns, a cycle after in_valid wakes it, and stalls in phase
  // 3 of a rounding turn while the result before is still offered. The cycle
  // after rst_n low runs and sets the ring to phase 14 with no replay.
  int cycle = 0;
  int errors = 0;
  int open_count [GATES];
  bit known = 1'b0;
  bit hold = 1'b0;
  bit woken = 1'b0;
  bit result_due = 1'b0;
  bit last_out_valid = 1'b0;
  int phase = 0;
  int ages [$];

  string path;

  initial begin
    path = $sformatf("%m");
    for (int gate = 0; gate < GATES; gate++) begin
      open_count[gate] = 0;
    end
  end

  function automatic bit aged(int first, int last);
    foreach (ages[i]) begin
      if (ages[i] >= first && ages[i] <= last) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit running();
    bit parked;
    bit stalled;

    parked = phase == TURN - 1 && !aged(0, 2 * TURN - 1) && !woken;
    stalled = aged(RESULT_AGE, RESULT_AGE) && out_valid;
    return hold || !(parked || stalled);
  endfunction

  function automatic string turns();
    string text;

    text = "";
    foreach (ages[i]) begin
      text = {text, $sformatf(" %0d", ages[i])};
    end
    if (text == "") begin
      text = " none";
    end
    return text;
  endfunction

  // Gate rules by the ages of the replays in flight
  function automatic logic [GATES-1:0] rules();
    logic [GATES-1:0] open;
    bit               run;

    run = running();
    open[UNIT] = run;
    open[INPUT] = phase == TURN - 1;
    open[OPERAND] = aged(0, 15);
    open[PRODUCT] = aged(1, 16);
    open[SHEAR_BASE] = aged(1, 3);
    open[SHEARED_A] = aged(4, 4);
    open[SHEARED_B] = aged(2, 2);
    open[SHEARED_C] = aged(3, 3);
    open[SUM] = aged(5, 17);
    open[EDGE_U] = aged(7, 7) || aged(14, 14) || aged(16, 16) || aged(18, 18);
    open[EDGE_V] = aged(9, 9);
    open[EDGE_W] = aged(11, 11) || aged(16, 16) || aged(18, 18);
    open[CHAIN] = aged(15, 15) || aged(31, 31);
    open[OUTPUT] = aged(35, 35);
    open[DIVISOR] = aged(18, 18);
    open[DIVIDE] = aged(20, 33);
    open[RESULT] = aged(34, 34);
    return run ? open : '0;
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s: %s", cycle, path, message);
    end
    if (STOP) begin
      $fatal(1, "exact unit gate check failed");
    end
  endfunction

  always @(posedge clk) begin
    logic [GATES-1:0] expected;
    bit               run;

    cycle++;
    if (!known) begin
      if (hold) begin
        known = 1'b1;
        phase = TURN - 2;
        ages.delete();
      end
    end else begin
      expected = rules();
      run = running();
      for (int gate = 0; gate < GATES; gate++) begin
        if (enable[gate] !== expected[gate]) begin
          string state;

          state = $sformatf("phase %0d, replay ages%s", phase, turns());
          if (!run) begin
            state = {state, ", unit stopped"};
          end
          error($sformatf("%s enable %b, the schedule has it %s (%s)", GATE_NAME[gate], enable[gate],
                          expected[gate] ? "open" : "shut", state));
        end
        open_count[gate] += int'(expected[gate]);
      end

      // The schedule must stay in step with the ports
      if (in_valid && in_ready && !(run && !hold && phase == TURN - 1)) begin
        error($sformatf("replay taken in phase %0d outside the schedule", phase));
      end
      if (out_valid && !last_out_valid && !result_due) begin
        error("result offered where the schedule has none");
      end
      if (result_due && !out_valid) begin
        error("no result where the schedule has one");
      end

      result_due = run && !hold && rst_n && aged(RESULT_AGE, RESULT_AGE);
      if (hold) begin
        phase = TURN - 2;
        ages.delete();
      end else if (run) begin
        foreach (ages[i]) begin
          ages[i]++;
        end
        while (ages.size() > 0 && ages[0] >= 3 * TURN) begin
          void'(ages.pop_front());
        end
        if (phase == TURN - 1 && in_valid && in_ready) begin
          ages.push_back(0);
        end
        phase = (phase + 1) % TURN;
      end
    end
    last_out_valid = out_valid;
    hold = !rst_n;
    woken = rst_n && in_valid;
  end

endmodule
