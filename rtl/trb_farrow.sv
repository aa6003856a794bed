// Farrow interpolator

module trb_farrow #(
  parameter int FARROW_ORDER = 2
) (
  input  logic         clk,
  input  logic [127:0] window_data,
  input  logic [15:0]  mu,
  output logic [31:0]  sample
);

  localparam int THIRD_DIGITS = (FARROW_ORDER == 3) ? 8 : 9;

  logic [15:0]             mu_e4;
  logic [15:0]             mu_e5;
  logic [8:0]              first_one_e4;
  logic [8:0]              first_two_e4;
  logic [8:0]              first_negative_e4;
  logic [8:0]              second_one;
  logic [8:0]              second_two;
  logic [8:0]              second_negative;
  logic [8:0]              second_one_e5;
  logic [8:0]              second_two_e5;
  logic [8:0]              second_negative_e5;
  logic [8:0]              second_one_e6;
  logic [8:0]              second_two_e6;
  logic [8:0]              second_negative_e6;
  logic [THIRD_DIGITS-1:0] third_one_e8;
  logic [THIRD_DIGITS-1:0] third_two_e8;
  logic [THIRD_DIGITS-1:0] third_negative_e8;

  // Carry mu to the Horner stages
  always_ff @(posedge clk) begin
    mu_e4 <= mu;
    mu_e5 <= mu_e4;
  end

  // Recode mu a cycle ahead of the second Horner stage, which the parabolic form starts at E5
  if (FARROW_ORDER == 3) begin : g_second_late
    trb_booth_recoder #(
      .B_WIDTH(16),
      .B_SIGNED(1'b0)
    ) u_second_recoder (
      .b(mu_e5),
      .one(second_one),
      .two(second_two),
      .negative(second_negative)
    );

    always_ff @(posedge clk) begin
      second_one_e6 <= second_one;
      second_two_e6 <= second_two;
      second_negative_e6 <= second_negative;
    end
  end else begin : g_second_early
    trb_booth_recoder #(
      .B_WIDTH(16),
      .B_SIGNED(1'b0)
    ) u_second_recoder (
      .b(mu_e4),
      .one(second_one),
      .two(second_two),
      .negative(second_negative)
    );

    always_ff @(posedge clk) begin
      second_one_e5 <= second_one;
      second_two_e5 <= second_two;
      second_negative_e5 <= second_negative;
    end
  end

  // Recode mu for the first stage, which only the cubic has
  if (FARROW_ORDER == 3) begin : g_first
    logic [8:0] first_one;
    logic [8:0] first_two;
    logic [8:0] first_negative;

    trb_booth_recoder #(
      .B_WIDTH(16),
      .B_SIGNED(1'b0)
    ) u_first_recoder (
      .b(mu),
      .one(first_one),
      .two(first_two),
      .negative(first_negative)
    );

    always_ff @(posedge clk) begin
      first_one_e4 <= first_one;
      first_two_e4 <= first_two;
      first_negative_e4 <= first_negative;
    end
  end

  // Form and recode the multiplier of the last Horner stage
  if (FARROW_ORDER == 3) begin : g_sixth
    logic [7:0]  scale_one;
    logic [7:0]  scale_two;
    logic [7:0]  scale_negative;
    logic [29:0] sixth_sum;
    logic [29:0] sixth_carry;
    logic [29:0] sixth_sum_e6;
    logic [29:0] sixth_carry_e6;
    logic [29:0] sixth_product;
    logic [13:0] sixth_e7;
    logic [7:0]  third_one;
    logic [7:0]  third_two;
    logic [7:0]  third_negative;

    // Scale mu by 10923 / 65536, close to one sixth, over two cycles
    trb_booth_recoder #(
      .B_WIDTH(14),
      .B_SIGNED(1'b0)
    ) u_scale_recoder (
      .b(14'd10923),
      .one(scale_one),
      .two(scale_two),
      .negative(scale_negative)
    );

    trb_carry_save_multiplier #(
      .A_WIDTH(16),
      .A_SIGNED(1'b0),
      .DIGITS(8),
      .WIDTH(30)
    ) u_sixth (
      .a(mu_e5),
      .one(scale_one),
      .two(scale_two),
      .negative(scale_negative),
      .addend('0),
      .sum(sixth_sum),
      .carry(sixth_carry)
    );

    assign sixth_product = sixth_sum_e6 + sixth_carry_e6;

    trb_booth_recoder #(
      .B_WIDTH(14),
      .B_SIGNED(1'b0)
    ) u_third_recoder (
      .b(sixth_e7),
      .one(third_one),
      .two(third_two),
      .negative(third_negative)
    );

    always_ff @(posedge clk) begin
      sixth_sum_e6 <= sixth_sum;
      sixth_carry_e6 <= sixth_carry;
      sixth_e7 <= sixth_product[29:16];
      third_one_e8 <= third_one;
      third_two_e8 <= third_two;
      third_negative_e8 <= third_negative;
    end
  end else begin : g_plain
    logic [15:0] mu_e6;
    logic [15:0] mu_e7;
    logic [8:0]  third_one;
    logic [8:0]  third_two;
    logic [8:0]  third_negative;

    trb_booth_recoder #(
      .B_WIDTH(16),
      .B_SIGNED(1'b0)
    ) u_third_recoder (
      .b(mu_e7),
      .one(third_one),
      .two(third_two),
      .negative(third_negative)
    );

    always_ff @(posedge clk) begin
      mu_e6 <= mu_e5;
      mu_e7 <= mu_e6;
      third_one_e8 <= third_one;
      third_two_e8 <= third_two;
      third_negative_e8 <= third_negative;
    end
  end

  // Interpolate each rail, Q in the low half and I in the high half
  for (genvar rail = 0; rail < 2; rail++) begin : g_rail
    logic [15:0] sample_m1;
    logic [15:0] sample_0;
    logic [15:0] sample_p1;
    logic [15:0] sample_p2;
    logic [15:0] x0_e4;
    logic [15:0] x0_e5;
    logic [15:0] x0_e6;
    logic [15:0] x0_e7;
    logic [15:0] x0_e8;
    logic [18:0] value_e10;
    logic [15:0] saturated;

    assign sample_m1 = window_data[16*rail +: 16];
    assign sample_0 = window_data[32+16*rail +: 16];
    assign sample_p1 = window_data[64+16*rail +: 16];
    assign sample_p2 = window_data[96+16*rail +: 16];

    // Carry x(m) to the last stage
    always_ff @(posedge clk) begin
      x0_e4 <= sample_0;
      x0_e5 <= x0_e4;
      x0_e6 <= x0_e5;
      x0_e7 <= x0_e6;
      x0_e8 <= x0_e7;
    end

    if (FARROW_ORDER == 3) begin : g_cubic
      logic [18:0] a3_sum;
      logic [18:0] a3_carry;
      logic [18:0] a3;
      logic [20:0] a2_sum;
      logic [20:0] a2_carry;
      logic [19:0] a1_sum;
      logic [19:0] a1_carry;
      logic [18:0] a3_e4;
      logic [20:0] a2_sum_e4;
      logic [20:0] a2_carry_e4;
      logic [19:0] a1_sum_e4;
      logic [19:0] a1_carry_e4;
      logic [19:0] a1_e5;
      logic [19:0] a1_e6;
      logic [20:0] h2_e6;
      logic [20:0] h1_e8;

      // Compute a3 = -x(m-1) - x(m) + 4x(m) + x(m+1) - 4x(m+1) + x(m+2), a split whose constants fit in free bits
      trb_weighted_sum #(
        .TERMS(6),
        .IN_WIDTH(16),
        .WIDTH(19),
        .SHIFTS({4'd0, 4'd2, 4'd0, 4'd2, 4'd0, 4'd0}),
        .NEGATE(6'b010011)
      ) u_a3 (
        .terms({sample_p2, sample_p1, sample_p1, sample_0, sample_0, sample_m1}),
        .sum(a3_sum),
        .carry(a3_carry)
      );

      assign a3 = a3_sum + a3_carry;

      // Compute a2 = 3x(m-1) - 6x(m) + 3x(m+1) in carry-save form
      trb_weighted_sum #(
        .TERMS(6),
        .IN_WIDTH(16),
        .WIDTH(21),
        .SHIFTS({4'd1, 4'd0, 4'd2, 4'd1, 4'd1, 4'd0}),
        .NEGATE(6'b001100)
      ) u_a2 (
        .terms({sample_p1, sample_p1, sample_0, sample_0, sample_m1, sample_m1}),
        .sum(a2_sum),
        .carry(a2_carry)
      );

      // Compute a1 = -2x(m-1) - 3x(m) + 6x(m+1) - x(m+2) in carry-save form
      trb_weighted_sum #(
        .TERMS(6),
        .IN_WIDTH(16),
        .WIDTH(20),
        .SHIFTS({4'd0, 4'd2, 4'd1, 4'd1, 4'd0, 4'd1}),
        .NEGATE(6'b100111)
      ) u_a1 (
        .terms({sample_p2, sample_p1, sample_p1, sample_0, sample_0, sample_m1}),
        .sum(a1_sum),
        .carry(a1_carry)
      );

      // Register the coefficients and resolve a1 a cycle later
      always_ff @(posedge clk) begin
        a3_e4 <= a3;
        a2_sum_e4 <= a2_sum;
        a2_carry_e4 <= a2_carry;
        a1_sum_e4 <= a1_sum;
        a1_carry_e4 <= a1_carry;
        a1_e5 <= a1_sum_e4 + a1_carry_e4;
        a1_e6 <= a1_e5;
      end

      // Compute h2 = a2 + a3 mu, with a2 still in carry-save form
      trb_multiply_add #(
        .A_WIDTH(19),
        .DIGITS(9),
        .ADDENDS(2),
        .SHIFT(16),
        .ROUND(64'd0),
        .OUT_WIDTH(21)
      ) u_first (
        .clk(clk),
        .a(a3_e4),
        .one(first_one_e4),
        .two(first_two_e4),
        .negative(first_negative_e4),
        .addend({a2_carry_e4, a2_sum_e4}),
        .result(h2_e6)
      );

      // Compute h1 = a1 + h2 mu
      trb_multiply_add #(
        .A_WIDTH(21),
        .DIGITS(9),
        .ADDENDS(1),
        .SHIFT(16),
        .ROUND(64'd0),
        .OUT_WIDTH(21)
      ) u_second (
        .clk(clk),
        .a(h2_e6),
        .one(second_one_e6),
        .two(second_two_e6),
        .negative(second_negative_e6),
        .addend({a1_e6[19], a1_e6}),
        .result(h1_e8)
      );

      // Compute x(m) + h1 mu / 6, rounded
      trb_multiply_add #(
        .A_WIDTH(21),
        .DIGITS(8),
        .ADDENDS(1),
        .SHIFT(16),
        .ROUND(64'd32768),
        .OUT_WIDTH(19)
      ) u_third (
        .clk(clk),
        .a(h1_e8),
        .one(third_one_e8),
        .two(third_two_e8),
        .negative(third_negative_e8),
        .addend({{3{x0_e8[15]}}, x0_e8}),
        .result(value_e10)
      );
    end else begin : g_parabolic
      logic [17:0] a2_sum;
      logic [17:0] a2_carry;
      logic [18:0] a1_sum;
      logic [18:0] a1_carry;
      logic [17:0] a2_sum_e4;
      logic [17:0] a2_carry_e4;
      logic [18:0] a1_sum_e4;
      logic [18:0] a1_carry_e4;
      logic [17:0] a2_e5;
      logic [18:0] a1_e5;
      logic [19:0] h1_e8;

      // Compute a2 = x(m-1) - x(m) - x(m+1) + x(m+2) in carry-save form
      trb_weighted_sum #(
        .TERMS(4),
        .IN_WIDTH(16),
        .WIDTH(18),
        .SHIFTS(16'd0),
        .NEGATE(4'b0110)
      ) u_a2 (
        .terms({sample_p2, sample_p1, sample_0, sample_m1}),
        .sum(a2_sum),
        .carry(a2_carry)
      );

      // Compute a1 = -x(m-1) - x(m) + 3x(m+1) - x(m+2) in carry-save form
      trb_weighted_sum #(
        .TERMS(5),
        .IN_WIDTH(16),
        .WIDTH(19),
        .SHIFTS({4'd0, 4'd1, 4'd0, 4'd0, 4'd0}),
        .NEGATE(5'b10011)
      ) u_a1 (
        .terms({sample_p2, sample_p1, sample_p1, sample_0, sample_m1}),
        .sum(a1_sum),
        .carry(a1_carry)
      );

      // Register and resolve the coefficients
      always_ff @(posedge clk) begin
        a2_sum_e4 <= a2_sum;
        a2_carry_e4 <= a2_carry;
        a1_sum_e4 <= a1_sum;
        a1_carry_e4 <= a1_carry;
        a2_e5 <= a2_sum_e4 + a2_carry_e4;
        a1_e5 <= a1_sum_e4 + a1_carry_e4;
      end

      // Compute h1 = a1 + a2 mu in three cycles, E5 to E8, so the latency matches the cubic form
      trb_multiply_add #(
        .A_WIDTH(18),
        .DIGITS(9),
        .ADDENDS(1),
        .SHIFT(16),
        .ROUND(64'd0),
        .OUT_WIDTH(20),
        .STAGES(3)
      ) u_second (
        .clk(clk),
        .a(a2_e5),
        .one(second_one_e5),
        .two(second_two_e5),
        .negative(second_negative_e5),
        .addend({a1_e5[18], a1_e5}),
        .result(h1_e8)
      );

      // Compute x(m) + h1 mu / 2, rounded
      trb_multiply_add #(
        .A_WIDTH(20),
        .DIGITS(9),
        .ADDENDS(1),
        .SHIFT(17),
        .ROUND(64'd65536),
        .OUT_WIDTH(19)
      ) u_third (
        .clk(clk),
        .a(h1_e8),
        .one(third_one_e8),
        .two(third_two_e8),
        .negative(third_negative_e8),
        .addend({{3{x0_e8[15]}}, x0_e8}),
        .result(value_e10)
      );
    end

    // Saturate to 16 bits
    assign saturated = (value_e10[18:15] == {4{value_e10[15]}}) ? value_e10[15:0] : {value_e10[18], {15{~value_e10[18]}}};

    always_ff @(posedge clk) begin
      sample[16*rail +: 16] <= saturated;
    end
  end

endmodule
