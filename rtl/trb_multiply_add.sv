// Multiply-add over two or three cycles

module trb_multiply_add #(
  parameter int          A_WIDTH = 20,
  parameter int          DIGITS = 9,
  parameter int          ADDENDS = 1,
  parameter int          SHIFT = 16,
  parameter logic [63:0] ROUND = '0,
  parameter int          OUT_WIDTH = 21,
  parameter int          STAGES = 2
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
  localparam int GROUPS = STAGES - 1;

  logic [GROUPS-1:0][WIDTH-1:0] group_sum;
  logic [GROUPS-1:0][WIDTH-1:0] group_carry;

  // Reduce the partial products and addends to carry-save form, in two halves for three stages
  trb_carry_save_multiplier #(
    .A_WIDTH(A_WIDTH),
    .A_SIGNED(1'b1),
    .DIGITS(DIGITS),
    .ADDENDS(ADDENDS),
    .ADD_SHIFT(SHIFT),
    .CONSTANT(ROUND),
    .WIDTH(WIDTH),
    .GROUPS(GROUPS)
  ) u_multiplier (
    .a(a),
    .one(one),
    .two(two),
    .negative(negative),
    .addend(addend),
    .sum(group_sum),
    .carry(group_carry)
  );

  if (STAGES == 3) begin : g_three
    logic [1:0][WIDTH-1:0] group_sum_q;
    logic [1:0][WIDTH-1:0] group_carry_q;
    logic [WIDTH-1:0]      joined_sum;
    logic [WIDTH-1:0]      joined_carry;
    logic [SHIFT:0]        fraction;
    logic [OUT_WIDTH-1:0]  sum_q;
    logic [OUT_WIDTH-1:0]  carry_q;
    logic                  fraction_carry_q;

    // Register the two halves and reduce their four rows to one pair
    always_ff @(posedge clk) begin
      group_sum_q <= group_sum;
      group_carry_q <= group_carry;
    end

    trb_carry_save_tree #(
      .ROWS(4),
      .WIDTH(WIDTH)
    ) u_join (
      .rows({group_carry_q[1], group_sum_q[1], group_carry_q[0], group_sum_q[0]}),
      .sum(joined_sum),
      .carry(joined_carry)
    );

    // Add the fraction bits a cycle early and keep only their carry, so the last cycle adds the result bits
    assign fraction = {1'b0, joined_sum[SHIFT-1:0]} + {1'b0, joined_carry[SHIFT-1:0]};

    always_ff @(posedge clk) begin
      sum_q <= joined_sum[WIDTH-1:SHIFT];
      carry_q <= joined_carry[WIDTH-1:SHIFT];
      fraction_carry_q <= fraction[SHIFT];
    end

    always_ff @(posedge clk) begin
      result <= sum_q + carry_q + OUT_WIDTH'(fraction_carry_q);
    end
  end else begin : g_two
    logic [WIDTH-1:0] sum_q;
    logic [WIDTH-1:0] carry_q;
    logic [WIDTH-1:0] total;

    // Register the carry-save pair
    always_ff @(posedge clk) begin
      sum_q <= group_sum;
      carry_q <= group_carry;
    end

    // Resolve the carries and drop the fraction
    assign total = sum_q + carry_q;

    always_ff @(posedge clk) begin
      result <= total[WIDTH-1:SHIFT];
    end
  end

endmodule
