// The tester settles the ray-triangle pairs that certainly miss, working on
// coordinates cut to 12 bits. It shears the triangle into the ray's frame and
// forms the edge functions, the determinant and the distance numerator T, each
// beside a bound on its rounding error, and culls only beyond those bounds.
// Each product is reduced to a few carry-save rows in one cycle and added in
// the next, and a ray whose tmax is negative is settled here as well.
module rtt_tester
  import alloa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [159:0] in_tri,
  input  logic [137:0] in_ray,
  input  logic [15:0]  in_tq,
  input  logic         in_far_off,
  output logic         out_valid,
  output logic         out_replay
);

  // Valid chain
  logic [13:4] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[12:4], in_valid};
    end
  end

  assign out_valid = valid[13];

  // Stage clock gates
  // Most pairs are settled by the edge signs in cycle 8, and nothing reads
  // what cycles 9 to 11 would compute for them, so those stages stay shut
  // for a settled pair (power analysis, "Tester"). The settled bits
  // themselves run on the free clock.
  logic [11:4] stage_enable;
  logic [11:4] stage_clk;
  logic        settle_8;
  logic        settled_9;
  logic        settled_10;
  logic        settled_11;

  assign stage_enable = {valid[10] & ~settled_10, valid[9] & ~settled_9, valid[8] & ~settle_8,
                         valid[7:4], in_valid};

  for (genvar cycle = 4; cycle <= 11; cycle++) begin : g_gate
    rtt_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable[cycle]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[cycle])
    );
  end

  // Cycle 4: translate, truncate and permute
  logic [1:0]            axis;
  logic [11:0]           relative [3][3];
  logic [11:0]           point [3][3];
  logic [5:0][2:0]       shear_digits [3];
  logic [11:0]           point_4 [3][3];
  logic [5:0][2:0]       shear_digits_4 [3];
  logic [15:0]           tq_4;
  logic                  far_off_4;
  logic                  no_hit_4;

  assign axis = in_ray[RAY_AXIS_LSB +: 2];

  for (genvar vertex = 0; vertex < 3; vertex++) begin : g_translate
    for (genvar coordinate = 0; coordinate < 3; coordinate++) begin : g_coordinate
      logic [16:0] difference;

      assign difference = 17'(signed'(in_tri[16*(3*vertex+coordinate) +: 16]))
                        - 17'(signed'(in_ray[RAY_ORIGIN_LSB+16*coordinate +: 16]));
      assign relative[vertex][coordinate] = difference[16:5];
    end

    always_comb begin
      case (axis)
        2'd0: begin
          point[vertex][0] = relative[vertex][1];
          point[vertex][1] = relative[vertex][2];
          point[vertex][2] = relative[vertex][0];
        end
        2'd1: begin
          point[vertex][0] = relative[vertex][2];
          point[vertex][1] = relative[vertex][0];
          point[vertex][2] = relative[vertex][1];
        end
        default: begin
          point[vertex][0] = relative[vertex][0];
          point[vertex][1] = relative[vertex][1];
          point[vertex][2] = relative[vertex][2];
        end
      endcase
    end
  end

  // Shears cut to Q1.10, as Booth digits
  for (genvar coordinate = 0; coordinate < 3; coordinate++) begin : g_shear_digits
    rtt_tester_booth_encode #(
      .Y_WIDTH (12)
    ) u_encode (
      .y      (in_ray[RAY_SHEAR_LSB+16*coordinate+4 +: 12]),
      .digits (shear_digits[coordinate])
    );
  end

  always_ff @(posedge stage_clk[4]) begin
    point_4 <= point;
    shear_digits_4 <= shear_digits;
    tq_4 <= in_tq;
    far_off_4 <= in_far_off;
    no_hit_4 <= in_ray[RAY_TMAX_LSB+31];
  end

  // Cycle 5: shear products in carry-save form
  // X = (a[kx]*2^10 - sx*a[kz]) >>> 10, Y alike, Z = (sz*a[kz]) >>> 10. We
  // keep the upper 14 bits of both rows and only the carry out of the lower
  // 10, which is all that the shift leaves of them.
  logic [13:0] shear_sum_5 [3][3];
  logic [13:0] shear_carry_5 [3][3];
  logic        shear_low_5 [3][3];
  logic [15:0] tq_5;
  logic        far_off_5;
  logic        no_hit_5;

  for (genvar vertex = 0; vertex < 3; vertex++) begin : g_shear
    for (genvar coordinate = 0; coordinate < 3; coordinate++) begin : g_coordinate
      logic [1:0][23:0] rows;
      logic [10:0]      low;

      if (coordinate < 2) begin : g_plane
        rtt_tester_multiply #(
          .COUNT        (1),
          .X_WIDTH      (12),
          .DIGITS       (6),
          .NEGATE       (1'b1),
          .ADDEND_WIDTH (12),
          .ADDEND_SHIFT (10),
          .WIDTH        (24),
          .OUT_ROWS     (2)
        ) u_multiply (
          .x      (point_4[vertex][2]),
          .digits (shear_digits_4[coordinate]),
          .addend (point_4[vertex][coordinate]),
          .rows   (rows)
        );
      end else begin : g_depth
        rtt_tester_multiply #(
          .COUNT    (1),
          .X_WIDTH  (12),
          .DIGITS   (6),
          .WIDTH    (24),
          .OUT_ROWS (2)
        ) u_multiply (
          .x      (point_4[vertex][2]),
          .digits (shear_digits_4[2]),
          .addend (1'b0),
          .rows   (rows)
        );
      end

      assign low = 11'(rows[0][9:0]) + 11'(rows[1][9:0]);

      always_ff @(posedge stage_clk[5]) begin
        shear_sum_5[vertex][coordinate] <= rows[0][23:10];
        shear_carry_5[vertex][coordinate] <= rows[1][23:10];
        shear_low_5[vertex][coordinate] <= low[10];
      end
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    tq_5 <= tq_4;
    far_off_5 <= far_off_4;
    no_hit_5 <= no_hit_4;
  end

  // Cycle 6: sheared coordinates, and the Booth digits of X and Y for the
  // edge products
  logic [13:0]           sheared [3][3];
  logic [1:0][6:0][2:0]  sheared_digits [3];
  logic [13:0]           sheared_6 [3][3];
  logic [1:0][6:0][2:0]  sheared_digits_6 [3];
  logic [15:0]           tq_6;
  logic                  far_off_6;
  logic                  no_hit_6;

  for (genvar vertex = 0; vertex < 3; vertex++) begin : g_sheared
    for (genvar coordinate = 0; coordinate < 3; coordinate++) begin : g_coordinate
      assign sheared[vertex][coordinate] = shear_sum_5[vertex][coordinate]
                                         + shear_carry_5[vertex][coordinate]
                                         + 14'(shear_low_5[vertex][coordinate]);
    end

    for (genvar coordinate = 0; coordinate < 2; coordinate++) begin : g_digits
      rtt_tester_booth_encode #(
        .Y_WIDTH (14)
      ) u_encode (
        .y      (sheared[vertex][coordinate]),
        .digits (sheared_digits[vertex][coordinate])
      );
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    sheared_6 <= sheared;
    sheared_digits_6 <= sheared_digits;
    tq_6 <= tq_5;
    far_off_6 <= far_off_5;
    no_hit_6 <= no_hit_5;
  end

  // Cycle 7: edge functions reduced to four rows
  // Edge e pairs the two other vertices f = e+2 and g = e+1 (mod 3) as
  // X[f]*Y[g] - Y[f]*X[g], which is U, V and W in turn.
  logic [3:0][27:0] edge_rows_7 [3];
  logic [13:0]      extent_7 [3];
  logic [13:0]      depth_7 [3];
  logic [15:0]      tq_7;
  logic             far_off_7;
  logic             no_hit_7;

  for (genvar edge_index = 0; edge_index < 3; edge_index++) begin : g_edge
    localparam int F = (edge_index + 2) % 3;
    localparam int G = (edge_index + 1) % 3;

    logic [3:0][27:0] rows;

    rtt_tester_multiply #(
      .COUNT    (2),
      .X_WIDTH  (14),
      .DIGITS   (7),
      .NEGATE   (2'b10),
      .WIDTH    (28),
      .OUT_ROWS (4)
    ) u_multiply (
      .x      ({sheared_6[F][1], sheared_6[F][0]}),
      .digits ({sheared_digits_6[G][0], sheared_digits_6[G][1]}),
      .addend (1'b0),
      .rows   (rows)
    );

    always_ff @(posedge stage_clk[7]) begin
      edge_rows_7[edge_index] <= rows;
    end
  end

  // |X| + |Y| of each vertex for the bounds
  for (genvar vertex = 0; vertex < 3; vertex++) begin : g_extent
    logic [13:0] x;
    logic [13:0] y;

    assign x = sheared_6[vertex][0];
    assign y = sheared_6[vertex][1];

    always_ff @(posedge stage_clk[7]) begin
      extent_7[vertex] <= (x ^ {14{x[13]}}) + (y ^ {14{y[13]}}) + 14'(x[13]) + 14'(y[13]);
      depth_7[vertex] <= sheared_6[vertex][2];
    end
  end

  always_ff @(posedge stage_clk[7]) begin
    tq_7 <= tq_6;
    far_off_7 <= far_off_6;
    no_hit_7 <= no_hit_6;
  end

  // Cycle 8: edge functions and their bounds
  logic [27:0] edge_8 [3];
  logic [17:0] bound_8 [3];
  logic [18:0] det_bound_8;
  logic [13:0] depth_8 [3];
  logic [15:0] tq_8;
  logic        far_off_8;
  logic        no_hit_8;

  always_ff @(posedge stage_clk[8]) begin
    for (int edge_index = 0; edge_index < 3; edge_index++) begin
      edge_8[edge_index] <= edge_rows_7[edge_index][0] + edge_rows_7[edge_index][1]
                          + edge_rows_7[edge_index][2] + edge_rows_7[edge_index][3];
      bound_8[edge_index] <= 18'(6) * (18'(extent_7[(edge_index+2)%3]) + 18'(extent_7[(edge_index+1)%3])) + 18'(72);
    end
    det_bound_8 <= 19'(12) * (19'(extent_7[0]) + 19'(extent_7[1]) + 19'(extent_7[2])) + 19'(216);
    depth_8 <= depth_7;
    tq_8 <= tq_7;
    far_off_8 <= far_off_7;
    no_hit_8 <= no_hit_7;
  end

  // Cycle 9: signs beyond the bounds
  logic [2:0]            below;
  logic [2:0]            above;
  logic [29:0]           det_plus;
  logic [29:0]           det_minus;
  logic [13:0]           reach_term [3];
  logic [13:0]           reach;
  logic [3:0]            shift;
  logic [6:0][2:0]       depth_digits [3];
  logic [8:0][2:0]       tq_digits;
  logic [27:0]           edge_9 [3];
  logic [6:0][2:0]       depth_digits_9 [3];
  logic [27:0]           det_high_9;
  logic [18:0]           det_bound_9;
  logic [3:0]            shift_9;
  logic [8:0][2:0]       tq_digits_9;
  logic                  far_off_9;
  logic                  certain_9;
  logic                  negative_9;

  for (genvar edge_index = 0; edge_index < 3; edge_index++) begin : g_sign
    logic [28:0] below_sum;
    logic [28:0] above_sum;

    assign below_sum = 29'(signed'(edge_8[edge_index])) + 29'(bound_8[edge_index]);
    assign above_sum = 29'(bound_8[edge_index]) - 29'(signed'(edge_8[edge_index]));
    assign below[edge_index] = below_sum[28];
    assign above[edge_index] = above_sum[28];
  end

  // det_plus = det + ED is negative exactly when det < -ED, and det_minus =
  // ED - det exactly when det > ED; the one that stays positive is |det| + ED.
  assign det_plus = 30'(signed'(edge_8[0])) + 30'(signed'(edge_8[1])) + 30'(signed'(edge_8[2])) + 30'(det_bound_8);
  assign det_minus = 30'(det_bound_8) - 30'(signed'(edge_8[0])) - 30'(signed'(edge_8[1])) - 30'(signed'(edge_8[2]));

  // k is the bit length of max |Z| + 4, which equals that of the OR of all three
  for (genvar vertex = 0; vertex < 3; vertex++) begin : g_reach
    logic [13:0] depth;

    assign depth = depth_8[vertex];
    assign reach_term[vertex] = (depth ^ {14{depth[13]}}) + (depth[13] ? 14'd5 : 14'd4);

    rtt_tester_booth_encode #(
      .Y_WIDTH (14)
    ) u_encode (
      .y      (depth),
      .digits (depth_digits[vertex])
    );
  end

  assign reach = reach_term[0] | reach_term[1] | reach_term[2];

  always_comb begin
    shift = '0;
    for (int position = 0; position < 14; position++) begin
      if (reach[position]) begin
        shift = 4'(position + 1);
      end
    end
  end

  rtt_tester_booth_encode #(
    .Y_WIDTH (17)
  ) u_encode_tq (
    .y      ({1'b0, tq_8}),
    .digits (tq_digits)
  );

  always_ff @(posedge stage_clk[9]) begin
    edge_9 <= edge_8;
    depth_digits_9 <= depth_digits;
    det_high_9 <= det_plus[29] ? det_minus[27:0] : det_plus[27:0];
    det_bound_9 <= det_bound_8;
    shift_9 <= shift;
    tq_digits_9 <= tq_digits;
    far_off_9 <= far_off_8;
    certain_9 <= det_plus[29] | det_minus[29];
    negative_9 <= det_plus[29];
  end

  assign settle_8 = no_hit_8 | (|below & |above);

  always_ff @(posedge clk) begin
    settled_9 <= settle_8;
    settled_10 <= settled_9;
    settled_11 <= settled_10;
  end

  // Cycle 10: T reduced to six rows, tq * Dhigh to three, and |U| + |V| + |W|
  // U, V and W stay below 2^27 in size and Z within 4096, so T fits 41 bits.
  logic [2:0][27:0]      numerator_x;
  logic [2:0][6:0][2:0]  numerator_digits;
  logic [5:0][40:0]      numerator_rows;
  logic [2:0][43:0]      limit_rows;
  logic [27:0]           magnitude [3];
  logic [29:0]           magnitude_sum;
  logic [5:0][40:0]      numerator_rows_10;
  logic [2:0][43:0]      limit_rows_10;
  logic [29:0]           magnitude_sum_10;
  logic [18:0]           det_bound_10;
  logic [3:0]            shift_10;
  logic                  far_off_10;
  logic                  certain_10;
  logic                  negative_10;

  for (genvar edge_index = 0; edge_index < 3; edge_index++) begin : g_numerator
    assign numerator_x[edge_index] = edge_9[edge_index];
    assign numerator_digits[edge_index] = depth_digits_9[edge_index];
    assign magnitude[edge_index] = edge_9[edge_index] ^ {28{edge_9[edge_index][27]}};
  end

  rtt_tester_multiply #(
    .COUNT    (3),
    .X_WIDTH  (28),
    .DIGITS   (7),
    .WIDTH    (41),
    .OUT_ROWS (6)
  ) u_numerator (
    .x      (numerator_x),
    .digits (numerator_digits),
    .addend (1'b0),
    .rows   (numerator_rows)
  );

  rtt_tester_multiply #(
    .COUNT    (1),
    .X_WIDTH  (29),
    .DIGITS   (9),
    .WIDTH    (44),
    .OUT_ROWS (3)
  ) u_limit (
    .x      ({1'b0, det_high_9}),
    .digits (tq_digits_9),
    .addend (1'b0),
    .rows   (limit_rows)
  );

  assign magnitude_sum = 30'(magnitude[0]) + 30'(magnitude[1]) + 30'(magnitude[2])
                       + 30'(edge_9[0][27]) + 30'(edge_9[1][27]) + 30'(edge_9[2][27]);

  always_ff @(posedge stage_clk[10]) begin
    numerator_rows_10 <= numerator_rows;
    limit_rows_10 <= limit_rows;
    magnitude_sum_10 <= magnitude_sum;
    det_bound_10 <= det_bound_9;
    shift_10 <= shift_9;
    far_off_10 <= far_off_9;
    certain_10 <= certain_9;
    negative_10 <= negative_9;
  end

  // Cycle 11: T, tq * Dhigh and ET = 5 * (|U| + |V| + |W|) + (ED << k)
  logic [40:0] numerator_11;
  logic [43:0] limit_11;
  logic [32:0] numerator_bound_11;
  logic        far_off_11;
  logic        certain_11;
  logic        negative_11;

  always_ff @(posedge stage_clk[11]) begin
    numerator_11 <= numerator_rows_10[0] + numerator_rows_10[1] + numerator_rows_10[2]
                  + numerator_rows_10[3] + numerator_rows_10[4] + numerator_rows_10[5];
    limit_11 <= limit_rows_10[0] + limit_rows_10[1] + limit_rows_10[2];
    numerator_bound_11 <= 33'(5) * 33'(magnitude_sum_10) + (33'(det_bound_10) << shift_10);
    far_off_11 <= far_off_10;
    certain_11 <= certain_10;
    negative_11 <= negative_10;
  end

  // Cycle 12: culls
  // With s the sign of det, the pair is behind the origin when ET + s*T < 0
  // and beyond tmax when tq*Dhigh + 16*ET - 16*s*T < 0. We form s*T as
  // T ^ s plus the carry of a negative s, and -s*T as its complement.
  logic [40:0] numerator_along;
  logic [40:0] numerator_against;
  logic        positive_11;
  logic [41:0] behind_sum;
  logic [46:0] beyond_sum;
  logic        behind;
  logic        beyond;
  logic        replay_12;
  logic        replay_13;

  assign numerator_along = numerator_11 ^ {41{negative_11}};
  assign numerator_against = ~numerator_along;
  assign positive_11 = ~negative_11;
  assign behind_sum = 42'(numerator_bound_11)
                    + 42'(signed'(numerator_along))
                    + 42'(negative_11);
  assign beyond_sum = 47'(limit_11)
                    + 47'({numerator_bound_11, 4'b0})
                    + 47'(signed'({numerator_against, 4'b0}))
                    + 47'({positive_11, 4'b0});
  assign behind = behind_sum[41];
  assign beyond = beyond_sum[46] & ~far_off_11;

  // The verdict bits are too few to pay for a clock gate, so we clear them
  // on an empty slot instead.
  always_ff @(posedge clk) begin
    replay_12 <= valid[11] & ~settled_11 & ~(certain_11 & (behind | beyond));
    replay_13 <= replay_12;
  end

  assign out_replay = replay_13;

endmodule
