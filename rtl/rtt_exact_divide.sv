// Divider of the exact unit: |T| / |det| to 26 quotient bits and a sticky bit
//
// det arrives in phase 1 and |T| in phase 3, both as 98-bit words. Each is
// normalized on one leading-sign counter and shifter, det in phases 1 and 2
// and |T| in phases 3 and 4, and the divisor keeps its sign. A radix-4 SRT
// recurrence with digits -2 to 2 and a carry-save residual then runs from
// phase 5 to phase 1, with the quotient converted on the fly. The rounding
// stage takes the quotient and sticky bit in phase 2.
module rtt_exact_divide (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        run,
  input  logic [15:0] phase,
  input  logic        div_valid,
  input  logic        rnd_valid,
  input  logic [97:0] operand,
  output logic [25:0] quotient,
  output logic        sticky,
  output logic [7:0]  exponent
);

  function automatic logic [6:0] leading_zeros(input logic [96:0] value);
    logic [6:0] count;
    count = 7'd97;
    for (int i = 0; i < 97; i++) begin
      if (value[i]) begin
        count = 7'(96 - i);
      end
    end
    return count;
  endfunction

  // Normalizer
  // The shift brings the last bit equal to the sign to the top, so the top two
  // bits differ afterwards, for a negative divisor as for a positive one.
  logic [96:0] sign_change;
  logic [6:0]  shift_new;
  logic [6:0]  shift;
  logic [6:0]  divisor_shift;
  logic [97:0] norm_out;

  assign sign_change = operand[97:1] ^ operand[96:0];
  assign shift_new = leading_zeros(sign_change);
  assign norm_out = operand << shift;

  always_ff @(posedge clk) begin
    if (run && div_valid && (phase[1] || phase[3])) begin
      shift <= shift_new;
    end
  end

  always_ff @(posedge clk) begin
    if (run && div_valid && phase[2]) begin
      divisor_shift <= shift;
    end
  end

  // Divisor of the divide phase
  logic        clk_divisor;
  logic [66:0] divisor;
  logic        divisor_negative;
  logic [2:0]  divisor_head;
  logic        first_digit;

  rtt_clock_gate u_gate_divisor (
    .clk       (clk),
    .enable    (run && div_valid && phase[2]),
    .scan_en   (scan_en),
    .gated_clk (clk_divisor)
  );

  always_ff @(posedge clk_divisor) begin
    divisor <= norm_out[97:31];
  end

  assign divisor_negative = divisor[66];
  assign divisor_head = divisor[64:62] ^ {3{divisor_negative}};

  // First digit
  // The normalized numerator's top part lies between a quarter of |D| and |D|.
  // Subtracting |D| once when |D| is under 1.5 (in units of its top bit) brings
  // it within 2/3 |D|, where the recurrence starts. A positive divisor is
  // subtracted as its complement, which leaves the residual 1 short; the
  // shortfall has grown to 2^26 by the end and is added back there.
  assign first_digit = !divisor_head[2];

  // Radix-4 step
  logic [69:0] residual_sum;
  logic [69:0] residual_carry;
  logic [26:0] quotient_word;
  logic [26:0] quotient_less;
  logic [69:0] step_a;
  logic [69:0] step_b;
  logic [7:0]  estimate;
  logic        digit_positive;
  logic        digit_negative;
  logic        digit_double;
  logic        digit_zero;
  logic [69:0] multiple;
  logic        multiple_negate;
  logic [69:0] sum_next;
  logic [69:0] carry_next;

  assign step_a = {residual_sum[67:0], quotient_word[26:25]};
  assign step_b = {residual_carry[67:0], 2'b00};
  assign estimate = step_a[69:62] + step_b[69:62];

  // Digit selection
  // Thresholds in sixteenths for |D| in [1/2, 1) by its three bits after the
  // leading one; each lies inside the range that a carry-save estimate with
  // four fraction bits allows.
  logic signed [7:0] above_two;
  logic signed [7:0] above_one;
  logic signed [7:0] above_zero;
  logic signed [7:0] above_minus_one;

  always_comb begin
    case (divisor_head)
      3'd0: {above_two, above_one, above_zero, above_minus_one} = {8'sd12, 8'sd4, -8'sd4, -8'sd13};
      3'd1: {above_two, above_one, above_zero, above_minus_one} = {8'sd14, 8'sd4, -8'sd6, -8'sd15};
      3'd2: {above_two, above_one, above_zero, above_minus_one} = {8'sd15, 8'sd4, -8'sd6, -8'sd16};
      3'd3: {above_two, above_one, above_zero, above_minus_one} = {8'sd16, 8'sd4, -8'sd6, -8'sd18};
      3'd4: {above_two, above_one, above_zero, above_minus_one} = {8'sd18, 8'sd6, -8'sd8, -8'sd20};
      3'd5: {above_two, above_one, above_zero, above_minus_one} = {8'sd20, 8'sd6, -8'sd8, -8'sd20};
      3'd6: {above_two, above_one, above_zero, above_minus_one} = {8'sd20, 8'sd8, -8'sd8, -8'sd22};
      default: {above_two, above_one, above_zero, above_minus_one} = {8'sd24, 8'sd8, -8'sd8, -8'sd24};
    endcase
  end

  always_comb begin
    logic signed [7:0] value;
    value = signed'(estimate);
    digit_positive = value >= above_one;
    digit_negative = value < above_zero;
    digit_double = value >= above_two || value < above_minus_one;
    digit_zero = !digit_positive && !digit_negative;
  end

  // Multiple -digit * |D|, from the signed divisor
  assign multiple_negate = !digit_zero && (digit_positive ^ divisor_negative);
  assign multiple = (digit_zero ? 70'b0 : digit_double ? {{2{divisor[66]}}, divisor, 1'b0}
                                                       : {{3{divisor[66]}}, divisor})
                  ^ {70{multiple_negate}};
  assign sum_next = step_a ^ step_b ^ multiple;
  assign carry_next = {(step_a[68:0] & step_b[68:0]) | (step_a[68:0] & multiple[68:0])
                       | (step_b[68:0] & multiple[68:0]), multiple_negate};

  // Quotient digits, for the quotient and for the quotient less one
  logic [1:0] digit_bits;
  logic [1:0] digit_bits_less;

  always_comb begin
    digit_bits = 2'd0;
    digit_bits_less = 2'd3;
    if (digit_positive) begin
      digit_bits = digit_double ? 2'd2 : 2'd1;
      digit_bits_less = digit_double ? 2'd1 : 2'd0;
    end
    if (digit_negative) begin
      digit_bits = digit_double ? 2'd2 : 2'd3;
      digit_bits_less = digit_double ? 2'd1 : 2'd2;
    end
  end

  // Residual and quotient registers
  // The dividend's low bits leave the top of the quotient words as the digits
  // come in at the bottom; both words hold the same dividend bits, so either
  // can be the source of the next quotient. The last two steps, in phases 0
  // and 1, belong to the replay that has moved on to the rounding stage.
  logic clk_divide;
  logic low_sticky;

  rtt_clock_gate u_gate_divide (
    .clk       (clk),
    .enable    (run && ((div_valid && !phase[0] && !phase[1] && !phase[2] && !phase[3])
                        || (rnd_valid && (phase[0] || phase[1])))),
    .scan_en   (scan_en),
    .gated_clk (clk_divide)
  );

  always_ff @(posedge clk_divide) begin
    if (phase[4]) begin
      residual_sum <= {4'b0, norm_out[97:32]};
      residual_carry <= first_digit ? {{3{divisor[66]}}, divisor} ^ {70{!divisor_negative}} : 70'b0;
      quotient_word <= {norm_out[31:6], first_digit};
      quotient_less <= {norm_out[31:6], !first_digit};
      low_sticky <= |norm_out[5:0];
    end else begin
      residual_sum <= sum_next;
      residual_carry <= carry_next;
      quotient_word <= digit_negative ? {quotient_less[24:0], digit_bits} : {quotient_word[24:0], digit_bits};
      quotient_less <= digit_positive ? {quotient_word[24:0], digit_bits_less} : {quotient_less[24:0], digit_bits_less};
    end
  end

  // Exponent
  // The quotient lies in [2^24, 2^26), and a quotient of 2^25 stands for
  // 2^(17 + divisor shift - 31 - numerator shift), biased by 127; the divisor
  // shift counts 31 more because det sits at the bottom of its word. The
  // numerator's shift comes from the counter, not from the heavily loaded
  // shift register.
  always_ff @(posedge clk) begin
    if (run && div_valid && phase[3]) begin
      exponent <= 8'd113 + 8'(divisor_shift) - 8'(shift_new);
    end
  end

  // Final residual and result for the rounding stage
  // A negative residual means the last quotient was one too large. The zero
  // test needs no carries: once the three words are compressed to a and b,
  // a + b is zero exactly when a ^ b equals (a | b) shifted up by one.
  logic        clk_result;
  logic [69:0] residual_offset;
  logic [69:0] residual;
  logic        residual_negative;
  logic [69:0] final_sum;
  logic [69:0] final_carry;
  logic        residual_zero;

  assign residual_offset = {43'b0, first_digit && !divisor_negative, 26'b0};
  assign residual = residual_sum + residual_carry + residual_offset;
  assign residual_negative = residual[69];
  assign final_sum = residual_sum ^ residual_carry ^ residual_offset;
  assign final_carry = {(residual_sum[68:0] & residual_carry[68:0]) | (residual_sum[68:0] & residual_offset[68:0])
                        | (residual_carry[68:0] & residual_offset[68:0]), 1'b0};
  assign residual_zero = (final_sum ^ final_carry) == {final_sum[68:0] | final_carry[68:0], 1'b0};

  rtt_clock_gate u_gate_result (
    .clk       (clk),
    .enable    (run && rnd_valid && phase[2]),
    .scan_en   (scan_en),
    .gated_clk (clk_result)
  );

  always_ff @(posedge clk_result) begin
    quotient <= residual_negative ? quotient_less[25:0] : quotient_word[25:0];
    sticky <= !residual_zero || low_sticky;
  end

endmodule
