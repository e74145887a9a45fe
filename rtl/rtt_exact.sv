// Exact ray-triangle test of a tile
//
// We take a replay every 16 cycles and carry it through three phases that
// overlap with those of its neighbours. In the multiply phase two Booth
// multipliers and a carry-save accumulator evaluate the sheared vertices, U, V,
// W, det and the distance numerator T at full width, with the carry-propagate
// add behind the accumulator register. The divide phase forms |T|/|det| to 26
// bits and a sticky bit, and the last stage rounds once to FP32 and compares
// with tmax. A one-hot phase ring drives the fixed schedule, and the unit's
// clock stops while it is idle or its result waits.
module rtt_exact (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [159:0] in_tri,
  input  logic [137:0] in_ray,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_hit,
  output logic [31:0]  out_dist,
  output logic [15:0]  out_tri_id,
  output logic [7:0]   out_ray_id
);

  import alloa_pkg::*;

  // Each product of a multiplier carries this bias (see rtt_exact_booth), and
  // the accumulator starts every sum from minus the biases it will collect.
  localparam logic [97:0] BIAS = 98'd87381 << 35;
  localparam logic [97:0] START_EDGE = 98'd0 - ((BIAS << 1) + (BIAS << 17));
  localparam logic [97:0] START_NUMERATOR = 98'd0 - (BIAS + (BIAS << 1) + (BIAS << 33) + (BIAS << 34));
  localparam logic [97:0] START_DETERMINANT = 98'd0 - ((BIAS << 1) + (BIAS << 34));
  localparam logic [97:0] START_DISTANCE = 98'd0 - ((BIAS << 1) + (BIAS << 33) + (BIAS << 66));

  // Accumulator passes, as set up by the operand stage
  localparam logic [1:0] SUM_EDGE = 2'd0;
  localparam logic [1:0] SUM_NUMERATOR = 2'd1;
  localparam logic [1:0] SUM_DETERMINANT = 2'd2;
  localparam logic [1:0] SUM_DISTANCE = 2'd3;
  localparam logic [1:0] HIGH_AT_16 = 2'd0;
  localparam logic [1:0] HIGH_AT_33 = 2'd1;
  localparam logic [1:0] HIGH_AT_66 = 2'd2;

  function automatic logic [195:0] compress(input logic [97:0] a,
                                            input logic [97:0] b,
                                            input logic [97:0] c);
    logic [97:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {a ^ b ^ c, majority[96:0], 1'b0};
  endfunction

  // Control
  // The ring parks in phase 15, where a replay is taken. A replay spends one
  // turn of the ring in each of the multiply, divide and rounding stages, and
  // the valid bits move on together at the end of phase 15. Reset and
  // in_valid reach the clock gate through a register, so that no port drives
  // a gate enable; a parked unit takes one cycle to wake, and the ring and
  // valid bits reset a cycle after rst_n.
  logic [15:0] phase;
  logic        mul_valid;
  logic        div_valid;
  logic        rnd_valid;
  logic        reset_hold;
  logic        wake;
  logic        stall;
  logic        run;
  logic        clk_unit;

  always_ff @(posedge clk) begin
    reset_hold <= !rst_n;
    if (!rst_n) begin
      wake <= 1'b0;
    end else begin
      wake <= in_valid;
    end
  end

  assign stall = phase[3] && rnd_valid && out_valid;
  assign run = reset_hold || ((!phase[15] || mul_valid || div_valid || wake) && !stall);

  // in_ready is phase[15] && !reset_hold && (mul_valid || div_valid || wake),
  // formed a cycle early so that the port comes from a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (run ? phase[14] : phase[15]) && (mul_valid || div_valid || in_valid);
    end
  end

  rtt_clock_gate u_gate_unit (
    .clk       (clk),
    .enable    (run),
    .scan_en   (scan_en),
    .gated_clk (clk_unit)
  );

  always_ff @(posedge clk_unit) begin
    if (reset_hold) begin
      phase <= 16'h4000;
      mul_valid <= 1'b0;
      div_valid <= 1'b0;
      rnd_valid <= 1'b0;
    end else begin
      phase <= {phase[14:0], phase[15]};
      if (phase[15]) begin
        mul_valid <= in_valid && in_ready;
        div_valid <= mul_valid;
        rnd_valid <= div_valid;
      end
    end
  end

  // Permute
  // The coordinates stay untranslated: the shear add subtracts the origin
  // from x and y, and the operand stage from the depth.
  logic [1:0]  axis;
  logic [15:0] corner [3][3];
  logic [15:0] origin [3];
  logic [15:0] near_x [3];
  logic [15:0] near_y [3];
  logic [15:0] near_z [3];
  logic [15:0] origin_near [3];

  assign axis = in_ray[RAY_AXIS_LSB +: 2];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      origin[k] = in_ray[RAY_ORIGIN_LSB + 16*k +: 16];
      for (int v = 0; v < 3; v++) begin
        corner[v][k] = in_tri[48*v + 16*k +: 16];
      end
    end
    case (axis)
      2'd0: begin
        origin_near = '{origin[1], origin[2], origin[0]};
        for (int v = 0; v < 3; v++) begin
          near_x[v] = corner[v][1];
          near_y[v] = corner[v][2];
          near_z[v] = corner[v][0];
        end
      end
      2'd1: begin
        origin_near = '{origin[2], origin[0], origin[1]};
        for (int v = 0; v < 3; v++) begin
          near_x[v] = corner[v][2];
          near_y[v] = corner[v][0];
          near_z[v] = corner[v][1];
        end
      end
      default: begin
        origin_near = '{origin[0], origin[1], origin[2]};
        for (int v = 0; v < 3; v++) begin
          near_x[v] = corner[v][0];
          near_y[v] = corner[v][1];
          near_z[v] = corner[v][2];
        end
      end
    endcase
  end

  // Replay registers
  // Taken at every tick in phase 15; mul_valid tells whether they hold a replay.
  logic        clk_input;
  logic [15:0] ax_in;
  logic [15:0] ay_in;
  logic [15:0] az_in;
  logic [15:0] bx_in;
  logic [15:0] by_in;
  logic [15:0] bz_in;
  logic [15:0] cx_in;
  logic [15:0] cy_in;
  logic [15:0] cz_in;
  logic [15:0] ox_in;
  logic [15:0] oy_in;
  logic [15:0] oz_in;
  logic [15:0] shear_x;
  logic [15:0] shear_y;
  logic [15:0] shear_z;
  logic [31:0] mul_tmax;
  logic [15:0] mul_tri_id;
  logic [7:0]  mul_ray_id;

  rtt_clock_gate u_gate_input (
    .clk       (clk),
    .enable    (run && phase[15]),
    .scan_en   (scan_en),
    .gated_clk (clk_input)
  );

  always_ff @(posedge clk_input) begin
    ax_in <= near_x[0];
    ay_in <= near_y[0];
    az_in <= near_z[0];
    bx_in <= near_x[1];
    by_in <= near_y[1];
    bz_in <= near_z[1];
    cx_in <= near_x[2];
    cy_in <= near_y[2];
    cz_in <= near_z[2];
    ox_in <= origin_near[0];
    oy_in <= origin_near[1];
    oz_in <= origin_near[2];
    shear_x <= in_ray[RAY_SHEAR_LSB +: 16];
    shear_y <= in_ray[RAY_SHEAR_LSB + 16 +: 16];
    shear_z <= in_ray[RAY_SHEAR_LSB + 32 +: 16];
    mul_tmax <= in_ray[RAY_TMAX_LSB +: 32];
    mul_tri_id <= in_tri[TRI_ID_LSB +: 16];
    mul_ray_id <= in_ray[7:0];
  end

  // Registers read by the operand stage ahead of their sections
  logic [32:0] ax_sheared;
  logic [32:0] ay_sheared;
  logic [32:0] bx_sheared;
  logic [32:0] by_sheared;
  logic [32:0] cx_sheared;
  logic [32:0] cy_sheared;
  logic [32:0] x_sheared_new;
  logic [97:0] edge_u;
  logic [65:0] edge_v;
  logic [65:0] edge_w;
  logic [97:0] acc_total;

  // Operand stage
  // Operands are chosen and recoded one phase ahead of the multipliers. In
  // phases 0 to 2 they shear B, C and A, x on one multiplier and y on the
  // other. Phases 3 to 8 set up U, V and W, two phases each, the second operand
  // split into a low half at weight 1 and a high half at weight 2^16. Phases 9
  // to 11 set up T' = U*Az + V*Bz + W*Cz with the edge function split at bit
  // 33. Phases 12 and 13 pass U and V through at a factor of one, and the
  // accumulator adds them to W for det. Phases 14 and 15 set up T = Sz*T' in
  // three pieces of T'. Three operands are taken straight from an adder
  // because their register is written in the same phase: Cx in phase 3, W in
  // phase 11 and T' in phase 14.
  logic        shearing;
  logic [15:0] depth_corner;
  logic [16:0] depth;
  logic [33:0] x0;
  logic [33:0] x1;
  logic [16:0] y0;
  logic [16:0] y1;
  logic        negate;

  assign shearing = phase[0] || phase[1] || phase[2];

  // Translated depth of B in phases 0 and 10, C in 1 and 11, A in 2 and 9
  always_comb begin
    depth_corner = az_in;
    if (phase[0] || phase[10]) begin
      depth_corner = bz_in;
    end
    if (phase[1] || phase[11]) begin
      depth_corner = cz_in;
    end
  end

  assign depth = {depth_corner[15], depth_corner} - {oz_in[15], oz_in};

  always_comb begin
    x0 = '0;
    x1 = '0;
    y0 = '0;
    y1 = '0;
    negate = 1'b0;
    if (shearing) begin
      x0 = {{18{shear_x[15]}}, shear_x};
      x1 = {{18{shear_y[15]}}, shear_y};
      negate = 1'b1;
    end
    if (shearing || phase[9] || phase[10] || phase[11]) begin
      y0 = depth;
      y1 = depth;
    end
    if (phase[3]) begin
      x0 = {x_sheared_new[32], x_sheared_new};
      x1 = {x_sheared_new[32], x_sheared_new};
      y0 = {1'b0, by_sheared[15:0]};
      y1 = by_sheared[32:16];
    end
    if (phase[4]) begin
      x0 = {cy_sheared[32], cy_sheared};
      x1 = {cy_sheared[32], cy_sheared};
      y0 = {1'b0, bx_sheared[15:0]};
      y1 = bx_sheared[32:16];
      negate = 1'b1;
    end
    if (phase[5]) begin
      x0 = {ax_sheared[32], ax_sheared};
      x1 = {ax_sheared[32], ax_sheared};
      y0 = {1'b0, cy_sheared[15:0]};
      y1 = cy_sheared[32:16];
    end
    if (phase[6]) begin
      x0 = {ay_sheared[32], ay_sheared};
      x1 = {ay_sheared[32], ay_sheared};
      y0 = {1'b0, cx_sheared[15:0]};
      y1 = cx_sheared[32:16];
      negate = 1'b1;
    end
    if (phase[7]) begin
      x0 = {bx_sheared[32], bx_sheared};
      x1 = {bx_sheared[32], bx_sheared};
      y0 = {1'b0, ay_sheared[15:0]};
      y1 = ay_sheared[32:16];
    end
    if (phase[8]) begin
      x0 = {by_sheared[32], by_sheared};
      x1 = {by_sheared[32], by_sheared};
      y0 = {1'b0, ax_sheared[15:0]};
      y1 = ax_sheared[32:16];
      negate = 1'b1;
    end
    if (phase[9] || phase[12]) begin
      x0 = {1'b0, edge_u[32:0]};
      x1 = {edge_u[65], edge_u[65:33]};
    end
    if (phase[10] || phase[13]) begin
      x0 = {1'b0, edge_v[32:0]};
      x1 = {edge_v[65], edge_v[65:33]};
    end
    if (phase[11]) begin
      x0 = {1'b0, acc_total[32:0]};
      x1 = {acc_total[65], acc_total[65:33]};
    end
    if (phase[12] || phase[13]) begin
      y0 = 17'd1;
      y1 = 17'd1;
    end
    if (phase[14]) begin
      x0 = {1'b0, acc_total[32:0]};
      x1 = {1'b0, acc_total[65:33]};
      negate = acc_total[82] ^ shear_z[15];
    end
    if (phase[15]) begin
      x1 = {{17{edge_u[82]}}, edge_u[82:66]};
      negate = edge_u[82] ^ shear_z[15];
    end
    if (phase[14] || phase[15]) begin
      y0 = {shear_z[15], shear_z};
      y1 = {shear_z[15], shear_z};
    end
  end

  // Accumulator pass of the operands, two phases before the accumulator uses it
  logic       pass_first;
  logic [1:0] pass_sum;
  logic [1:0] pass_high;

  always_comb begin
    pass_first = phase[3] || phase[5] || phase[7] || phase[9] || phase[12] || phase[14];
    pass_sum = SUM_EDGE;
    if (phase[9]) begin
      pass_sum = SUM_NUMERATOR;
    end
    if (phase[12]) begin
      pass_sum = SUM_DETERMINANT;
    end
    if (phase[14]) begin
      pass_sum = SUM_DISTANCE;
    end
    pass_high = HIGH_AT_33;
    if (phase[3] || phase[4] || phase[5] || phase[6] || phase[7] || phase[8]) begin
      pass_high = HIGH_AT_16;
    end
    if (phase[15]) begin
      pass_high = HIGH_AT_66;
    end
  end

  logic [8:0]  one0;
  logic [8:0]  two0;
  logic [8:0]  sign0;
  logic [8:0]  one1;
  logic [8:0]  two1;
  logic [8:0]  sign1;
  logic [33:0] x0_operand;
  logic [33:0] x1_operand;
  logic [8:0]  one0_operand;
  logic [8:0]  two0_operand;
  logic [8:0]  sign0_operand;
  logic [8:0]  one1_operand;
  logic [8:0]  two1_operand;
  logic [8:0]  sign1_operand;
  logic        operand_first;
  logic [1:0]  operand_sum;
  logic [1:0]  operand_high;

  rtt_exact_recode u_recode0 (
    .y      (y0),
    .negate (negate),
    .one    (one0),
    .two    (two0),
    .sign   (sign0)
  );

  rtt_exact_recode u_recode1 (
    .y      (y1),
    .negate (negate),
    .one    (one1),
    .two    (two1),
    .sign   (sign1)
  );

  // Operand clock
  // The operand, product and accumulator stages load only what a replay in
  // its multiply turn will read, each stage a phase after the one before, so
  // they stop in a turn with no multiply work (power analysis, "Exact unit").
  // The last products and sums of T fall in phases 0 and 1 of the next turn,
  // where div_valid marks the replay.
  logic clk_operand;

  rtt_clock_gate u_gate_operand (
    .clk       (clk),
    .enable    (run && mul_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_operand)
  );

  always_ff @(posedge clk_operand) begin
    x0_operand <= x0;
    x1_operand <= x1;
    one0_operand <= one0;
    two0_operand <= two0;
    sign0_operand <= sign0;
    one1_operand <= one1;
    two1_operand <= two1;
    sign1_operand <= sign1;
    operand_first <= pass_first;
    operand_sum <= pass_sum;
    operand_high <= pass_high;
  end

  // Multipliers
  logic [51:0] product0_sum;
  logic [51:0] product0_carry;
  logic [51:0] product1_sum;
  logic [51:0] product1_carry;
  logic [51:0] m0_sum;
  logic [51:0] m0_carry;
  logic        m0_sign;
  logic [51:0] m1_sum;
  logic [51:0] m1_carry;
  logic        m1_sign;
  logic        m_first;
  logic [1:0]  m_sum;
  logic [1:0]  m_high;

  rtt_exact_booth u_booth0 (
    .x     (x0_operand),
    .one   (one0_operand),
    .two   (two0_operand),
    .sign  (sign0_operand),
    .sum   (product0_sum),
    .carry (product0_carry)
  );

  rtt_exact_booth u_booth1 (
    .x     (x1_operand),
    .one   (one1_operand),
    .two   (two1_operand),
    .sign  (sign1_operand),
    .sum   (product1_sum),
    .carry (product1_carry)
  );

  logic clk_product;

  rtt_clock_gate u_gate_product (
    .clk       (clk),
    .enable    (run && ((mul_valid && !phase[0]) || (div_valid && phase[0]))),
    .scan_en   (scan_en),
    .gated_clk (clk_product)
  );

  always_ff @(posedge clk_product) begin
    m0_sum <= product0_sum;
    m0_carry <= product0_carry;
    m0_sign <= sign0_operand[8];
    m1_sum <= product1_sum;
    m1_carry <= product1_carry;
    m1_sign <= sign1_operand[8];
    m_first <= operand_first;
    m_sum <= operand_sum;
    m_high <= operand_high;
  end

  // Shear add
  // x' = (x - Ox) * 2^14 - Sx * z. The translated x and y are formed a phase
  // ahead, with the product of the same vertex. The bias of a product is a
  // multiple of 2^35 and vanishes in 33 bits.
  logic [15:0] base_x;
  logic [15:0] base_y;
  logic [16:0] base_x_next;
  logic [16:0] base_y_next;
  logic [16:0] shear_base_x;
  logic [16:0] shear_base_y;
  logic [32:0] y_sheared_new;

  always_comb begin
    base_x = ax_in;
    base_y = ay_in;
    if (phase[1]) begin
      base_x = bx_in;
      base_y = by_in;
    end
    if (phase[2]) begin
      base_x = cx_in;
      base_y = cy_in;
    end
  end

  assign base_x_next = {base_x[15], base_x} - {ox_in[15], ox_in};
  assign base_y_next = {base_y[15], base_y} - {oy_in[15], oy_in};

  // Loaded for the sheared vertices of phases 2 to 4
  logic clk_shear_base;

  rtt_clock_gate u_gate_shear_base (
    .clk       (clk),
    .enable    (run && mul_valid && (phase[1] || phase[2] || phase[3])),
    .scan_en   (scan_en),
    .gated_clk (clk_shear_base)
  );

  always_ff @(posedge clk_shear_base) begin
    shear_base_x <= base_x_next;
    shear_base_y <= base_y_next;
  end

  assign x_sheared_new = m0_sum[32:0] + m0_carry[32:0]
                       + {{2{shear_base_x[16]}}, shear_base_x, 14'b0}
                       + {16'b0, m0_sign, 16'b0};
  assign y_sheared_new = m1_sum[32:0] + m1_carry[32:0]
                       + {{2{shear_base_y[16]}}, shear_base_y, 14'b0}
                       + {16'b0, m1_sign, 16'b0};

  logic clk_sheared_a;
  logic clk_sheared_b;
  logic clk_sheared_c;

  rtt_clock_gate u_gate_sheared_a (
    .clk       (clk),
    .enable    (run && mul_valid && phase[4]),
    .scan_en   (scan_en),
    .gated_clk (clk_sheared_a)
  );

  rtt_clock_gate u_gate_sheared_b (
    .clk       (clk),
    .enable    (run && mul_valid && phase[2]),
    .scan_en   (scan_en),
    .gated_clk (clk_sheared_b)
  );

  rtt_clock_gate u_gate_sheared_c (
    .clk       (clk),
    .enable    (run && mul_valid && phase[3]),
    .scan_en   (scan_en),
    .gated_clk (clk_sheared_c)
  );

  always_ff @(posedge clk_sheared_a) begin
    ax_sheared <= x_sheared_new;
    ay_sheared <= y_sheared_new;
  end

  always_ff @(posedge clk_sheared_b) begin
    bx_sheared <= x_sheared_new;
    by_sheared <= y_sheared_new;
  end

  always_ff @(posedge clk_sheared_c) begin
    cx_sheared <= x_sheared_new;
    cy_sheared <= y_sheared_new;
  end

  // Accumulator
  // The accumulator works one phase behind its multipliers: U, V and W in
  // phases 5 to 10, T' in 11 to 13, det in 14 and 15, and T in 0 and 1. The
  // second multiplier's product enters at weight 2^16, 2^33 or 2^66, and W
  // joins det as the start value of the carry word.
  logic [97:0] acc_start;
  logic [97:0] acc_sum;
  logic [97:0] acc_carry;
  logic [97:0] base_sum;
  logic [97:0] base_carry;
  logic [97:0] high_sum;
  logic [97:0] high_carry;
  logic [97:0] signs;
  logic [97:0] level1 [4];
  logic [97:0] level2 [2];
  logic [97:0] level3 [2];
  logic [97:0] acc_sum_next;
  logic [97:0] acc_carry_next;

  always_comb begin
    case (m_sum)
      SUM_EDGE: acc_start = START_EDGE;
      SUM_NUMERATOR: acc_start = START_NUMERATOR;
      SUM_DETERMINANT: acc_start = START_DETERMINANT;
      default: acc_start = START_DISTANCE;
    endcase
  end

  always_comb begin
    case (m_high)
      HIGH_AT_16: begin
        high_sum = 98'(m1_sum) << 16;
        high_carry = 98'(m1_carry) << 16;
        signs = (98'(m0_sign) << 16) | (98'(m1_sign) << 32);
      end
      HIGH_AT_66: begin
        high_sum = 98'(m1_sum) << 66;
        high_carry = 98'(m1_carry) << 66;
        signs = (98'(m0_sign) << 16) | (98'(m1_sign) << 82);
      end
      default: begin
        high_sum = 98'(m1_sum) << 33;
        high_carry = 98'(m1_carry) << 33;
        signs = (98'(m0_sign) << 16) | (98'(m1_sign) << 49);
      end
    endcase
  end

  assign base_sum = m_first ? acc_start : acc_sum;
  assign base_carry = !m_first ? acc_carry : m_sum == SUM_DETERMINANT ? {{32{edge_w[65]}}, edge_w} : '0;

  assign {level1[0], level1[1]} = compress(base_sum, base_carry, 98'(m0_sum));
  assign {level1[2], level1[3]} = compress(98'(m0_carry), high_sum, high_carry);
  assign {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
  assign {level3[0], level3[1]} = compress(level2[0], level2[1], level1[3]);
  assign {acc_sum_next, acc_carry_next} = compress(level3[0], level3[1], signs);

  // The sums of the shear products in phases 2 to 4 are never read.
  logic clk_sum;

  rtt_clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (run && ((mul_valid && !(phase[0] || phase[1] || phase[2] || phase[3] || phase[4]))
                        || (div_valid && (phase[0] || phase[1])))),
    .scan_en   (scan_en),
    .gated_clk (clk_sum)
  );

  always_ff @(posedge clk_sum) begin
    acc_sum <= acc_sum_next;
    acc_carry <= acc_carry_next;
  end

  // Carry-propagate add
  assign acc_total = acc_sum + acc_carry;

  // Edge functions and T'
  // edge_u and edge_w also carry det in phases 1 and 2 and |T| in phases 3 and
  // 4, as one 98-bit word for the divider's normalizer; both are free then.
  logic clk_edge_u;
  logic clk_edge_v;
  logic clk_edge_w;

  rtt_clock_gate u_gate_edge_u (
    .clk       (clk),
    .enable    (run && ((mul_valid && (phase[7] || phase[14])) || (div_valid && (phase[0] || phase[2])))),
    .scan_en   (scan_en),
    .gated_clk (clk_edge_u)
  );

  rtt_clock_gate u_gate_edge_v (
    .clk       (clk),
    .enable    (run && mul_valid && phase[9]),
    .scan_en   (scan_en),
    .gated_clk (clk_edge_v)
  );

  rtt_clock_gate u_gate_edge_w (
    .clk       (clk),
    .enable    (run && ((mul_valid && phase[11]) || (div_valid && (phase[0] || phase[2])))),
    .scan_en   (scan_en),
    .gated_clk (clk_edge_w)
  );

  always_ff @(posedge clk_edge_u) begin
    edge_u <= acc_total;
  end

  always_ff @(posedge clk_edge_v) begin
    edge_v <= acc_total[65:0];
  end

  always_ff @(posedge clk_edge_w) begin
    edge_w <= acc_total[65:0];
  end

  // Edge signs
  // A hit needs U, V and W on one side of zero and not all zero; det then has
  // their sign.
  logic u_nonzero;
  logic v_nonzero;
  logic w_nonzero;
  logic any_negative;
  logic any_positive;
  logic edges_inside;
  logic det_negative;

  assign u_nonzero = |edge_u[65:0];
  assign v_nonzero = |edge_v;
  assign w_nonzero = |edge_w;
  assign any_negative = edge_u[65] || edge_v[65] || edge_w[65];
  assign any_positive = (!edge_u[65] && u_nonzero) || (!edge_v[65] && v_nonzero) || (!edge_w[65] && w_nonzero);

  always_ff @(posedge clk) begin
    if (run && mul_valid && phase[12]) begin
      edges_inside <= !(any_negative && any_positive) && (u_nonzero || v_nonzero || w_nonzero);
      det_negative <= any_negative;
    end
  end

  // Verdict flags, formed in phase 15 while edge_u holds T'
  logic distance_zero;
  logic distance_negative;
  logic behind;

  assign distance_zero = edge_u[82:0] == '0 || shear_z == '0;
  assign distance_negative = edge_u[82] ^ shear_z[15];
  assign behind = !distance_zero && (distance_negative != det_negative);

  // Replay records of the divide and rounding stages
  logic        clk_chain;
  logic [31:0] div_tmax;
  logic [15:0] div_tri_id;
  logic [7:0]  div_ray_id;
  logic        div_eligible;
  logic        div_zero;
  logic [31:0] rnd_tmax;
  logic [15:0] rnd_tri_id;
  logic [7:0]  rnd_ray_id;
  logic        rnd_eligible;
  logic        rnd_zero;

  rtt_clock_gate u_gate_chain (
    .clk       (clk),
    .enable    (run && phase[15] && (mul_valid || div_valid)),
    .scan_en   (scan_en),
    .gated_clk (clk_chain)
  );

  always_ff @(posedge clk_chain) begin
    div_tmax <= mul_tmax;
    div_tri_id <= mul_tri_id;
    div_ray_id <= mul_ray_id;
    div_eligible <= edges_inside && !behind;
    div_zero <= distance_zero;
    rnd_tmax <= div_tmax;
    rnd_tri_id <= div_tri_id;
    rnd_ray_id <= div_ray_id;
    rnd_eligible <= div_eligible;
    rnd_zero <= div_zero;
  end

  // Divider
  logic [25:0] quotient;
  logic        sticky;
  logic [7:0]  exponent;

  rtt_exact_divide u_divide (
    .clk       (clk),
    .scan_en   (scan_en),
    .run       (run),
    .phase     (phase),
    .div_valid (div_valid),
    .rnd_valid (rnd_valid),
    .operand   ({edge_u[97:66], edge_w}),
    .quotient  (quotient),
    .sticky    (sticky),
    .exponent  (exponent)
  );

  // Rounding and the tmax comparison
  logic        quotient_high;
  logic [23:0] significand;
  logic        round_bit;
  logic        sticky_all;
  logic [7:0]  exponent_final;
  logic        round_up;
  logic [30:0] magnitude;
  logic [31:0] distance;
  logic        hit;

  assign quotient_high = quotient[25];
  assign significand = quotient_high ? quotient[25:2] : quotient[24:1];
  assign round_bit = quotient_high ? quotient[1] : quotient[0];
  assign sticky_all = sticky || (quotient_high && quotient[0]);
  assign exponent_final = exponent - 8'(!quotient_high);
  assign round_up = round_bit && (sticky_all || significand[0]);
  assign magnitude = {exponent_final, significand[22:0]} + 31'(round_up);
  assign distance = rnd_zero ? '0 : {1'b0, magnitude};
  assign hit = rnd_eligible && !rnd_tmax[31] && distance <= rnd_tmax;

  // Output
  logic clk_output;

  rtt_clock_gate u_gate_output (
    .clk       (clk),
    .enable    (run && rnd_valid && phase[3]),
    .scan_en   (scan_en),
    .gated_clk (clk_output)
  );

  always_ff @(posedge clk_output) begin
    out_hit <= hit;
    out_dist <= distance;
    out_tri_id <= rnd_tri_id;
    out_ray_id <= rnd_ray_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || reset_hold) begin
      out_valid <= 1'b0;
    end else if (run && rnd_valid && phase[3]) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

endmodule
