// Proportional-integral loop filter

module trb_loop_filter (
  input  logic        clk,
  input  logic [15:0] kp,
  input  logic [15:0] ki,
  input  logic        on_time,
  input  logic [15:0] error,
  input  logic [31:0] integrator,
  input  logic [15:0] lock_threshold,
  output logic [17:0] next_correction,
  output logic [17:0] correction,
  output logic [31:0] integrator_next,
  output logic        lock_hit
);

  logic [15:0] kp_gated;
  logic [15:0] ki_gated;
  logic [8:0]  kp_one;
  logic [8:0]  kp_two;
  logic [8:0]  kp_negative;
  logic [8:0]  ki_one;
  logic [8:0]  ki_two;
  logic [8:0]  ki_negative;
  logic [8:0]  kp_one_e14;
  logic [8:0]  kp_two_e14;
  logic [8:0]  kp_negative_e14;
  logic [8:0]  ki_one_e14;
  logic [8:0]  ki_two_e14;
  logic [8:0]  ki_negative_e14;
  logic [32:0] integral_sum;
  logic [32:0] integral_carry;
  logic [31:0] proportional_sum;
  logic [31:0] proportional_carry;
  logic [15:0] error_e15;
  logic [16:0] magnitude;
  logic [32:0] integral_sum_e15;
  logic [32:0] integral_carry_e15;
  logic [31:0] proportional_sum_e15;
  logic [31:0] proportional_carry_e15;
  logic [32:0] integral_e16;
  logic [31:0] proportional_e16;
  logic        lock_hit_e16;
  logic [31:0] saturated;
  logic [32:0] total;
  logic [32:14] total_e17;
  logic [31:0] integrator_e17;
  logic        lock_hit_e17;

  // Zero the gains of a mid sample, so that its integrator passes unchanged
  assign kp_gated = on_time ? kp : '0;
  assign ki_gated = on_time ? ki : '0;

  // Recode the gains a cycle ahead of the error
  trb_booth_recoder #(
    .B_WIDTH(16),
    .B_SIGNED(1'b0)
  ) u_kp_recoder (
    .b(kp_gated),
    .one(kp_one),
    .two(kp_two),
    .negative(kp_negative)
  );

  trb_booth_recoder #(
    .B_WIDTH(16),
    .B_SIGNED(1'b0)
  ) u_ki_recoder (
    .b(ki_gated),
    .one(ki_one),
    .two(ki_two),
    .negative(ki_negative)
  );

  always_ff @(posedge clk) begin
    kp_one_e14 <= kp_one;
    kp_two_e14 <= kp_two;
    kp_negative_e14 <= kp_negative;
    ki_one_e14 <= ki_one;
    ki_two_e14 <= ki_two;
    ki_negative_e14 <= ki_negative;
  end

  // Form ki e + integrator in carry-save form
  trb_carry_save_multiplier #(
    .A_WIDTH(16),
    .A_SIGNED(1'b1),
    .DIGITS(9),
    .ADDENDS(1),
    .ADD_SHIFT(0),
    .WIDTH(33)
  ) u_integral (
    .a(error),
    .one(ki_one_e14),
    .two(ki_two_e14),
    .negative(ki_negative_e14),
    .addend({integrator[31], integrator}),
    .sum(integral_sum),
    .carry(integral_carry)
  );

  // Form kp e in carry-save form
  trb_carry_save_multiplier #(
    .A_WIDTH(16),
    .A_SIGNED(1'b1),
    .DIGITS(9),
    .WIDTH(32)
  ) u_proportional (
    .a(error),
    .one(kp_one_e14),
    .two(kp_two_e14),
    .negative(kp_negative_e14),
    .addend('0),
    .sum(proportional_sum),
    .carry(proportional_carry)
  );

  always_ff @(posedge clk) begin
    integral_sum_e15 <= integral_sum;
    integral_carry_e15 <= integral_carry;
    proportional_sum_e15 <= proportional_sum;
    proportional_carry_e15 <= proportional_carry;
    error_e15 <= error;
  end

  // Compare the error magnitude with the lock threshold, a cycle later to keep it off the multiplier fanout
  assign magnitude = error_e15[15] ? 17'd0 - {error_e15[15], error_e15} : {1'b0, error_e15};

  // Resolve both sums
  always_ff @(posedge clk) begin
    integral_e16 <= integral_sum_e15 + integral_carry_e15;
    proportional_e16 <= proportional_sum_e15 + proportional_carry_e15;
    lock_hit_e16 <= magnitude < {1'b0, lock_threshold};
  end

  // Saturate the integrator and add the proportional path
  assign saturated = (integral_e16[32:31] == {2{integral_e16[31]}}) ? integral_e16[31:0] : {integral_e16[32], {31{~integral_e16[32]}}};
  assign total = {proportional_e16[31], proportional_e16} + {saturated[31], saturated};

  always_ff @(posedge clk) begin
    total_e17 <= total[32:14];
    integrator_e17 <= saturated;
    lock_hit_e17 <= lock_hit_e16;
  end

  // Saturate the correction to 18 bits
  assign next_correction = (total_e17[32:31] == {2{total_e17[31]}}) ? total_e17[31:14] : {total_e17[32], {17{~total_e17[32]}}};

  always_ff @(posedge clk) begin
    correction <= next_correction;
    integrator_next <= integrator_e17;
    lock_hit <= lock_hit_e17;
  end

endmodule
