// Two-cycle multiply-add

module trb_multiply_add #(
  parameter int          A_WIDTH = 20,
  parameter int          DIGITS = 9,
  parameter int          ADDENDS = 1,
  parameter int          SHIFT = 16,
  parameter logic [63:0] ROUND = '0,
  parameter int          OUT_WIDTH = 21
) (
  input  logic                              clk,
  input  logic [A_WIDTH-1:0]                a,
  input  logic [DIGITS-1:0]                 one,
  input  logic [DIGITS-1:0]                 two,
  input  logic [DIGITS-1:0]                 negative,
  input  logic [ADDENDS-1:0][OUT_WIDTH-1:0] addend,
  output logic [OUT_WIDTH-1:0]              result
);

  localparam int WIDTH = OUT_WIDTH + SHIFT;

  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-1:0] partial_carry;
  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] carry_q;
  logic [WIDTH-1:0] total;

  // Reduce the partial products and addends to carry-save form
  trb_carry_save_multiplier #(
    .A_WIDTH(A_WIDTH),
    .A_SIGNED(1'b1),
    .DIGITS(DIGITS),
    .ADDENDS(ADDENDS),
    .ADD_SHIFT(SHIFT),
    .CONSTANT(ROUND),
    .WIDTH(WIDTH)
  ) u_multiplier (
    .a(a),
    .one(one),
    .two(two),
    .negative(negative),
    .addend(addend),
    .sum(partial_sum),
    .carry(partial_carry)
  );

  // Register the carry-save pair
  always_ff @(posedge clk) begin
    sum_q <= partial_sum;
    carry_q <= partial_carry;
  end

  // Resolve the carries and drop the fraction
  assign total = sum_q + carry_q;

  always_ff @(posedge clk) begin
    result <= total[WIDTH-1:SHIFT];
  end

endmodule
