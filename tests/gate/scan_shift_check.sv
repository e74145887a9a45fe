// Drives a random pattern into every scan chain and checks what comes back
module scan_shift_check #(
  parameter int CHAINS = 1,
  parameter int LENGTH [CHAINS] = '{1},
  parameter int EXTRA = 256
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  input  logic [CHAINS-1:0] first_flop,
  input  logic [CHAINS-1:0] last_flop
);

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain])
      if (LENGTH[chain] > result)
        result = LENGTH[chain];
    return result;
  endfunction

  localparam int CYCLES = longest() + EXTRA;
  localparam int REPORTED = 4;

  logic [CHAINS-1:0] pattern [CYCLES];
  int                errors [CHAINS];
  int                checked [CHAINS];

  function automatic void compare(int chain, int cycle, string where, logic seen, logic expected);
    checked[chain]++;
    if (seen !== expected) begin
      errors[chain]++;
      if (errors[chain] <= REPORTED)
        $display("chain %0d cycle %0d: %s is %b, expected %b", chain, cycle, where, seen, expected);
    end
  endfunction

  // Sample before each rising edge, then drive the next bit. At the sample of
  // cycle m, bits 0 to m-1 are in. The first flop holds the inverse of bit
  // m-1, and the last flop and scan_out hold bit m-L, inverted once for each
  // of the L flops. The input is unknown before bit 0, so that a chain that is
  // too long shows it at its end.
  initial begin
    int failed;
    foreach (pattern[cycle])
      for (int chain = 0; chain < CHAINS; chain++)
        pattern[cycle][chain] = 1'($urandom);
    scan_in = 'x;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= 1)
          compare(chain, cycle, "first flop", first_flop[chain], !pattern[cycle - 1][chain]);
        if (cycle >= LENGTH[chain]) begin
          compare(chain, cycle, "last flop", last_flop[chain], pattern[cycle - LENGTH[chain]][chain] ^ 1'(LENGTH[chain]));
          compare(chain, cycle, "scan_out", scan_out[chain], pattern[cycle - LENGTH[chain]][chain] ^ 1'(LENGTH[chain]));
        end
      end
      scan_in = pattern[cycle];
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || checked[chain] < 2 * EXTRA) begin
        failed++;
        $error("chain %0d of %0d flops: %0d of %0d comparisons failed", chain, LENGTH[chain], errors[chain], checked[chain]);
      end
    end
    if (failed != 0)
      $fatal(1, "scan shift failed: %0d of %0d chains", failed, CHAINS);
    $display("scan shift passed: %0d chains, %0d cycles", CHAINS, CYCLES);
    $finish;
  end

endmodule
