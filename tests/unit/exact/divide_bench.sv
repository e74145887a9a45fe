// Unit bench of rtt_exact_divide; divide_pairs.py judges the results it writes
module divide_bench;

  logic        clk = 1'b0;
  logic [15:0] phase;
  logic [97:0] operand;
  logic [25:0] quotient;
  logic        sticky;
  logic [7:0]  exponent;

  always #1 clk = ~clk;

  rtt_exact_divide u_divide (
    .clk       (clk),
    .scan_en   (1'b0),
    .run       (1'b1),
    .phase     (phase),
    .div_valid (1'b1),
    .rnd_valid (1'b1),
    .operand   (operand),
    .quotient  (quotient),
    .sticky    (sticky),
    .exponent  (exponent)
  );

  // Vectors
  // +vectors=FILE holds |T| and det in hex, one pair a line.
  logic [96:0] numerators [$];
  logic [66:0] divisors [$];

  initial begin
    string       path;
    int          file;
    int          fields;
    logic [96:0] numerator;
    logic [66:0] divisor;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "divide bench: no +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "divide bench: cannot open %s", path);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h\n", numerator, divisor);
      if (fields == 2) begin
        numerators.push_back(numerator);
        divisors.push_back(divisor);
      end else if (fields > 0) begin
        $fatal(1, "divide bench: bad line %0d in %s", numerators.size() + 1, path);
      end
    end
    $fclose(file);
    if (numerators.size() == 0) begin
      $fatal(1, "divide bench: no vectors in %s", path);
    end
  end

  // Phase ring and operand word
  // As in rtt_exact, det is offered in phases 1 and 2 and |T| in phases 3
  // and 4, one pair a turn of 16 cycles.
  int cycle = 0;
  int turn;
  int step;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  assign turn = cycle / 16;
  assign step = cycle % 16;
  assign phase = 16'(1) << step;

  always_comb begin
    operand = '0;
    if (turn < numerators.size()) begin
      operand = {1'b0, numerators[turn]};
      if (step == 1 || step == 2) begin
        operand = {{31{divisors[turn][66]}}, divisors[turn]};
      end
    end
  end

  // Results
  // A pair's quotient, sticky bit and exponent are read in phase 3 of the
  // next turn and written to +results=FILE.
  initial begin
    string path;
    int    file;
    if (!$value$plusargs("results=%s", path)) begin
      $fatal(1, "divide bench: no +results=FILE");
    end
    file = $fopen(path, "w");
    if (file == 0) begin
      $fatal(1, "divide bench: cannot write %s", path);
    end
    wait (numerators.size() > 0);
    for (int pair = 0; pair < numerators.size(); pair++) begin
      wait (turn == pair + 1 && step == 3);
      @(negedge clk);
      $fdisplay(file, "%025h %017h %07h %0d %02h", numerators[pair], divisors[pair], quotient, sticky, exponent);
    end
    $fclose(file);
    $display("divide bench done: %0d pairs", numerators.size());
    $finish;
  end

endmodule
