// Gardner timing-error detector

module trb_gardner (
  input  logic        clk,
  input  logic [31:0] sample,
  input  logic [31:0] on_time_sample,
  input  logic [31:0] mid_sample,
  output logic [15:0] error
);

  logic [1:0][16:0] difference_e12;
  logic [1:0][7:0]  one_e12;
  logic [1:0][7:0]  two_e12;
  logic [1:0][7:0]  negative_e12;
  logic [32:0]      product_sum;
  logic [32:0]      product_carry;
  logic [32:0]      sum_e13;
  logic [32:0]      carry_e13;
  logic [32:0]      total;

  // Take p - y and recode h on each rail
  for (genvar rail = 0; rail < 2; rail++) begin : g_rail
    logic [7:0] one;
    logic [7:0] two;
    logic [7:0] negative;

    trb_booth_recoder #(
      .B_WIDTH(16),
      .B_SIGNED(1'b1)
    ) u_recoder (
      .b(mid_sample[16*rail +: 16]),
      .one(one),
      .two(two),
      .negative(negative)
    );

    always_ff @(posedge clk) begin
      difference_e12[rail] <= {on_time_sample[16*rail+15], on_time_sample[16*rail +: 16]} - {sample[16*rail+15], sample[16*rail +: 16]};
      one_e12[rail] <= one;
      two_e12[rail] <= two;
      negative_e12[rail] <= negative;
    end
  end

  // Sum hI (pI - yI) + hQ (pQ - yQ) in one carry-save tree
  trb_carry_save_multiplier #(
    .A_WIDTH(17),
    .A_SIGNED(1'b1),
    .DIGITS(8),
    .PRODUCTS(2),
    .WIDTH(33)
  ) u_product (
    .a(difference_e12),
    .one(one_e12),
    .two(two_e12),
    .negative(negative_e12),
    .addend('0),
    .sum(product_sum),
    .carry(product_carry)
  );

  always_ff @(posedge clk) begin
    sum_e13 <= product_sum;
    carry_e13 <= product_carry;
  end

  // Resolve, shift by 15 and saturate to 16 bits
  assign total = sum_e13 + carry_e13;

  always_ff @(posedge clk) begin
    if (total[32:30] == {3{total[30]}}) begin
      error <= total[30:15];
    end else begin
      error <= {total[32], {15{~total[32]}}};
    end
  end

endmodule
